# Spine regions of the top units

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set partition [[ord::get_db] findMaster gemv_partition]
set partition_height [$partition getHeight]
set end_margin [expr {round($::env(END_MARGIN) * $dbu)}]
set channel [expr {round($::env(ROW_CHANNEL_WIDTH) * $dbu)}]

# Bound the spine between the partition columns
set spine_left [expr {[$core xMin] + [$partition getWidth]}]
set spine_right [expr {[$core xMax] - [$partition getWidth]}]
set rows_bottom [expr {[$core yMin] + $end_margin}]
set rows_top [expr {$rows_bottom + 4 * $partition_height + 3 * $channel}]

# Name the region of each unit
# The north units are tagged but get no region. Held in the band, they
# spread along it and their own paths grow long.
foreach {region units} [list south_end $::env(SOUTH_END_UNITS) \
                          middle_south $::env(MIDDLE_SOUTH_UNITS) \
                          middle_north $::env(MIDDLE_NORTH_UNITS) \
                          north_end $::env(NORTH_END_UNITS)] {
  set ::members($region) {}
  foreach unit $units {
    set ::unit_region($unit) $region
  }
}

# Tag the flops, clock gates and SRAMs with the region of their unit
# Only these keep their unit's name after synthesis. Ports, partitions and
# units outside every region get no tag.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] "./"] 0]
  set ::endpoint($inst) 1
  set ::tag($inst) {}
  if {[info exists ::unit_region($unit)]} {
    set ::tag($inst) $::unit_region($unit)
    if {![$master isBlock]} {
      lappend ::members($::tag($inst)) $inst
    }
  }
}

# Collect the region tags of the endpoints that a gate reaches through logic
# direction is INPUT for the fan-in cone and OUTPUT for the fan-out cone.
proc cone_tags {inst direction} {
  if {[info exists ::endpoint($inst)]} {
    return $::tag($inst)
  }
  if {[info exists ::cone($direction,$inst)]} {
    return $::cone($direction,$inst)
  }
  set ::cone($direction,$inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$iterm getIoType] != $direction} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] != $direction} {
        lappend found {*}[cone_tags [$other getInst] $direction]
      }
    }
  }
  set ::cone($direction,$inst) [lsort -unique $found]
  return $::cone($direction,$inst)
}

# Give each gate the region of the flops that it feeds, or else of the flops that feed it
# The placer keeps every other cell out of a region, so logic left outside
# would be pulled away from the flops it joins.
foreach inst [$block getInsts] {
  if {[info exists ::endpoint($inst)]} {
    continue
  }
  set tags [cone_tags $inst OUTPUT]
  if {[llength $tags] != 1} {
    set tags [cone_tags $inst INPUT]
  }
  if {[llength $tags] == 1} {
    lappend ::members($tags) $inst
  }
}

# Create one region
proc fence {name x_min y_min x_max y_max} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  foreach inst $::members($name) {
    $region addInst $inst
  }
  puts "Region $name: [llength $::members($name)] cells"
}

# Keep the DMA side units by their pins
# Without the region the request queue and the fill port drift up the spine
# towards the partitions.
set south_top [expr {$rows_bottom + $partition_height / 2}]
fence south_end $spine_left [$core yMin] $spine_right $south_top

# Hold the bus stations between the middles of rows 1 and 2
# Each station drives the same bus pins in all four rows, so its reach is
# shortest halfway up the rows. Left free, the broadcast station follows the
# sequencer north and the fill station follows the fill port south. The result
# and control stations, whose other ends lie north, take the upper region.
# Both regions leave free the die centre, where the placer starts every free
# cell, and a lane along each column for the buffers of the passing wires. A
# free cell started inside a region can end far from its nets.
set lane [expr {round($::env(SPINE_LANE_WIDTH) * $dbu)}]
set rows_middle [expr {($rows_bottom + $rows_top) / 2}]
set middle_reach [expr {($partition_height + $channel) / 2}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set gap [expr {round($::env(MIDDLE_GAP) * $dbu) / 2}]
fence middle_south [expr {$spine_left + $lane}] [expr {$rows_middle - $middle_reach}] \
  [expr {$spine_right - $lane}] [expr {$die_middle - $gap}]
fence middle_north [expr {$spine_left + $lane}] [expr {$die_middle + $gap}] \
  [expr {$spine_right - $lane}] [expr {$rows_middle + $middle_reach}]
