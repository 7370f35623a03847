# Top clock balance and timing repair

source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
source $::env(FLOW_SCRIPTS)/route_constraints.tcl
estimate_parasitics -placement
report_clock_tree tree
report_flat_insertion tree

# Return the mean arrival of one tap's registers at the slow corner
proc tap_mean {group} {
  return [mean_arrival $::tap_registers($group) slow]
}

# Return the flat spread at the slow corner, the latest late arrival less the earliest early one, and whether a
# partition holds the latest arrival
# The spread counts the derates, as the project's own check of skew does: before derate, an aim of 80 ps came out
# at 116.6 ps with them on the routed top.
proc flat_spread {} {
  with_output_to_variable text [list report_clock_latency -scenes slow -digits 3 -include_internal_latency]
  set rise [string range $text 0 [string first "fall -> fall" $text]]
  regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $rise -> early late
  regexp -line {^\s+[0-9.]+\s+network latency\s+(\S+)\s*$} $rise -> latest
  set partition [string match u_part*/clk $latest]
  return [list [expr {$late - $early}] $partition]
}

# Delay one tap until its registers come within half a buffer of a target
# Each buffer goes right before the tap driver and beside it, so that it delays the whole tap tree while the
# driver keeps its load. A small buffer after the driver drove the tap's clock gates at 82 ps.
proc pad_tap {group target} {
  set block [ord::get_db_block]
  set driver [[[$block findNet [dict get $::top_taps $group]] getFirstOutput] getInst]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    }
  }
  while {$target - [tap_mean $group] >= $::env(TAP_BALANCE_STEP) / 2.0} {
    insert_buffer -buffer_cell $::env(TAP_BALANCE_BUFFER) -load_pins $input \
      -location [centre_um [$driver getBBox]] -buffer_name clk_${group}_pad -net_name clk_${group}_pad_net
    dict incr ::tap_pads $group
    detailed_placement
    estimate_parasitics -placement
  }
}

# Move each gated tree's root buffer beside its clock gate
# The tree builder places the root buffer among the gate's registers, up to 20 um from the gate, and an ICGx1 drove
# that wire at 93 ps at the slow corner, over the clock-path slew limit. Beside the gate, the buffer drives it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set roots_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set root [lindex $loads 0]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  if {abs($gate_x - $root_x) + abs($gate_y - $root_y) > $::env(GATE_ROOT_REACH) * $micron} {
    $root setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
    incr roots_moved
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $roots_moved root buffers of gated trees moved beside their gates"

# Balance the gated trees within their taps
# With its root buffer moved, a gated tree comes in up to 20 ps before the other registers of its tap, and the tree
# builder balanced it for the old place. A gate whose registers come in half a pad or more before its tap's mean
# gets pads right before its clock pin.
foreach {group net} $::top_taps {
  set ::tap_registers($group) [clock_net_registers [$block findNet $net]]
  set tap_target($group) [tap_mean $group]
  foreach pin $::tap_registers($group) {
    set tap_of([get_full_name $pin]) $group
  }
}
set gate_pads 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers [clock_net_registers $net]
  if {[llength $registers] == 0 || ![info exists tap_of([get_full_name [lindex $registers 0]])]} {
    continue
  }
  set target $tap_target($tap_of([get_full_name [lindex $registers 0]]))
  set clock_pin [get_pins [$inst getName]/CLK]
  while {$target - [mean_arrival $registers slow] >= $::env(TAP_BALANCE_STEP) / 2.0} {
    insert_buffer -buffer_cell $::env(TAP_BALANCE_BUFFER) -load_pins $clock_pin \
      -location [centre_um [$inst getBBox]] -buffer_name clk_gate_pad -net_name clk_gate_pad_net
    incr gate_pads
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "cts: $gate_pads pads before clock gates"

# Balance the taps
# Each tap's tree is balanced in itself, but the trees differ in depth, so every tap is delayed to the mean of the latest one. Where a partition's registers, with the insertion of its view, then arrive last and further than the flat aim from the top's first, all taps are delayed by the excess.
set block [ord::get_db_block]
foreach {group net} $::top_taps {
  set ::tap_registers($group) [clock_net_registers [$block findNet $net]]
  dict set ::tap_pads $group 0
}
set target [tcl::mathfunc::max {*}[lmap {group net} $::top_taps {tap_mean $group}]]

# Where the settings state the top registers' mean arrival (TOP_REGISTER_MEAN, ps at the slow corner), every tap is
# delayed to it and no further, because the DMA and the vector unit take that mean as their clock reference.
# The flat aim is then left to the partitions and SRAMs, whose sinks are pulled in instead.
if {[info exists ::env(TOP_REGISTER_MEAN)]} {
  if {$target > $::env(TOP_REGISTER_MEAN) + $::env(TAP_BALANCE_STEP) / 2.0} {
    utl::warn FLW 972 [format "The latest tap arrives at %.1f ps, after the stated mean of %s ps." \
      $target $::env(TOP_REGISTER_MEAN)]
  }
  set target [tcl::mathfunc::max $target $::env(TOP_REGISTER_MEAN)]
  foreach {group net} $::top_taps {
    pad_tap $group $target
  }
  lassign [flat_spread] spread partition_last
  puts [format "cts: taps balanced to the stated %.1f ps at the slow corner, pads %s, flat spread %.1f ps" \
    $target $::tap_pads $spread]
}
for {set round 1} {$round <= 3 && ![info exists ::env(TOP_REGISTER_MEAN)]} {incr round} {
  set target [tcl::mathfunc::max $target {*}[lmap {group net} $::top_taps {tap_mean $group}]]
  foreach {group net} $::top_taps {
    pad_tap $group $target
  }
  lassign [flat_spread] spread partition_last
  puts [format "cts: taps balanced to %.1f ps at the slow corner, pads %s, flat spread %.1f ps" \
    $target $::tap_pads $spread]
  set excess [expr {$spread - $::env(FLAT_SKEW_AIM)}]
  if {!$partition_last || $excess < $::env(TAP_BALANCE_STEP) / 2.0} {
    break
  }
  set target [expr {$target + $excess}]
}

detailed_placement

# Join the SRAMs, read the constraints again and repair
source $::env(FLOW_SCRIPTS)/repair_after_cts.tcl
report_reference repair
report_flat_insertion repair
report_port_groups repair
