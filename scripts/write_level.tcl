# Netlist and wire estimate of one level

read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]

# Write the netlist
write_verilog $::env(LEVEL_NETLIST)
puts "level: [$block getName] netlist of [file tail $::env(LEVEL_ODB)] in $::env(LEVEL_NETLIST)"

# Estimate the wires of a level that is not routed yet
if {[info exists ::env(LEVEL_ESTIMATE)] && $::env(LEVEL_ESTIMATE) ne ""} {
  foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(LEVEL_ESTIMATE)
  puts "level: [$block getName] wires estimated from the placement in $::env(LEVEL_ESTIMATE)"
}
