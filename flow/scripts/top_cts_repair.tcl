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
# Each buffer goes right after the tap driver and beside it, so that it delays the whole tap tree.
proc pad_tap {group target} {
  set block [ord::get_db_block]
  while {$target - [tap_mean $group] >= $::env(TAP_BALANCE_STEP) / 2.0} {
    set net [dict get $::top_taps $group]
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    set pad [insert_buffer -buffer_cell $::env(TAP_BALANCE_BUFFER) -net [get_nets $net] \
      -location [centre_um [$driver getBBox]] -buffer_name clk_${group}_pad -net_name clk_${group}_pad_net]
    dict set ::top_taps $group [[[$pad findITerm Y] getNet] getName]
    dict incr ::tap_pads $group
    estimate_parasitics -placement
  }
}

# Balance the taps
# Each tap's tree is balanced in itself, but the trees differ in depth, so every tap is delayed to the mean of the latest one. Where a partition's registers, with the insertion of its view, then arrive last and further than the flat aim from the top's first, all taps are delayed by the excess.
set block [ord::get_db_block]
foreach {group net} $::top_taps {
  set ::tap_registers($group) [clock_net_registers [$block findNet $net]]
  dict set ::tap_pads $group 0
}
set target [tcl::mathfunc::max {*}[lmap {group net} $::top_taps {tap_mean $group}]]
for {set round 1} {$round <= 3} {incr round} {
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
