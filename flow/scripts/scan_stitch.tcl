# Scan chain stitching by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set max_length $::env(SCAN_MAX_LENGTH)

# Find the edge of the scan ports
set die [$block getDieArea]
set port_box [[$block findBTerm "scan_in\[$first_port\]"] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set distances [list left [expr {$port_x - [$die xMin]}] right [expr {[$die xMax] - $port_x}] \
  bottom [expr {$port_y - [$die yMin]}] top [expr {[$die yMax] - $port_y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

# Collect the scan flops by their place along that edge and their distance from it
set scan_masters {}
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan
}
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    left   { lappend flops [list $inst $y [expr {$x - [$die xMin]}]] }
    right  { lappend flops [list $inst $y [expr {[$die xMax] - $x}]] }
    bottom { lappend flops [list $inst $x [expr {$y - [$die yMin]}]] }
    top    { lappend flops [list $inst $x [expr {[$die yMax] - $y}]] }
  }
}

# Share the flops evenly between the chains
# Over-long chains are stitched all the same, so that the placement can be
# studied, and the floorplan check fails them.
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $max_length} {
  utl::warn FLW 940 "$count scan flops need chains of $length, over $max_length."
}

# Remove cells left without loads
proc remove_unloaded {net} {
  set driver_inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] == "INPUT" && [$input getNet] != "NULL" && ![[$input getNet] isSpecial]} {
        lappend driver_inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input_net [lsort -unique $driver_inputs] {
    remove_unloaded $input_net
  }
}

# Cut the flops into bands along the port edge and stitch each as a loop
# A chain runs away from the edge through one half of its band and back
# through the other, so that both of its ends lie near the scan ports.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -index 2 -decreasing [lrange $band $half end]]
  set order [concat $outward $inward]

  set port [expr {$first_port + $chain}]
  set input_port [$block findBTerm "scan_in\[$port\]"]
  set output_port [$block findBTerm "scan_out\[$port\]"]
  if {$input_port == "NULL" || $output_port == "NULL"} {
    utl::error FLW 941 "Ports scan_in\[$port\] and scan_out\[$port\] are needed for chain $chain."
  }
  set previous [$input_port getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $input_port connect $previous
  }

  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] != "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${port}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Move scan_out from its tie onto the last flop
  set tied [$output_port getNet]
  $output_port disconnect
  $output_port connect $previous
  if {$tied != "NULL"} {
    remove_unloaded $tied
  }
  puts "Chain $port: [llength $order] flops"
}
