# South end region of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition [[ord::get_db] findMaster gemv_partition]
set end_margin [expr {round($::env(END_MARGIN) * $dbu)}]

# Bound the spine between the partition columns up to the middle of the south row
set spine_left [expr {[$core xMin] + [$partition getWidth]}]
set spine_right [expr {[$core xMax] - [$partition getWidth]}]
set south_top [expr {[$core yMin] + $end_margin + [$partition getHeight] / 2}]

# Keep the DMA side units by their pins
# Without the region the request queue and the fill port drift up the spine
# towards the partitions. The north units need none, because the SRAMs and
# ports in the north band hold them.
set region [odb::dbRegion_create $block south_end]
odb::dbBox_create $region $spine_left [$core yMin] $spine_right $south_top
set count 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] "./"] 0]
  if {[lsearch -exact $::env(SOUTH_END_UNITS) $unit] >= 0} {
    $region addInst $inst
    incr count
  }
}
puts [format "Region south_end: %d cells up to %.1f um" $count [expr {double($south_top) / $dbu}]]
