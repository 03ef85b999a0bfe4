source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/1_synth.v
link_design rhea_ess
read_sdc constraints/rhea_ess.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rows (0.27 um) and M4 tracks (0.048 um) coincide every 2.16 um, so the macro pins land on tracks.
# The height is rounded to that grid and the width takes up the rounding, which keeps the utilization.
set row_grid 2.16
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_grid) * $row_grid}]
set core_width [snap [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS BY ROLE
set banks {}
set pair {}
set contexts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_store\.u_bank(\d)\.} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {^u_store\.u_pair_(lo|hi)\.} $name -> half]} {
    dict set pair $half $inst
  } elseif {[regexp {^gen_lane\\?\[(\d)\\?\]\.u_lane\.u_ctx_(lo|hi)\.} $name -> lane half]} {
    dict set contexts $lane $half $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $banks] != 4 || [dict size $pair] != 2 || ![dict size $contexts]} {
  error "expected four L0 banks, the L1/L2 pair and each lane's register files"
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# NORTH MACRO ROW
# West to east: pair (pins east), channel, B0 (pins west), B1 (pins east), channel, B2 (pins west), B3 (pins east).
# MY mirrors the macro so that its pins, on the west edge of the master, face east.
set bank_width [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]
set pair_height [microns [[[dict get $pair lo] getMaster] getHeight]]
set row_width [expr {5 * $bank_width + 2 * $pin_channel}]
set west_width [snap [expr {$west_share * ($core_width - $row_width)}] 0.054]
set row_y [expr {$core_top - $bank_height}]

# The pair halves have M4 pins within 0.05 um of their shared edge, which no wire could reach beside the other half's
# obstruction, so the low half stands a gap below the high one.
set x [expr {$core_left + $west_width}]
place [dict get $pair lo] $x [expr {$row_y - $pair_gap}] MY
place [dict get $pair hi] $x [expr {$row_y + $pair_height}] MY
set x [expr {$x + $bank_width + $pin_channel}]
place [dict get $banks 0] $x $row_y R0
set x [expr {$x + $bank_width}]
place [dict get $banks 1] $x $row_y MY
set x [expr {$x + $bank_width + $pin_channel}]
place [dict get $banks 2] $x $row_y R0
set x [expr {$x + $bank_width}]
place [dict get $banks 3] $x $row_y MY

# LANE REGISTER FILES
# Each lane's pair stands back to back on the south edge at the middle of the lane's stripe, pins outward into the lane.
set lanes [dict size $contexts]
dict for {lane halves} $contexts {
  set middle [snap [expr {$core_left + $core_width * (2 * $lane + 1) / (2.0 * $lanes)}] 0.054]
  set file_width [microns [[[dict get $halves lo] getMaster] getWidth]]
  place [dict get $halves lo] [expr {$middle - $file_width}] $core_bottom R0
  place [dict get $halves hi] $middle $core_bottom MY
}

# KEEP-OUTS AND TAPS
# Rows are cut around every macro by the halo, which keeps cells out of it.
set tap_cell TAPCELL_ASAP7_75t_[string range [lindex $::env(ASAP7_USE_VT) 0] 0 end-2]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SOUTH PINS
# clk, rst_n and the TAP sit at the middle of the south edge. Scan pairs stand one per stripe across the edge,
# so each chain can fill the stripe above its own pins.
proc south_pin {name x} {
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $track 0] -pin_size {0.024 0.288} \
    -force_to_die_boundary
}

set middle [expr {$die_width / 2}]
set index 0
foreach name {tdo_en tdo tdi tms tck clk rst_n trst_n scan_en} {
  south_pin $name [expr {$middle + ($index - 4) * 1.2}]
  incr index
}

set stripes [llength [get_ports {scan_in[*]}]]
set first [expr {$middle - $stripes * $scan_pitch / 2}]
for {set chain 0} {$chain < $stripes} {incr chain} {
  set x [expr {$first + ($chain + 0.5) * $scan_pitch}]
  south_pin "scan_in\[$chain\]" [expr {$x - 0.6}]
  south_pin "scan_out\[$chain\]" [expr {$x + 0.6}]
}

# WEST AND EAST PINS
# Voxels cross the upper half of the macro row and rays and segments the lower half, next to the lanes.
set row_middle [expr {$row_y + $bank_height / 2}]
set_io_pin_constraint -region left:$row_middle-$core_top -pin_names [get_ports {vox_in_*}]
set_io_pin_constraint -region left:$row_y-$row_middle -pin_names [get_ports {ray_in_*}]
set_io_pin_constraint -region right:$row_middle-$core_top -pin_names [get_ports {vox_out_*}]
set_io_pin_constraint -region right:$row_y-$row_middle -pin_names [get_ports {seg_out_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_db $build/2_floorplan.odb
