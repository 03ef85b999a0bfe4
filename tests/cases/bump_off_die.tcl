# One VDD pad beyond the north edge of the die, where no strap can lie under it.
source [file join [file dirname [info script]] .. .. flow bumps.tcl]
lappend bumps {100 150 VDD}
