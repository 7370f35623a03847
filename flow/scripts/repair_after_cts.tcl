# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the register leaves of a clock net
# A leaf is a net of the buffered tree that reaches a register clock pin. The walk stops at clock gates, so that every leaf carries the ungated clock.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set mterm } else { continue }
      }]
      if {[llength $signals] == 2 && ![$master isBlock]} {
        foreach mterm $signals {
          set output [$inst getITerm $mterm]
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return the centre of an instance or pin box
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each SRAM clock pin a leaf of its own on the register tree
# The new buffer is driven from the net above the nearest register leaf and copies that leaf's buffer, so that the SRAM is clocked with the registers around it. Hanging the pin on a leaf directly would add its 25 fF, and up to 40 um of wire, to that leaf.
# Where the level's settings name an SRAM clock buffer, that buffer is used instead.
set micron [$block getDbUnitsPerMicron]
set sram_gate_nets {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name gate_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  foreach leaf [register_leaves [$block findNet $root_name]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest [$iterm getInst]
          set best $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 971 "No register leaf of $root_name found for $inst_name."
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  # Join the SRAM's own clock gate in the buffer's place, beside the clock pin
  # The gate is resized to the level's SRAM clock gate and placed at the pin; detailed placement legalizes it after the repair.
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $parent
    if {[info exists ::env(SRAM_CLOCK_GATE)]} {
      $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
    }
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    lappend sram_gate_nets [$parent getName]
    puts [format "cts: %s clk through its gate %s (%s) from %s, beside leaf %s %.1f um away" $inst_name $gate_name \
      [[$gate getMaster] getName] [$parent getName] [$nearest getName] [expr {double($best) / $micron}]]
    continue
  }
  $pin connect $parent
  set buffer [[$nearest getMaster] getName]
  if {[info exists ::env(SRAM_CLOCK_BUFFER)]} {
    set buffer $::env(SRAM_CLOCK_BUFFER)
  }
  insert_buffer -buffer_cell $buffer \
    -load_pins [get_pins $inst_name/clk] \
    -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "cts: %s clk on a %s from %s, beside leaf %s %.1f um away" $inst_name \
    $buffer [$parent getName] [$nearest getName] [expr {double($best) / $micron}]]
}

# Read the constraints against the built tree
source $::env(FLOW_SCRIPTS)/route_constraints.tcl
estimate_parasitics -placement

# Keep each net that took an SRAM clock gate within its slew
# The tree sized its buffers with the gates detached, and a gate then hangs its clock pin and wire on the net
# above a register leaf. Where the level's settings give SRAM_GATE_NET_SLEW, a net whose sinks then see more
# slew than that, by the placement's estimate, has its driver enlarged along the tree's buffer list.
proc worst_sink_slew {net_name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
if {[info exists ::env(SRAM_GATE_NET_SLEW)]} {
  set sizes $::env(CTS_BUF_LIST)
  foreach net_name [lsort -unique $sram_gate_nets] {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set before [[$driver getMaster] getName]
    set slew_before [worst_sink_slew $net_name]
    set slew $slew_before
    while {$slew > $::env(SRAM_GATE_NET_SLEW)} {
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        utl::warn FLW 972 "$net_name keeps [format %.1f $slew] ps of slew on [[$driver getMaster] getName], beyond the tree's buffer list."
        break
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      estimate_parasitics -placement
      set slew [worst_sink_slew $net_name]
    }
    puts [format "cts: %s with SRAM gates, sink slew %.1f ps on %s, %.1f ps on %s" $net_name $slew_before $before \
      $slew [[$driver getMaster] getName]]
  }
}
report_clock_tree cts
report_sram_clocks cts
report_corner_slack cts

# Repair setup and hold at both corners
set repair_options [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
if {$::env(SKIP_LAST_GASP)} {
  lappend repair_options -skip_last_gasp
}
repair_timing {*}$repair_options
detailed_placement
check_placement -verbose

# Report the repaired design
estimate_parasitics -placement
report_clock_tree repair
report_clock_slew repair
report_corner_slack repair
report_design_area
