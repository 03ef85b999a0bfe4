source [file join [file dirname [info script]] .. flow setup.tcl]
set views $::env(CHECK_VIEWS)
set design rhea_ess
set failures 0

proc fail {message} {
  puts "views_netlist: $message"
  incr ::failures
}

# NETLIST ON THE CELL AND MACRO ABSTRACTS
read_verilog $views/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]
puts "views_netlist: $views/$design.v links with [llength [get_cells *]] cells and [llength $ports] ports"

# LIBERTY MODELS
# Each corner's model has a pin for every port of the netlist, in the same direction, and no other signal pin.
foreach corner {slow typical fast} {
  read_liberty $views/${design}_$corner.lib
  set library ${design}_$corner
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    fail "${design}_$corner.lib has no cell $library/$design"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    set name [get_name $pin]
    set members [get_lib_pins -quiet "$library/$design/$name\[*\]"]
    foreach member [expr {[llength $members] > 0 ? $members : [list $pin]}] {
      lappend pins [list [get_name $member] [get_property $member direction]]
    }
  }
  set pins [lsort -unique $pins]
  if {$pins ne $ports} {
    set missing {}
    foreach port $ports {
      if {$port ni $pins} {
        lappend missing $port
      }
    }
    set extra {}
    foreach pin $pins {
      if {$pin ni $ports} {
        lappend extra $pin
      }
    }
    fail "${design}_$corner.lib differs from the netlist's ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  } else {
    puts "views_netlist: ${design}_$corner.lib has the netlist's [llength $pins] ports"
  }
}

# PARASITICS OF EACH CORNER
# Only drivers whose net reaches no load may stay unannotated: unread inputs, clock tree dummy loads and spare
# outputs have no wire to extract.
foreach corner {slow typical fast} {
  read_spef $views/${design}_$corner.spef
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::teeStringEnd]
  set expected 0
  set section ""
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      fail "$corner: cannot read the annotation report line '$line'"
      continue
    }
    set object [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $object]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {[llength $net] > 0 && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      set port [get_ports -quiet [get_full_name $net]]
      if {[llength $port] > 0 && [get_property $port direction] eq "output"} {
        incr loads
      }
    }
    if {$section eq "unannotated" && [llength $object] == 1 && $loads == 0} {
      incr expected
    } else {
      fail "$corner: $section driver $name has loads"
    }
  }
  puts "views_netlist: ${design}_$corner.spef annotates every loaded net, $expected drivers without loads left out"
}

if {$failures > 0} {
  puts "views_netlist: FAIL, $failures faults"
  exit 1
}
puts "views_netlist: PASS"
