yosys -import

# CLOCK GATES
# The stock script has no hook between flop legalization and dfflibmap, so dfflibmap is wrapped to run clockgate first.
# clockgate can only tie SE low, so each new gate's SE is then joined to the net on SE of the RTL's own gates (cg_test_en).
rename dfflibmap stock_dfflibmap

proc selected {args} {
  return [lsearch -all -inline -not [split [tee -q -s result.string select -list {*}$args] "\n"] {}]
}

proc dfflibmap {args} {
  set top $::env(DESIGN_NAME)
  set gate ICGx1_ASAP7_75t_R

  set rtl_gates [selected $top/t:$gate]
  if {![llength $rtl_gates]} {
    error "no $gate in the RTL to take the clock-gate test enable from"
  }
  set test_enable [lindex [selected [lindex $rtl_gates 0] %x:+\[SE\] $top/w:* %i] 0]
  if {$test_enable eq ""} {
    error "no net on SE of [lindex $rtl_gates 0]"
  }
  set test_enable [string range $test_enable [string length $top/] end]

  # TAP registers hold the test setup, so they keep their enable muxes and get no gate that scan_en would open.
  dffunmap -ce-only $top/w:tck %co:+\[C\] $top/w:* %d

  # Gates for fewer flops cost more area than their enable muxes.
  clockgate -pos $gate ENA:CLK:GCLK -tie_lo SE -min_net_size 8 $top

  set all_gates [selected $top/t:$gate]
  yosys cd $top
  set added 0
  foreach cell $all_gates {
    if {$cell in $rtl_gates} continue
    connect -port [string range $cell [string length $top/] end] SE $test_enable
    incr added
  }
  yosys cd ..
  puts "Clock gates: [llength $rtl_gates] from the RTL, $added added, SE on $test_enable"

  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
