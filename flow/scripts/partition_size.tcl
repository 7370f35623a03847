# Partition outline from cell area

# Sum standard cell and macro area
# Flops count at the size of the scan flops that replace them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set scan_master {}
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  set scan_master($plain) [[ord::get_db] findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_master([$master getName])]} {
    set master $scan_master([$master getName])
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Read macro sizes from their LEF
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 901 "Macro $name is not loaded."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram7_64x256] gather_width gather_height

# Derive the width from the columns
# Columns from the spine edge: pin strip, gather buffer, halos, then a bank pair
# facing across its channel. The halos of gather buffer and bank touch, so no
# row piece is left between them.
set halo $::env(MACRO_HALO)
set strip $::env(PIN_STRIP_WIDTH)
set channel $::env(BANK_CHANNEL_WIDTH)
set core_width [expr {$strip + $gather_width + 2 * $halo + 2 * $bank_width + $channel}]

# Derive the height from the utilization target
# Utilization is standard cell area over the core area that macros leave free. A grade that keeps another
# layout's outline gives its core height (CORE_HEIGHT, um) instead.
set target $::env(CORE_UTILIZATION_TARGET)
set core_height [expr {($cell_area / $target + $macro_area) / $core_width}]
if {[info exists ::env(CORE_HEIGHT)]} {
  set core_height $::env(CORE_HEIGHT)
}
set least_height [expr {2 * $bank_height + 2 * $halo}]
if {$core_height < $least_height} {
  utl::warn FLW 902 [format "Cell area needs %.1f um of height, the banks need %.1f." $core_height $least_height]
  set core_height $least_height
}

# Snap to sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um at %.1f%% utilization, die %s" $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] $::env(DIE_AREA)]
