# SRAM path slack check

source [file join [file dirname [info script]] timing_design.tcl]
set tag "sram-slack: $design $::env(TIMING_MODE) $::env(TIMING_CORNER)"
set least $::env(SRAM_SLACK_MIN)
set estimate [expr {[info exists ::env(SRAM_ESTIMATE)] && $::env(SRAM_ESTIMATE)}]
set paths $::env(SRAM_PATHS)
file delete -force $paths
set failures 0
set macros 0

# The pin groups judged in this mode: the macros' inputs and read data, and the enable of each SRAM's own
# clock gate, where the level has one in front of every SRAM (SRAM_GATES). A gate whose enable arrives late
# removes the SRAM's clock edge, so its enable path is a path into the SRAM.
if {[info exists ::env(SRAM_GROUPS)] && $::env(SRAM_GROUPS) ne ""} {
  set groups $::env(SRAM_GROUPS)
} else {
  set groups {inputs outputs}
}
set gated [expr {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES)}]
if {"gate" in $groups && !$gated} {
  puts "$tag FAIL the gate group is asked for on a level without SRAM clock gates"
  exit 1
}
set judged 0
set block [ord::get_db_block]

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

# Find the clock gate that drives a macro's clock pin
# The gate is the integrated clock gate that drives the clock pin's net; its enable pin is returned, or nothing.
proc gate_enable {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return [get_pins [$driver getName]/ENA]
      }
    }
  }
  return ""
}

# Judge the pin groups of each macro
foreach macro [get_cells -hier -filter "ref_name =~ fakeram*" *] {
  incr macros
  set name [get_full_name $macro]
  set sides {}
  if {"inputs" in $groups} {
    lappend sides inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  }
  if {"outputs" in $groups} {
    lappend sides outputs [get_pins -of_objects $macro -filter "direction == output"]
  }
  if {$gated} {
    set enable [gate_enable $name]
    if {$enable eq ""} {
      incr failures
      puts "$tag FAIL $name has no clock gate of its own on its clock pin"
    } elseif {"gate" in $groups} {
      lappend sides gate $enable
    }
  }
  foreach {side pins} $sides {
    incr judged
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
    if {$side ne "outputs"} {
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
  puts "$tag FAIL $failures of $judged pin groups ([join $groups {, }]) of $macros macros"
  exit 1
}
puts "$tag PASS every pin group ([join $groups {, }]) of $macros macros"
