# Design read for the timing checks

# Read the corner's libraries
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# Read one level from its database, or link the netlists of several levels into one
if {[info exists ::env(TIMING_ODB)] && $::env(TIMING_ODB) ne ""} {
  read_db $::env(TIMING_ODB)
} else {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(TIMING_TOP)
}
set design [[ord::get_db_block] getName]

# Read the mode's constraints
# A built tree times the clock through its cells, and the port budgets then count from the mean clock arrival.
# Without one the clock is ideal, as before the tree.
set tree_built [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
set ::clock_tree_built $tree_built

# Find the top's port reference in a flat session
# It is the register of the top nearest the mean arrival of the top's own registers, the partitions' left out,
# as the top's sign-off picks it. A bare clock on the built tree gives the arrivals, and is removed again.
if {$tree_built && [info exists ::env(TIMING_PORT_REFERENCE)] && $::env(TIMING_PORT_REFERENCE) eq "top"} {
  create_clock -name port_reference -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_part* [get_full_name $pin]]} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] \
      [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "timing: no register of the top to take the port reference from"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ::port_reference_pin [lindex [lsort -real -index 1 [lmap entry $arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0 0]
  delete_clock [get_clocks port_reference]
  puts [format "timing: ports count from %s, nearest the mean arrival %.1f ps of the top's %d registers (wires not read yet)" \
    $::port_reference_pin $mean [llength $arrivals]]
}
read_sdc $::env(TIMING_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics of each level
# Each entry names the instance that a file describes, or "top" for the top level. A file named
# "estimate:FILE" holds wires estimated from the placement, and counts as missing extraction.
set parasitics_missing {}
foreach {path spef} $::env(TIMING_SPEF) {
  if {[regexp {^estimate:(.*)$} $spef -> spef]} {
    lappend parasitics_missing $path
  }
  if {$spef eq "missing"} {
    lappend parasitics_missing $path
  } elseif {$spef eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } elseif {$path eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
puts "timing: $design read at the $::env(TIMING_CORNER) corner, [llength [get_cells -hier *]] cells, mode constraints [file tail $::env(TIMING_SDC)]"
