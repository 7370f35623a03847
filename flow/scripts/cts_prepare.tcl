# Clock tree preparation

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, while M5 and M6 have 19 and 12.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from the registers that feed them. Each pin is joined to the register tree once that is built.
# Where an SRAM has a clock gate of its own, the gate's clock pin is detached instead, and the gate is joined to the tree in the place of the SRAM's clock buffer.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName] [expr {$gate eq "" ? "" : [$gate getName]}]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins detached"

# Give each output port a buffer of its own
# Scan stitching joins scan_out to the last flop of its chain, whose output may also feed logic, so the port would drive that logic directly.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set buffered [expr {[get_property $driver is_buffer] || [get_property $driver is_inverter]}]
  if {$buffered && [llength [$net getITerms]] == 1} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
    -buffer_name port_buffer -net_name port_net
  puts "cts: [$bterm getName] given a port buffer, away from [$net getName]"
}

# Build the tree with the router's own settings
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) {*}$::tree_builder_options]
}
