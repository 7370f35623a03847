# Partition pins on the spine edge

source $::env(FLOW_SCRIPTS)/pin_util.tcl

# Split the spine edge at the clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set low [expr {double([$core yMin]) / $dbu}]
set high [expr {double([$core yMax]) / $dbu}]
set middle [expr {($low + $high) / 2}]
set gap 1.0

# Keep M6 pins clear of the M6 supply straps
# A pin level with a strap could not leave the edge on M6, so it goes to M4.
set blocked [strap_spans M6 $low $high $::env(M6_STRAP_OFFSET) $::env(M6_STRAP_WIDTH) \
  $::env(M6_STRAP_SPACING) $::env(M6_STRAP_PITCH)]

# Place the buses north of the clock
set north [ports_in_order {bc_valid bc_first bc_last bc_bank bc_first_pair* bc_pairs* bc_slots*
  bc_exp0* bc_exp1* bc_act0* bc_act1* bc_out0* bc_out1* hold_free result_pop result_avail
  result_valid result_data*}]
place_pin_run [lreverse $north] left {M4 M6} [expr {$middle + $gap}] $high $blocked

# Place the clock at mid-height
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary

# Place the buses south of the clock
set south [ports_in_order {bist_active bist_clear bist_valid bist_write bist_data bist_addr*
  bist_fail* fill_valid fill_column fill_bank fill_word* fill_data* fill_credit scan_in* scan_out*
  scan_en test_mode rst_n}]
place_pin_run [lreverse $south] left {M4 M6} $low [expr {$middle - $gap}] $blocked

check_pins_placed
