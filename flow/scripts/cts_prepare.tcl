# Clock tree preparation

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, while M5 and M6 have 19 and 12.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from the registers that feed them. Each pin is joined to the register tree once that is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins detached"
