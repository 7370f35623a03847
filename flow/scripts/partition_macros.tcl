# Partition macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO)
set strip $::env(PIN_STRIP_WIDTH)

# Step macro origins by the M4 pitch, so that the SRAM pins fall on M4 tracks
# North macros round down and south ones up, so that both stay in the core.
set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  switch $direction {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $pitch}]
}

# Find the SRAMs by master
set gathers {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend gathers $inst }
    fakeram_256x64 { lappend banks $inst }
  }
}
if {[llength $gathers] != 1 || [llength $banks] != 4} {
  utl::error FLW 920 "Expected 1 gather buffer and 4 bank SRAMs, found [llength $gathers] and [llength $banks]."
}

# Place the gather buffer at mid-height, pins facing the strip
set gather [lindex $gathers 0]
set gather_master [$gather getMaster]
set gather_width [expr {double([$gather_master getWidth]) / $dbu}]
set gather_height [expr {double([$gather_master getHeight]) / $dbu}]
set gather_x [expr {$core_left + $strip}]
set gather_y [snap [expr {($core_bottom + $core_top - $gather_height) / 2}] $pitch middle]
place_macro -macro_name [$gather getName] -location [list $gather_x $gather_y] -orientation R0 -exact

# Place each bank as a facing pair
# SRAM 2b sits at MY with its pins on the east side, SRAM 2b+1 at R0 flush with
# the east core edge; bank 0 takes the north edge and bank 1 the south edge.
foreach inst $banks {
  if {![regexp {u_wbank(\d)} [$inst getName] -> index]} {
    utl::error FLW 921 "Cannot tell the bank of [$inst getName]."
  }
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$index % 2 == 0} {
    set x [expr {$gather_x + $gather_width + 2 * $halo}]
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }
  if {$index / 2 == 0} {
    set y [snap [expr {$core_top - $height}] $pitch down]
  } else {
    set y [snap $core_bottom $pitch up]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Fix the macros
foreach inst [concat $gathers $banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
