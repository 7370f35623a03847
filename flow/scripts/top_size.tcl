# Top outline from the partition outline

# Read the partition size from its abstract
set partition [[ord::get_db] findMaster gemv_partition]
if {$partition == "NULL"} {
  utl::error FLW 950 "The partition abstract is not loaded."
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Derive the core from two columns of four partitions
# The columns stand either side of the spine and the rows are parted by plain
# channels. The south margin carries the port wires into the spine. The north
# band above the partitions holds the SRAMs with their halos and a margin of
# rows for the port registers.
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set north_band [expr {$::env(END_MARGIN) + $sram_height + 2 * $::env(MACRO_HALO)}]
set core_width [expr {2 * $partition_width + $::env(SPINE_WIDTH)}]
set core_height [expr {4 * $partition_height + 3 * $::env(ROW_CHANNEL_WIDTH) + $::env(END_MARGIN) + $north_band}]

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
puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height \
  $die_width $die_height]

# Keep the registers on RVT through the floorplan repair
# The scan swap has twins for the RVT flops only, so a register that the
# repair moves to LVT or SLVT would stay off the chains.
set_dont_use [get_lib_cells {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}]
