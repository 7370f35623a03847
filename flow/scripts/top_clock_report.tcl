# Top clock tree reports

source $::env(FLOW_SCRIPTS)/cts_report.tcl

# Return the register clock pins that a clock net reaches
# The walk passes buffers and clock gates, and stops at registers and macros.
proc clock_net_registers {root} {
  set pins {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [sta::db_to_sta_pin $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Return the arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    utl::error FLW 980 "No clock arrival at [get_full_name $pin] at the $corner corner."
  }
  return [expr {($early + $late) / 2}]
}

# Return the mean clock arrival over a list of pins
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return the registers on the paths of ports that match the patterns
# The walk runs through logic from each input to the registers it reaches, and back from each output to the registers that drive it. Macros are left out, as sign-off leaves them out of the port registers.
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$inst getName] [sta::db_to_sta_pin [$inst findITerm CLK]]
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Report how far the port registers lie from the mean of all registers
# Sign-off takes the rising-edge registers outside macros and clock gates, at the midpoint of early and late arrival, and holds the port registers within 5% of the period of their mean.
proc report_port_groups {stage} {
  set all {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend all $pin
    }
  }
  set groups [list north [port_registers {act_* res_*}] south [port_registers {fill_* req_*}]]
  foreach corner $::env(CORNERS) {
    set mean [mean_arrival $all $corner]
    set text [format "%s: %s corner register mean %.1f ps" $stage $corner $mean]
    set worst 0.0
    foreach {name pins} $groups {
      set low 1e9
      set high -1e9
      foreach pin $pins {
        set time [expr {[clock_arrival $pin $corner] - $mean}]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      set worst [expr {max($worst, abs($low), abs($high))}]
      append text [format ", %s ports %d registers %+.1f to %+.1f" $name [llength $pins] $low $high]
    }
    puts [format "%s, worst %.1f ps" $text $worst]
  }
}

# Report the insertion at the partition clock pins and across the levels
# The top figure ends at the partition pins and at the top's registers. The flat figure adds the clock tree inside each partition, as its timing view gives it. Both are shown before derate.
proc report_flat_insertion {stage} {
  foreach corner $::env(CORNERS) {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "gemv_partition"} {
        lappend pins [clock_arrival [get_pins [$inst getName]/clk] $corner]
      }
    }
    set line [format "%s: %s corner partition clock pins %.1f to %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
    with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1 -include_internal_latency]
    set rise [string range $text 0 [string first "fall -> fall" $text]]
    if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $rise -> early late]} {
      utl::error FLW 981 "No flat clock latency found at the $corner corner:\n$text"
    }
    set first [expr {$early / $::early_derate}]
    set last [expr {$late / $::late_derate}]
    puts [format "%s, flat insertion %.1f to %.1f ps before derate, spread %.1f ps, latest %.1f ps with derate" \
      $line $first $last [expr {$last - $first}] $late]
  }
}

# Report the register that the port delays count from
# The constraints pick the clock pin nearest the mean arrival when they are read, so the pick follows the wires known at that moment.
proc report_reference {stage} {
  puts "$stage: port delays count from [get_full_name [lindex [at_mean_arrival clk] end]]"
}
