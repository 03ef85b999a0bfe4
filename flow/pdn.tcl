source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
source [file join [file dirname [info script]] pdn_grid.tcl]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
