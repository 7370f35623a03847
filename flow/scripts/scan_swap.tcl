# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Map each plain flop to its scan twin
array set scan_master {}
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  set master [$db findMaster $scan]
  if {$master == "NULL"} {
    utl::error FLW 930 "Scan cell $scan is not loaded."
  }
  set scan_master($plain) $master
}

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  utl::error FLW 931 "The design has no scan_en port."
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap the flops and tie their enables
# The scan cell has two more pins, so each flop is rebuilt under its own name
# with its connections. SI stays open until the chains are stitched after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_master($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master($master_name) $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "Swapped $swapped flops to scan flops"
