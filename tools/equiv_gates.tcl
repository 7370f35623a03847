# Generic gates of the RTL

set_thread_count $::env(EQUIV_THREADS)

# Read the mapper's minimum cells and the clock gate
foreach lib $::env(EQUIV_GATE_LIBS) {
  read_liberty $lib
}

# Keep every register under its RTL name
set_register_policy keep
set_keep_registers

# Read the RTL with the access models of the macros
set boxes {}
foreach box $::env(EQUIV_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(EQUIV_TOP) {*}$boxes {*}$::env(EQUIV_SOURCES)

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "equiv: [llength $gates] clock gates in $::env(EQUIV_TOP)"
set_dont_touch $gates

# Stop at the first stage of generic gates
# Later stages map and optimise across registers, which the proof need not follow.
synthesize -stop_after blast -dump blast=$::env(EQUIV_GATES)
