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
