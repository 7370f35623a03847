# Clock tree and slack reports

# Derates of the constraints, taken out of the insertion figures
set ::late_derate 1.05
set ::early_derate 0.95

# Report the insertion and spread of the tree at each corner
# The latency report gives the earliest early and the latest late arrival of the rising edge at the register and SRAM clock pins. Both are divided by their derate, so that the figures compare with the budget, which is set before derate.
proc report_clock_tree {stage} {
  foreach corner $::env(CORNERS) {
    with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
    set rise [string range $text 0 [string first "fall -> fall" $text]]
    if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $rise -> early late]} {
      utl::error FLW 970 "No clock latency found at the $corner corner:\n$text"
    }
    set first [expr {$early / $::early_derate}]
    set last [expr {$late / $::late_derate}]
    puts [format "%s: %s corner clock insertion %.1f to %.1f ps before derate, spread %.1f ps" \
      $stage $corner $first $last [expr {$last - $first}]]
  }
}

# Report the largest slew on the clock network
# Every input on a net of the tree counts: buffers, clock gates, registers and SRAMs. The figure is the worst over the corners loaded.
proc report_clock_slew {stage} {
  set worst 0.0
  set where ""
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  puts [format "%s: clock slew at most %.1f ps over %d pins, at %s" $stage $worst $count $where]
}

# Report the arrival of the clock at each SRAM
proc report_sram_clocks {stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin "[$inst getName]/clk"
    set times {}
    foreach corner $::env(CORNERS) {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
      if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        lappend times "$corner [format %.1f [expr {$late / $::late_derate}]]"
      } else {
        lappend times "$corner none"
      }
    }
    puts "$stage: SRAM clock [$inst getName] [join $times {, }] ps before derate"
  }
}

# Report setup and hold slack at each corner
# The worst slack and the sum of the failing ones come from the endpoint list of each corner.
proc report_corner_slack {stage} {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
        -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 1]
      set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $text]
      if {[llength $slacks] == 0} {
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -digits 1]
        set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $text]
      }
      if {[llength $slacks] == 0} {
        utl::error FLW 972 "No $check check found at the $corner corner."
      }
      set worst [lindex $slacks 1]
      set total 0.0
      set count 0
      foreach {line slack} $slacks {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      puts [format "%s: %s corner %s worst %.1f ps, total %.1f ps over %d endpoints" \
        $stage $corner $check $worst $total $count]
    }
  }
}
