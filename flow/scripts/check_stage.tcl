# Placed design checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set report [open $::env(CHECK_REPORT) w]
set failures 0

# Record one result
proc record {name passed detail} {
  global report failures
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts $report "$word $name $detail"
  puts "check: $word $name $detail"
}

# Read the flow's constraints again and keep what they report
# Any warning while reading means a constraint that matches nothing or has no effect.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_text [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) } $sdc_text]
record constraints [expr {$sdc_warnings == 0}] "$sdc_warnings warnings reading $::env(SDC_FILE)"
if {$sdc_warnings > 0} {
  puts $report $sdc_text
}

# Find unconstrained endpoints
sta::redirect_string_begin
set constrained [check_setup -unconstrained_endpoints -verbose]
set endpoint_text [sta::redirect_string_end]
record endpoints $constrained [expr {$constrained ? "every endpoint is constrained" : [lindex [split [string trim $endpoint_text] "\n"] 0]}]
if {!$constrained} {
  puts $report $endpoint_text
}

# Check the legality of the cell placement
set placement_error [catch {check_placement -verbose} placement_text]
record placement [expr {!$placement_error}] [expr {$placement_error ? [string trim $placement_text] : "legal"}]

# Check the macros lie inside the core, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {![$inst isFixed]} {
    lappend macro_faults "[$inst getName] not fixed"
  }
  foreach other $macros {
    if {$other == $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
record macros [expr {[llength $macro_faults] == 0}] "[llength $macros] macros [join $macro_faults {, }]"

# Check that every supply net is one connected grid
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} grid_text]
  record "supply_$net" [expr {!$grid_error}] [expr {$grid_error ? [string trim $grid_text] : "one connected grid"}]
}

# Report the setup and hold slack on placement wires
estimate_parasitics -placement
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set timing_text [sta::redirect_string_end]
puts $report "INFO timing [join [split [string trim $timing_text] "\n"] {, }]"
puts "check: INFO timing [join [split [string trim $timing_text] "\n"] {, }]"

close $report
if {$failures > 0} {
  utl::error FLW 960 "$failures checks failed, see $::env(CHECK_REPORT)."
}
