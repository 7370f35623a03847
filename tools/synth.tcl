# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $out_dir"

# Read the slow corner, RVT first, then the SRAM macros
# Macros come last because the first library sets the time unit (ps), and fakeram counts in ns.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $view
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Bar the platform's weak cells, and every register that has no scan twin
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
# Registers stay RVT, so that the scan swap and the clock tree see one flavour.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Keep every register as written, so that sign-off can pair it with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Keep the wrappers, so that macros, clock gates and the synchronizer keep their names
set_keep_hierarchy -in_place $::env(SYNTH_KEEP)

# Read the RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $::env(SYNTH_FILES)

# Read the flow constraints
# The budgets count from the mean clock arrival at the registers, so the clock carries no tree estimate here.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and the register record
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv

# Write the reports
report_results > $out_dir/synth_results.txt
report_self_check > $out_dir/synth_self_check.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
report_check_types > $out_dir/synth_electrical.txt

# Count cells by kind and flavour
set count [dict create cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 tie 0 macros 0 blocks 0 lvt 0 slvt 0]
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[string match fakeram* $name]} {
    dict incr count macros
    continue
  }
  if {![string match *_ASAP7_75t_* $name]} {
    dict incr count blocks
    continue
  }
  dict incr count cells
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr count slvt }
    *_ASAP7_75t_L { dict incr count lvt }
  }
  if {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr count inverters
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr count registers
  } elseif {[string match ICG* $name]} {
    dict incr count clock_gates
  } elseif {[string match TIE* $name]} {
    dict incr count tie
  }
}
set cells [dict get $count cells]
set logic [expr {$cells - [dict get $count buffers] - [dict get $count registers] - [dict get $count clock_gates] - [dict get $count tie]}]
set counts [open $out_dir/synth_counts.txt w]
foreach key {cells buffers inverters registers clock_gates tie macros blocks} {
  puts $counts [format "%-12s %8d" $key [dict get $count $key]]
}
puts $counts [format "%-12s %8d" logic $logic]
puts $counts [format "%-12s %8.1f %%" lvt [expr {100.0 * [dict get $count lvt] / max($cells, 1)}]]
puts $counts [format "%-12s %8.1f %%" slvt [expr {100.0 * [dict get $count slvt] / max($cells, 1)}]]
close $counts
puts "synth: [dict get $count registers] registers, $logic logic cells without buffers, $cells cells"

# Write the flow constraints as one file
# The flow copies this file elsewhere, so the files that it sources beside itself are written into it.
proc inline_sdc {path channel} {
  set source [open $path]
  foreach line [split [read -nonewline $source] \n] {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      inline_sdc [file join [file dirname $path] $name] $channel
    } else {
      puts $channel $line
    }
  }
  close $source
}
set sdc [open $out_dir/synth.sdc w]
inline_sdc $::env(SYNTH_SDC) $sdc
close $sdc
puts "synth: done"
