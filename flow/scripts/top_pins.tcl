# Top pins on the north and south edges

source $::env(FLOW_SCRIPTS)/pin_util.tcl

# Centre the pins on the spine
# Pins reach past the spine by a share of a partition width, so that the port
# wires fan into the spine within the end margins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set reach [expr {$::env(SPINE_WIDTH) / 2 + 20.0}]
set west [expr {$middle - $reach}]
set east [expr {$middle + $reach}]

# Keep pins clear of the M5 and M7 supply straps
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set blocked [concat \
  [strap_spans M5 $left $right $::env(M5_STRAP_OFFSET) $::env(M5_STRAP_WIDTH) \
    $::env(M5_STRAP_SPACING) $::env(M5_STRAP_PITCH)] \
  [strap_spans M7 $left $right $::env(M7_STRAP_OFFSET) $::env(M7_STRAP_WIDTH) \
    $::env(M7_STRAP_SPACING) $::env(M7_STRAP_PITCH)]]

# Place the vector unit streams on the north edge
set north [ports_in_order {act_tdata* act_tuser* act_tlast act_tvalid act_tready
  res_tready res_tvalid res_tlast res_tuser* res_tdata*}]
place_pin_run $north top {M5 M7} $west $east $blocked

# Place the clock at the middle of the spine's south end
set clock_layer [expr {[span_blocked $blocked M5 $middle] ? "M7" : "M5"}]
place_pin -pin_name clk -layer $clock_layer -location [list $middle 0] -force_to_die_boundary

# Place the DMA, reset and scan ports on the south edge, either side of the clock
set south [ports_in_order {scan_in* scan_en test_mode rst_n req_ready req_valid req_channel*
  fill_bank_free* fill_tready fill_tvalid fill_tlast fill_tuser* fill_tdata* scan_out*}]
set half [expr {[llength $south] / 2}]
set gap 1.0
place_pin_run [lrange $south 0 [expr {$half - 1}]] bottom {M5 M7} $west [expr {$middle - $gap}] $blocked
place_pin_run [lrange $south $half end] bottom {M5 M7} [expr {$middle + $gap}] $east $blocked

check_pins_placed
