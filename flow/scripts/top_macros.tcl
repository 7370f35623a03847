# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set end_margin $::env(END_MARGIN)
set channel $::env(ROW_CHANNEL_WIDTH)

# Step partition origins by the least common multiple of the M4 and M6 pitches
# Their pins then fall on the top's M4 and M6 tracks (48 and 64 nm give 192 nm).
set tech [ord::get_db_tech]
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set divisor $m4_pitch
set rest $m6_pitch
while {$rest != 0} {
  lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set origin_step [expr {double($m4_pitch * $m6_pitch / $divisor) / $dbu}]
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Place the partitions in two columns of four
# Row 0 is the south row. Even partitions stand west at MY and odd ones east
# at R0, so that every partition's pins face the spine.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "gemv_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 951 "Expected 8 partitions, found [llength $partitions]."
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
foreach inst $partitions {
  if {![regexp {u_part(\d)} [$inst getName] -> index]} {
    utl::error FLW 952 "Cannot tell the place of [$inst getName]."
  }
  set row [expr {$index / 2}]
  set y [snap [expr {$core_bottom + $end_margin + $row * ($partition_height + $channel)}] $origin_step]
  if {$index % 2 == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $partition_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Find the SRAMs by instance name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_act_buf[01]|u_outlier_buf)} [$inst getName] -> name]} {
    set sram($name) $inst
    lappend srams $inst
  }
}
foreach name {u_act_buf0 u_act_buf1 u_outlier_buf} {
  if {![info exists sram($name)]} {
    utl::error FLW 953 "SRAM $name is missing at the top."
  }
  set master [$sram($name) getMaster]
  set width($name) [expr {double([$master getWidth]) / $dbu}]
  set height($name) [expr {double([$master getHeight]) / $dbu}]
}

# Place the SRAMs in the north band, centred on the spine
# The activation buffers face each other across a channel, and the outlier
# buffer faces the back of u_act_buf1 across a second one. Each channel is wide
# enough for rows with taps, and the SRAM tops leave the end margin for the
# port registers.
set spine_middle [expr {($core_left + $core_right) / 2}]
set sram_channel $::env(SRAM_CHANNEL_WIDTH)
set north_top [expr {$core_top - $end_margin}]
set act_west [expr {$spine_middle - $sram_channel / 2 - $width(u_act_buf0)}]
set act_east [expr {$spine_middle + $sram_channel / 2}]
set outlier_x [expr {$act_east + $width(u_act_buf1) + $sram_channel}]
place_macro -macro_name [$sram(u_act_buf0) getName] -orientation MY \
  -location [list $act_west [expr {$north_top - $height(u_act_buf0)}]]
place_macro -macro_name [$sram(u_act_buf1) getName] -orientation R0 \
  -location [list $act_east [expr {$north_top - $height(u_act_buf1)}]]
place_macro -macro_name [$sram(u_outlier_buf) getName] -orientation R0 \
  -location [list $outlier_x [expr {$north_top - $height(u_outlier_buf)}]]

# Fix the macros
foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
