# Clock insertion and skew check

source [file join [file dirname [info script]] timing_design.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set late_derate $::env(CLOCK_LATE_DERATE)
set tag "clock-tree: $design $mode $corner"
set failures 0

# Record one result
proc judge {passed text} {
  global tag failures
  if {$passed} {
    puts "$tag PASS $text"
  } else {
    incr failures
    puts "$tag FAIL $text"
  }
}

# Collect the clock pins of the registers and of the macros
set sinks [all_registers -clock_pins -edge_triggered]
set macros 0
foreach cell [get_cells -hier -filter "ref_name =~ fakeram*" *] {
  lappend sinks [get_pins [get_full_name $cell]/clk]
  incr macros
}

# Read the rising edge's arrival at each sink, late and early, with the derates
set late_max 0.0
set late_min 1e9
set early_min 1e9
set latest ""
set earliest ""
set unclocked 0
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "$tag no clock arrival at [get_full_name $pin]"
    }
    continue
  }
  if {$late > $late_max} {
    set late_max $late
    set latest [get_full_name $pin]
  }
  set late_min [expr {min($late_min, $late)}]
  if {$early < $early_min} {
    set early_min $early
    set earliest [get_full_name $pin]
  }
}
set count [llength $sinks]
puts [format "%s %d clock pins (%d of macros), latest %.1f ps at %s, earliest %.1f ps at %s" \
  $tag $count $macros $late_max $latest $early_min $earliest]
judge [expr {$count > 0 && $unclocked == 0}] "$unclocked of $count clock pins without a clock arrival"

# Judge the insertion and the skew, with on-chip variation
# The skew is the latest late arrival less the earliest early one; the spread of the late arrivals alone is given too.
set skew [expr {$late_max - $early_min}]
set late_spread [expr {$late_max - $late_min}]
if {$::env(CLOCK_SCOPE) eq "flat"} {
  judge [expr {$late_max <= $::env(CLOCK_INSERTION_LIMIT)}] \
    [format "insertion %.1f ps, at most %s ps" $late_max $::env(CLOCK_INSERTION_LIMIT)]
} else {
  # Judge a partition alone by its share, which is set before derate
  set share [expr {$late_max / $late_derate}]
  puts [format "%s insertion of the partition alone %.1f ps with derate, %.1f ps before derate" $tag $late_max $share]
  judge [expr {$share <= $::env(CLOCK_SHARE)}] \
    [format "partition share %.1f ps before derate, at most %s ps" $share $::env(CLOCK_SHARE)]
}

# Judge the clock plan of a grade: the trunk's share to the partition clock pins before derate, and the mean
# arrival of the top's own registers, midway between early and late, against its stated figure
if {$::env(CLOCK_SCOPE) eq "flat" && [info exists ::env(CLOCK_TRUNK_SHARE)]} {
  set trunk 0.0
  set pins {}
  foreach pin [get_pins -quiet u_part*/clk] {
    if {[regexp {^u_part\d+/clk$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set trunk [expr {max($trunk, [get_property $pin arrival_max_rise] / $late_derate)}]
  }
  judge [expr {[llength $pins] == 8 && $trunk <= $::env(CLOCK_TRUNK_SHARE)}] \
    [format "trunk share %.1f ps before derate at the latest of %d partition clock pins, at most %s ps" \
      $trunk [llength $pins] $::env(CLOCK_TRUNK_SHARE)]
}
if {$::env(CLOCK_SCOPE) eq "flat" && [info exists ::env(CLOCK_TOP_MEAN)]} {
  set sum 0.0
  set own 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_part* [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr own
  }
  set mean [expr {$sum / max($own, 1)}]
  set stated ""
  if {$corner eq "slow"} {
    set stated $::env(CLOCK_TOP_MEAN)
  } elseif {[info exists ::env(CLOCK_TOP_MEAN_FAST)]} {
    set stated $::env(CLOCK_TOP_MEAN_FAST)
  }
  if {$stated ne ""} {
    judge [expr {$own > 0 && abs($mean - $stated) <= $::env(CLOCK_TOP_TOLERANCE)}] \
      [format "mean arrival of the top's %d registers %.1f ps, stated %s ps within %s ps" \
        $own $mean $stated $::env(CLOCK_TOP_TOLERANCE)]
  } else {
    puts [format "%s mean arrival of the top's %d registers %.1f ps (stated at the slow corner only)" $tag $own $mean]
  }
}

judge [expr {$skew <= $::env(CLOCK_SKEW_LIMIT)}] \
  [format "skew %.1f ps (late arrivals alone %.1f ps), at most %s ps" $skew $late_spread $::env(CLOCK_SKEW_LIMIT)]

# Find a slew limit on the clock paths in the constraints
set limit ""
foreach sdc [glob -nocomplain [file join [file dirname $::env(TIMING_SDC)] *.sdc]] {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\M} $line] && [regexp {\s-clock_path\M} $line]
        && [regexp {\s(\d+(?:\.\d*)?)\M} $line -> value]} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
}

# Measure the slew at every input of the clock network
# The network is traced from the clock port through every cell but registers and macros, since the timer
# does not mark every buffer input as a clock pin. Buffers, inverters, clock gates and any mux are passed.
set worst 0.0
set worst_pin ""
set counted 0
set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
set seen {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {[string is double -strict $slew]} {
      incr counted
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match fakeram* [$master getName]]
        && ![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
if {$limit eq ""} {
  puts [format "%s no clock-path slew limit is set in the constraints, so clock slew is not judged (worst %.1f ps over %d pins, at %s)" \
    $tag $worst $counted $worst_pin]
} else {
  judge [expr {$worst <= $limit}] [format "clock slew %.1f ps over %d pins at %s, at most %s ps" $worst $counted $worst_pin $limit]
}

if {$failures > 0} {
  puts "$tag FAIL $failures checks"
  exit 1
}
puts "$tag PASS"
