# SRAM path slack check

source [file join [file dirname [info script]] timing_design.tcl]
set tag "sram-slack: $design $::env(TIMING_MODE) $::env(TIMING_CORNER)"
set least $::env(SRAM_SLACK_MIN)
set estimate [expr {[info exists ::env(SRAM_ESTIMATE)] && $::env(SRAM_ESTIMATE)}]
set paths $::env(SRAM_PATHS)
file delete -force $paths
set failures 0
set macros 0

# Find the worst setup slack through a set of pins
# Pins without a timed path are counted apart.
proc worst_slack {pins} {
  set worst 1e30
  set where ""
  set untimed {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$slack < $worst} {
      set worst $slack
      set where $pin
    }
  }
  return [list $worst $where $untimed]
}

# Judge the inputs and the read data of each macro
foreach macro [get_cells -hier -filter "ref_name =~ fakeram*" *] {
  incr macros
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  foreach {side pins} [list inputs $inputs outputs $outputs] {
    lassign [worst_slack $pins] worst where untimed
    set timed [expr {[llength $pins] - [llength $untimed]}]
    if {[llength $untimed] > 0} {
      puts "$tag $name [llength $untimed] $side without a timed path: [lrange $untimed 0 7]"
    }
    if {$timed == 0} {
      incr failures
      puts "$tag FAIL $name has no timed path on its $side"
      continue
    }
    set text [format "%s %s worst %.1f ps at %s over %d pins" $name $side $worst [get_full_name $where] $timed]
    if {$estimate} {
      puts "$tag $text (estimate)"
    } elseif {$worst >= $least} {
      puts "$tag PASS $text, at least $least ps"
    } else {
      incr failures
      puts "$tag FAIL $text, at least $least ps"
    }
    if {$side eq "inputs"} {
      report_checks -path_delay max -to $where -fields {fanout cap slew} -digits 1 >> $paths
    } else {
      report_checks -path_delay max -through $where -fields {fanout cap slew} -digits 1 >> $paths
    }
  }
}
# Judge the level
if {$macros == 0} {
  puts "$tag FAIL no SRAM macro found"
  exit 1
}
if {$estimate} {
  puts "$tag FAIL $macros macros estimated only, from the placement without a clock tree"
  exit 1
}
if {$failures > 0} {
  puts "$tag FAIL $failures of [expr {2 * $macros}] pin groups of $macros macros"
  exit 1
}
puts "$tag PASS every pin group of $macros macros"
