# Pin placement procedures

# Return the ports that match the patterns, in the order of the patterns
# Bits of one bus run from the highest index down.
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matches {}
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        lappend matches $name
      }
    }
    if {$matches == {}} {
      utl::error FLW 910 "No port matches $pattern."
    }
    lappend ordered {*}[lsort -dictionary -decreasing $matches]
  }
  return $ordered
}

# Place ports evenly along one die edge between two coordinates
# Neighbouring pins alternate between the given layers. A pin that falls in one
# of the blocked spans {layer from to} of its layer takes the next free layer.
proc place_pin_run {names edge layers from to {blocked {}}} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    for {set turn 0} {$turn < [llength $layers]} {incr turn} {
      set candidate [lindex $layers [expr {($index + $turn) % [llength $layers]}]]
      if {![span_blocked $blocked $candidate $along]} {
        set layer $candidate
        break
      }
    }
    switch $edge {
      left   { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      bottom { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      top    { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Tell whether a position on a layer falls in one of the blocked spans
proc span_blocked {blocked layer along} {
  foreach span $blocked {
    lassign $span blocked_layer low high
    if {$layer == $blocked_layer && $along > $low && $along < $high} {
      return 1
    }
  }
  return 0
}

# Return the spans along an edge that are level with a pair of supply straps
# Each pitch holds a VSS and a VDD strap, the first centred at the offset from
# the core edge; a span reaches one spacing past both straps.
proc strap_spans {layer start end offset width spacing pitch} {
  set spans {}
  for {set centre [expr {$start + $offset}]} {$centre < $end} {set centre [expr {$centre + $pitch}]} {
    lappend spans [list $layer [expr {$centre - $width / 2 - $spacing}] \
      [expr {$centre + 1.5 * $width + 2 * $spacing}]]
  }
  return $spans
}

# Check that every port has been placed
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing != {}} {
    utl::error FLW 911 "Ports without a pin: [lrange $missing 0 9]"
  }
}
