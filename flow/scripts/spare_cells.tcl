# Spare cell islands
#
# Runs after the power grid. Each island is one row of the cells in
# SPARE_ISLAND_CELLS (pairs of a short name and a master), placed FIXED at the
# free run of sites nearest to its grid point, with every input tied to the
# island's tie-low cell, but the flop's clock on the level's clock net, and
# every output open. SPARE_ZONES lists zones as
# "x0 y0 x1 y1 columns rows" in microns from the core's lower left corner;
# each zone holds a grid of columns x rows islands at the centres of its
# cells. Instances are named <SPARE_PREFIX>_<island>_<cell>, and the
# instances and their tie nets are marked do-not-touch, so that placement,
# repair, the clock tree and the post-route ECO leave them as they are.

# The hook is sourced inside a procedure, so its state lives in a namespace.
namespace eval spare {}
set ::spare::block [ord::get_db_block]
set ::spare::db [ord::get_db]
set ::spare::dbu [$::spare::block getDbUnitsPerMicron]
set ::spare::prefix $::env(SPARE_PREFIX)

# The spare flop is a leaf of the clock tree from the start, with its data
# input tied low, so that using it needs no change to the clock.
set ::spare::clock_net [[$::spare::block findBTerm clk] getNet]

# Masters of one island
set ::spare::island_cells {}
set ::spare::island_width 0
foreach {short master_name} $::env(SPARE_ISLAND_CELLS) {
  set master [$::spare::db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 950 "Spare cell master $master_name is not loaded."
  }
  lappend ::spare::island_cells $short $master
  incr ::spare::island_width [$master getWidth]
}

# Rows and the placed instances that block them (macros, taps, end caps)
set ::spare::rows {}
foreach row [$::spare::block getRows] {
  set box [$row getBBox]
  lappend ::spare::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set ::spare::rows [lsort -integer -index 0 $::spare::rows]
set ::spare::site_width [[lindex [lindex $::spare::rows 0] 4] getWidth]
set ::spare::blocked [dict create]
set ::spare::untouched {}
foreach inst [$::spare::block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $::spare::rows {
    set y [lindex $row 0]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend ::spare::blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Free x of a run of the island's width in a row, nearest to x, or -1
proc ::spare::free_run {row x width} {
  lassign $row y row_low row_high
  set spans {}
  if {[dict exists $::spare::blocked $y]} {
    set spans [dict get $::spare::blocked $y]
  }
  set best -1
  set best_distance 0
  # try the target and the edges of every blocking span as starts
  set starts [list $x $row_low [expr {$row_high - $width}]]
  foreach span $spans {
    lappend starts [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  foreach start $starts {
    set start [expr {$row_low + (($start - $row_low) / $::spare::site_width) * $::spare::site_width}]
    if {$start < $row_low || $start + $width > $row_high} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set distance [expr {abs($start + $width / 2 - $x)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $start
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Place one island as near as the rows allow to the point (x, y), in DBU
proc ::spare::place_island {index x y} {
  set best_row {}
  set best_x -1
  set best_cost 0
  foreach row $::spare::rows {
    set dy [expr {abs([lindex $row 0] - $y)}]
    if {$best_x >= 0 && $dy > $best_cost} {
      continue
    }
    lassign [::spare::free_run $row [expr {$x - $::spare::island_width / 2}] $::spare::island_width] start dx
    if {$start < 0} {
      continue
    }
    set cost [expr {$dx + $dy}]
    if {$best_x < 0 || $cost < $best_cost} {
      set best_row $row
      set best_x $start
      set best_cost $cost
    }
  }
  if {$best_x < 0} {
    utl::error FLW 951 "No free row run for spare island $index."
  }
  lassign $best_row row_y row_low row_high orient
  set name [format "%s_%02d" $::spare::prefix $index]

  # the cells, left to right
  set cell_x $best_x
  set insts {}
  foreach {short master} $::spare::island_cells {
    set inst [odb::dbInst_create $::spare::block $master "${name}_$short"]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    # FIRM is the database's name for a FIXED component
    $inst setPlacementStatus FIRM
    # the clock tree must be free to reconnect the flop's clock pin
    if {$short != "dff"} {
      lappend ::spare::untouched $inst
    }
    lappend insts $short $inst
    incr cell_x [$master getWidth]
  }
  dict lappend ::spare::blocked $row_y [list $best_x $cell_x]

  # tie every input low, and leave every output open
  set low_net [odb::dbNet_create $::spare::block "${name}_lo"]
  set high_net [odb::dbNet_create $::spare::block "${name}_hi"]
  foreach {short inst} $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type == "POWER" || $type == "GROUND"} {
        continue
      }
      if {$short == "dff" && [$mterm getName] == "CLK"} {
        $iterm connect $::spare::clock_net
      } elseif {$short == "tielo" && [$mterm getIoType] == "OUTPUT"} {
        $iterm connect $low_net
      } elseif {$short == "tiehi" && [$mterm getIoType] == "OUTPUT"} {
        $iterm connect $high_net
      } elseif {[$mterm getIoType] == "INPUT"} {
        $iterm connect $low_net
      }
    }
  }
  lappend ::spare::untouched $low_net $high_net
  return [list [expr {double($best_x) / $::spare::dbu}] [expr {double($row_y) / $::spare::dbu}] [expr {double($best_cost) / $::spare::dbu}]]
}

# Islands on each zone's grid
set core [$::spare::block getCoreArea]
set index 0
foreach {x0 y0 x1 y1 columns rows_in_zone} $::env(SPARE_ZONES) {
  for {set j 0} {$j < $rows_in_zone} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + round(($x0 + ($x1 - $x0) * ($i + 0.5) / $columns) * $::spare::dbu)}]
      set y [expr {[$core yMin] + round(($y0 + ($y1 - $y0) * ($j + 0.5) / $rows_in_zone) * $::spare::dbu)}]
      lassign [::spare::place_island $index $x $y] px py moved
      puts [format "Spare island %02d at (%.3f, %.3f) um, %.2f um from its grid point" $index $px $py $moved]
      incr index
    }
  }
}

# Connect the islands' supply pins, then keep every later step off the
# islands and their tie nets
global_connect
foreach object $::spare::untouched {
  $object setDoNotTouch 1
}
puts "Placed $index spare islands of [expr {[llength $::spare::island_cells] / 2}] cells"
