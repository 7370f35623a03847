# Top clock trunk and taps

source $::env(FLOW_SCRIPTS)/cts_prepare.tcl

# Apply the router's own settings
# They stay in the design for the later stages.
set ::tree_builder_options {}
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}

# The flow sources this file inside a procedure, and the procedures below share these names.
global block micron trunk_master
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set clock_net [$block findNet clk]

# Return the centre of a box in microns
proc centre_um {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Remove the spine regions
# They have placed the units, and the tree builder's and the repair's new cells join no region, so legalizing would push each of them out of the fenced spine, as far as 60 um from where it was put.
foreach region [$block getRegions] {
  puts "cts: region [$region getName] removed"
  odb::dbRegion_destroy $region
}

# Add one trunk buffer at a place, driven by a net, and return the net it drives
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set left [expr {round(($x - [$::trunk_master getWidth] / 2.0 / $::micron) * $::micron)}]
  set bottom [expr {round($y * $::micron)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $output
}

# Run a chain of buffers from one place to another and return the last net
# The first buffer stands one step from the start and the last at the end.
proc trunk_chain {name input x0 y0 x1 y1 count} {
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# Find the partition clock pins by row
# Row 0 is the south row, and each row holds an even and an odd partition.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gemv_partition"} {
    continue
  }
  regexp {u_part(\d)} [$inst getName] -> index
  set pin [$inst findITerm clk]
  dict lappend partition_pins [expr {$index / 2}] $pin
  lassign [centre_um [$pin getBBox]] pin_x pin_y
  set row_y([expr {$index / 2}]) $pin_y
  if {$index % 2 == 0} {
    set west_edge $pin_x
  } else {
    set east_edge $pin_x
  }
}
set rows [lsort -integer [dict keys $partition_pins]]

# Sort the register sinks of the top into the south, middle and north groups
# The south group lies south of the middle between the first two partition rows, and the north group north of the middle between the last two.
set die [$block getDieArea]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
set south_limit [expr {$row_y(0) + ($row_y(1) - $row_y(0)) / 2}]
set north_limit [expr {$row_y(3) - ($row_y(3) - $row_y(2)) / 2}]
set sinks [dict create south {} middle {} north {}]
set sums [dict create south 0.0 middle 0.0 north 0.0]
set spare_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal]} {
    continue
  }
  lassign [centre_um [$inst getBBox]] x y
  # Spare flops stand all along the spine; they join the nearest tap below
  # and leave the taps' places as the design's registers set them.
  if {[string match "$::env(SPARE_PREFIX)_*" [$inst getName]]} {
    lappend spare_sinks [list $iterm $y]
    continue
  }
  if {$y < $south_limit} {
    set group south
  } elseif {$y > $north_limit} {
    set group north
  } else {
    set group middle
  }
  dict lappend sinks $group $iterm
  dict set sums $group [expr {[dict get $sums $group] + $y}]
}

# Place the north and south taps at the same distance from the middle
# The distance is the mean of the two groups' distances from the die middle.
set north_mean [expr {[dict get $sums north] / [llength [dict get $sinks north]]}]
set south_mean [expr {[dict get $sums south] / [llength [dict get $sinks south]]}]
set reach [expr {(($north_mean - $middle_y) + ($middle_y - $south_mean)) / 2 * $::env(TAP_REACH_SHARE)}]
puts [format "cts: spine at x %.1f, die middle at y %.1f, north and south taps %.1f um from it" \
  $spine_x $middle_y $reach]
foreach spare $spare_sinks {
  lassign $spare iterm y
  set group middle
  if {$y > $middle_y + $reach / 2} {
    set group north
  } elseif {$y < $middle_y - $reach / 2} {
    set group south
  }
  dict lappend sinks $group $iterm
}
puts "cts: [llength $spare_sinks] spare flops on the nearest tap"

# Build the trunk from the clock port towards the middle
# The last trunk net drives two buffers: the split for the top's registers at the die middle, and the root of the row tree midway between the outer partition rows. The partition pins then arrive about 100 ps before the top's registers, and the partitions' own trees of 130 to 175 ps bring their registers close to the top's.
set port_box [[$block findBTerm clk] getBBox]
lassign [centre_um $port_box] port_x port_y
set trunk_start [expr {$port_y + $::env(TRUNK_PORT_GAP)}]
set entry [trunk_buffer clk_entry $spine_x $trunk_start $clock_net]
set root_y [expr {($row_y(0) + $row_y(3)) / 2}]
set trunk_end [expr {$trunk_start + ($root_y - $trunk_start) * ($::env(TRUNK_BUFFERS) - 1) / $::env(TRUNK_BUFFERS)}]
set trunk [trunk_chain clk_trunk $entry $spine_x $trunk_start $spine_x $trunk_end [expr {$::env(TRUNK_BUFFERS) - 1}]]
set split [trunk_buffer clk_split $spine_x $middle_y $trunk]

# Build the matched branches to the north and south taps
set north_tap [trunk_chain clk_north $split $spine_x $middle_y $spine_x [expr {$middle_y + $reach}] $::env(BRANCH_BUFFERS)]
set south_tap [trunk_chain clk_south $split $spine_x $middle_y $spine_x [expr {$middle_y - $reach}] $::env(BRANCH_BUFFERS)]

# Build the tap of the spine stations beside the split
set middle_tap [trunk_buffer clk_middle $spine_x [expr {$middle_y + 1.0}] $split]

# Build the row tree
# The root stands midway between the outer rows, one branch serves the two south rows and one the two north rows, and each row's tap stands on the spine between its two partitions.
set root [trunk_buffer clk_rows $spine_x $root_y $trunk]
set south_pair_y [expr {($row_y(0) + $row_y(1)) / 2}]
set north_pair_y [expr {($row_y(2) + $row_y(3)) / 2}]
set pair(0) [trunk_chain clk_rows_south $root $spine_x $root_y $spine_x $south_pair_y $::env(ROW_BRANCH_BUFFERS)]
set pair(1) $pair(0)
set pair(2) [trunk_chain clk_rows_north $root $spine_x $root_y $spine_x $north_pair_y $::env(ROW_BRANCH_BUFFERS)]
set pair(3) $pair(2)

# Give each row a tap between its two partitions
# The row taps drive the partition pins directly and are left out of the tree builder's nets, which would add a buffer before each pin.
set tap_nets [list [$north_tap getName] [$south_tap getName] [$middle_tap getName]]
foreach row $rows {
  set tap [trunk_buffer clk_row$row $spine_x $row_y($row) $pair($row)]
  foreach pin [dict get $partition_pins $row] {
    $pin disconnect
    $pin connect $tap
  }
}

# Move the register sinks to their taps
# The taps are kept by name for the balance after the tree.
set ::top_taps [list north [$north_tap getName] south [$south_tap getName] middle [$middle_tap getName]]
foreach {group tap} [list north $north_tap south $south_tap middle $middle_tap] {
  foreach iterm [dict get $sinks $group] {
    $iterm disconnect
    $iterm connect $tap
  }
  puts "cts: [llength [dict get $sinks $group]] $group sinks on [$tap getName]"
}

# Legalize the trunk
global_connect
detailed_placement

# Build the trees behind the clock gates first
# The tree builder builds below a clock gate only if its output is listed. Built first, each gated tree's insertion is known when the tap trees are built, which then balance the gates against the registers beside them.
# An SRAM's own clock gate, detached above, drives the SRAM alone and is joined to the tree after it is built.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend gated_nets [$output getName]
    }
  }
}
puts "cts: [llength $gated_nets] trees behind clock gates"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUF_LIST) {*}$::tree_builder_options

# Hand the taps to the tree builder
puts "cts: [llength $tap_nets] tap trees"
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -buf_list $::env(CTS_BUF_LIST) {*}$::tree_builder_options]
