# ECO MARKER REPAIR
# The flow's marker repair (flow/route_repair.tcl) on a metal ECO's routed database, with every cell and filler kept:
# the fillers are neither removed nor placed again, and a cell that the repair mirrors at a marker kept from an
# earlier round stops the stage, since a metal ECO moves no cell.
rename remove_fillers {}
proc remove_fillers {} {}
rename filler_placement {}
proc filler_placement {args} {}

# The cells as the database is read, before the repair.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}
rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  set ::cells [cell_state]
}

source [file join [file dirname [file normalize [info script]]] .. flow route_repair.tcl]

set after [cell_state]
set differing 0
dict for {name state} $after {
  if {![dict exists $cells $name] || [dict get $cells $name] ne $state} {
    puts "ECO repair: cell $name added, moved or changed"
    incr differing
  }
}
if {$differing || [dict size $after] != [dict size $cells]} {
  error "ECO repair: $differing cells added, moved or changed, [dict size $after] cells against [dict size $cells]"
}
puts "ECO repair: [dict size $cells] cells unchanged"
