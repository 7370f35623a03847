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
set gather_y [expr {($core_bottom + $core_top - $gather_height) / 2}]
place_macro -macro_name [$gather getName] -location [list $gather_x $gather_y] -orientation R0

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
    set y [expr {$core_top - $height}]
  } else {
    set y $core_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Fix the macros
foreach inst [concat $gathers $banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
