# Metal-only functional ECO on the spare cells
#
# Reads a signed-off routed level and a file of edits that
# scripts/eco_revision_b.py or scripts/eco_revision_c.py wrote, and makes
# them: new nets, loads moved from a net to a new one, and spare-cell pins
# taken off their tie nets and connected. No cell is added, removed, moved or resized, and the fill stays
# as it is. The wires of every net whose pins changed are removed, and those
# nets alone are routed again, globally and in detail. The report gives
# setup, hold, slew and load at each corner before and after, the router's
# markers and antenna violations, and the counts of the change.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl

set level $::env(DESIGN_NAME)
set source $::env(ECO_SOURCE)
set started [clock seconds]

# Read the routed level
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
read_corner_wires $source/6_final.spef
source $::env(PRE_FINAL_REPORT_TCL)
set before [measure_level]

set block [ord::get_db_block]

# Remember every cell's master and place, to show that none changed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

namespace eval eco_spare {
  variable touched [dict create]
  variable new_nets 0
  variable moved_loads 0
  variable pins 0
  variable cells [dict create]
}

proc eco_spare::find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "ECO edit names net $name, which the design lacks."
  }
  return $net
}

proc eco_spare::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

# A new net
proc eco_spare::new_net {name} {
  variable new_nets
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 961 "ECO net $name exists already."
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  incr new_nets
}

# Every input pin on the net from goes to the net to; the driver stays
proc eco_spare::move_loads {from to} {
  variable moved_loads
  set from_net [find_net $from]
  set to_net [find_net $to]
  set count 0
  foreach iterm [$from_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $to_net
    incr count
  }
  if {[llength [$from_net getBTerms]] > 0} {
    utl::error FLW 962 "ECO net $from reaches a port; its loads are not moved."
  }
  if {$count == 0} {
    utl::error FLW 963 "ECO net $from has no loads to move."
  }
  touch $from_net
  touch $to_net
  incr moved_loads $count
}

# One load pin leaves its net for the named net; the driver and other loads stay
proc eco_spare::move_pin {inst_name pin net_name} {
  variable moved_loads
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "ECO edit names cell $inst_name, which the design lacks."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 973 "Cell $inst_name has no connected pin $pin."
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
  incr moved_loads
}

# A spare cell's pin leaves its tie net for the named net
proc eco_spare::connect {inst_name pin net_name} {
  variable pins
  variable cells
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "ECO edit names cell $inst_name, which the design lacks."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 965 "Cell $inst_name has no pin $pin."
  }
  # spare cells and their tie nets are do-not-touch; they stay so once wired
  set inst_locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_locked [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_locked
  }
  set net [find_net $net_name]
  set net_locked [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_locked
  $inst setDoNotTouch $inst_locked
  touch $net
  dict set cells $inst_name 1
  incr pins
}

# The counts that the edits expect: cells used, and points that the change reaches
proc eco_spare::expect {cells_used points} {
  variable cells
  if {[dict size $cells] != $cells_used} {
    utl::error FLW 966 "ECO edits used [dict size $cells] spare cells, against $cells_used listed."
  }
  puts "eco: $::level $cells_used cells for a change that reaches $points register inputs"
}

# A new cell of the kit at a place near (x, y) in microns, legalized below
proc eco_spare::add_cell {name master_name x y} {
  variable cells
  variable added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "ECO edit names master $master_name, which the kit lacks."
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
set eco_spare::added {}

# An ECO on every layer takes the fill out first, so that new cells find room
set all_layers [expr {[info exists ::env(ECO_ALL_LAYERS)] && $::env(ECO_ALL_LAYERS)}]
if {$all_layers} {
  remove_fillers
}

# Follow the edits in the global route
global_route -start_incremental
source $::env(ECO_EDITS)

# New cells are legalized with every other cell locked, and released after it
if {[llength $eco_spare::added] > 0} {
  if {!$all_layers} {
    utl::error FLW 971 "The edits add cells, which a metal-only change may not."
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_spare::added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach inst $eco_spare::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        eco_spare::touch $net
      }
    }
  }
}

# No cell that was there may have changed; the fill that an ECO on every layer took out comes back below
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    if {[lsearch -exact $eco_spare::added $inst] < 0} {
      incr changed
    }
    continue
  }
  incr kept
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
           [$inst getPlacementStatus]]} {
    incr changed
  }
}
if {$changed > 0 || (!$all_layers && $kept != [dict size $placed])} {
  utl::error FLW 967 "The ECO changed $changed cells and kept $kept of [dict size $placed]."
}

# Remove the wires of every touched net, and route them again
foreach net [dict values $eco_spare::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $level [dict size $eco_spare::touched] nets routed again, $eco_spare::moved_loads loads moved, $eco_spare::pins spare pins connected"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {$all_layers} {
  # antennas of the new wires; diodes are new cells, which this ECO may add
  set rounds 0
  while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

# Extract the wires and read the constraints again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_corner_wires $::env(OBJECTS_DIR)/eco.spef
source $::env(PRE_FINAL_REPORT_TCL)

set after [measure_level]
dict set after added [llength $eco_spare::added]
dict set after resized 0
dict set after removed 0
dict set after moved 0
dict set after nets [dict size $eco_spare::touched]
dict set after markers [router_markers $drc_report]
dict set after antennas [check_antennas]
dict set after seconds [expr {[clock seconds] - $started}]
report_figures $level $before $after
set misses [level_misses $after]
if {[llength $misses] == 0} {
  set result "every figure meets its margin."
} else {
  set result "short of the margins in [join $misses {, }]."
}
write_eco_report $::env(ECO_REPORT) $level $before $after \
  "[expr {$all_layers ? {change on every layer with new cells} : {metal-only change on spare cells}}], $result"
# the report's writer names the post-route ECO; this stage is its own
set report_file [open $::env(ECO_REPORT)]
set report_text [read $report_file]
close $report_file
set report_file [open $::env(ECO_REPORT) w]
puts -nonewline $report_file [string map [list flow/scripts/eco.tcl "flow/scripts/eco_spare.tcl with $::env(ECO_EDITS)"] $report_text]
close $report_file

# Report the paths through the changed nets at each corner
set paths [open $::env(ECO_PATHS) w]
close $paths
set path_ends {u_ingress.u_select.candidates*/D u_ingress.u_select.pick_index*/D}
if {[info exists ::env(ECO_PATH_ENDS)]} {
  set path_ends $::env(ECO_PATH_ENDS)
}
set ends [get_pins -hierarchical $path_ends]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -to $ends -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 >> $::env(ECO_PATHS)
  report_checks -path_delay max -scenes $corner -to $ends -group_path_count 8 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 1 >> $::env(ECO_PATHS)
  report_checks -path_delay min -scenes $corner -to $ends -digits 1 >> $::env(ECO_PATHS)
}

if {[dict get $after markers] > 0 || [dict get $after antennas] > 0} {
  utl::error FLW 968 "The ECO left [dict get $after markers] router markers and [dict get $after antennas] antenna violations."
}
foreach corner $::env(CORNERS) {
  foreach key [list "$corner setup" "$corner hold"] {
    if {[dict get $after $key] < 0} {
      utl::error FLW 969 "The ECO left the $key slack at [dict get $after $key] ps."
    }
  }
}
puts "eco: $level nets routed"

# Write the result for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
