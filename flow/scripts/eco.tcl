# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl

set level $::env(DESIGN_NAME)
set source $::env(ECO_SOURCE)
set started [clock seconds]

# Read the routed level
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc

# Read the router's own settings for the repair
set ::eco_setup_options {}
set ::eco_hold_options {}
source_env_var_if_exists ECO_SETTINGS_TCL

# Read the extracted wires, then the constraints
# This is the order of the final report, whose constraints pick the reference register of the port delays from the clock arrivals at hand.
read_corner_wires $source/6_final.spef
source $::env(PRE_FINAL_REPORT_TCL)

# Measure the routed level
set before [measure_level]
set misses [level_misses $before]

# Leave a level that meets every margin as it is
if {[llength $misses] == 0} {
  set after $before
  dict set after added 0
  dict set after resized 0
  dict set after removed 0
  dict set after moved 0
  dict set after nets 0
  dict set after seconds [expr {[clock seconds] - $started}]
  report_figures $level $before {}
  puts "eco: $level no change, every figure meets its margin"
  write_eco_report $::env(ECO_REPORT) $level $before $after \
    "no change. Every figure meets its margin, and the results are copies of the route results."
  exit
}
puts "eco: $level repairs [join $misses {, }]"

# Take out the fill cells
remove_fillers

# Remember every cell's master and place, and every net's pins
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connected [dict create]
foreach net [$block getNets] {
  dict set connected [$net getName] [net_pins $net]
}

# Follow the edits in the global route
global_route -start_incremental

# Repair the limits, setup and hold on the extracted wires
if {"slew" in $misses || "capacitance" in $misses} {
  repair_design
}
if {"setup" in $misses} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::eco_setup_options
}
if {"hold" in $misses} {
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::eco_hold_options
}

# Sort the cells into unchanged, resized and new
set added {}
set resized {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend unchanged $inst
  }
}
set removed [expr {[dict size $placed] - [llength $unchanged] - [llength $resized]}]
puts "eco: $level [llength $added] cells added, [llength $resized] resized, $removed removed"
foreach inst [lrange $resized 0 9] {
  puts "eco: $level resized [$inst getName] from [lindex [dict get $placed [$inst getName]] 0] to [[$inst getMaster] getName] at [$inst getLocation]"
}

# Legalize the new and resized cells alone
# Unchanged cells are locked for the legalizer and released after it, so that only the changed ones move.
set locked {}
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the unchanged cells that moved
# The hold repair may shift a neighbour by a site or two to make room for a
# buffer, even when told to move no cells. Such a cell's nets are routed again
# with the changed ones below, and the report names it.
set moved 0
set moved_cells {}
foreach inst $unchanged {
  lassign [dict get $placed [$inst getName]] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    lappend moved_cells $inst
    if {$moved <= 10} {
      puts "eco: $level moved [$inst getName] from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
  }
}

# Remove the wires of every net on a changed cell or with other pins than before
# Pins that a repair swaps or a removed buffer hands on change a net without touching a new cell.
set touched [dict create]
foreach inst [concat $added $resized $moved_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $level [dict size $touched] nets routed again"

# Route the changed nets
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the new wires break
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extract the wires and read the constraints again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_corner_wires $::env(OBJECTS_DIR)/eco.spef
source $::env(PRE_FINAL_REPORT_TCL)

# Measure the repaired level
set after [measure_level]
dict set after added [llength $added]
dict set after resized [llength $resized]
dict set after removed $removed
dict set after moved $moved
dict set after nets [dict size $touched]
dict set after markers [router_markers $drc_report]
dict set after antennas [check_antennas]
dict set after seconds [expr {[clock seconds] - $started}]
report_figures $level $before $after
set misses [level_misses $after]
if {[llength $misses] == 0} {
  set result "repaired. Every figure meets its margin."
} else {
  set result "still short of the margins in [join $misses {, }]."
}
write_eco_report $::env(ECO_REPORT) $level $before $after $result

# Stop on a layout that sign-off would fail
# A slack that stays positive under its margin is reported, and the result is still written.
if {[dict get $after markers] > 0 || [dict get $after antennas] > 0} {
  utl::error FLW 992 "The ECO left [dict get $after markers] router markers and [dict get $after antennas] antenna violations."
}
foreach corner $::env(CORNERS) {
  foreach key [list "$corner setup" "$corner hold"] {
    if {[dict get $after $key] < 0} {
      utl::error FLW 993 "The ECO left the $key slack at [dict get $after $key] ps."
    }
  }
  foreach kind {slew capacitance} {
    if {[dict get $after "$corner $kind"] > 0} {
      utl::error FLW 994 "The ECO left [dict get $after "$corner $kind"] $kind violations at the $corner corner."
    }
  }
}
if {[llength $misses] > 0} {
  puts "eco: $level still short of the margins in [join $misses {, }]"
}

# Write the result for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
