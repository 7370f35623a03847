# Power breakdown session

proc say {message} {
  puts "power-breakdown: $message"
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc read_libraries {} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
}

# Internal, switching and leakage power of an instance, in watts
proc power_of {inst} {
  lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2
}

proc pins_of {inst direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && ![$port is_pwr_gnd] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc design_job {} {
  read_libraries
  read_db $::env(POWER_ODB)

  # Read the parasitics with the SPEF's own divider
  # The database's names hold '/' as a character, so the divider is set back once the SPEF is read.
  set handle [open $::env(POWER_SPEF) r]
  set divider /
  for {set line 0} {$line < 50 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /

  # Apply the mode's port loads and the workload's activity
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  uplevel #0 [list source $::env(POWER_PORTS)]
  namespace eval ::so {}
  uplevel #0 [list source $::env(POWER_ACTIVITY)]
  set leaves [sta::network_leaf_instances]
  say "[[ord::get_db_block] getName] read, [llength $leaves] leaf instances"

  # Find the macros and registers
  set class [dict create]
  foreach inst $leaves {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      dict set class [plain $inst] macro
    }
  }
  foreach inst [all_registers -cells] {
    if {![dict exists $class [plain $inst]]} {
      dict set class [plain $inst] register
    }
  }

  # Record the power of every instance as sign-off computed it
  set base [dict create]
  foreach inst $leaves {
    dict set base [plain $inst] [power_of $inst]
  }

  # Hold every pin of the registers and macros but the clock pins still, keeping its duty
  # Every duty is read before the first is set, because each setting makes the next reading propagate
  # the activity of the whole design again.
  set pins [open $::env(POWER_PINS).new w]
  set held {}
  set still {}
  foreach inst $leaves {
    set name [plain $inst]
    if {![dict exists $class $name]} {
      continue
    }
    lappend held $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
      set port [$pin liberty_port]
      if {$port eq "NULL" || [$port is_pwr_gnd]} {
        continue
      }
      set direction [get_property $pin direction]
      set clock [get_property $port is_clock]
      puts $pins [join [list pin $name [get_property $port name] $direction $clock] \t]
      if {!$clock && [$pin net] ne "NULL"} {
        lappend still $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
  }
  set clock_part [dict create]
  foreach inst $held {
    dict set clock_part [plain $inst] [lindex [power_of $inst] 0]
  }

  # Write the connections, driver first, for the attribution of unnamed cells
  foreach inst $leaves {
    foreach driver [pins_of $inst output] {
      set net [$driver net]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
        if {[get_property $load direction] eq "input"} {
          lappend loads [plain [$load instance]]
        }
      }
      puts $pins [join [list net [plain $inst] {*}$loads] \t]
    }
  }

  # Find the clock network under the mode's clocks on the built tree
  uplevel #0 [list source $::env(POWER_MODE)]
  set_propagated_clock [all_clocks]
  set network [dict create]
  foreach inst $leaves {
    foreach pin [pins_of $inst output] {
      if {[llength [get_property $pin clocks]]} {
        dict set network [plain $inst] 1
        break
      }
    }
  }

  # Follow each clock gate's output through the tree to the registers and macros it clocks
  set gates 0
  foreach inst $leaves {
    if {![string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    incr gates
    set gate [plain $inst]
    set front [pins_of $inst output]
    set seen [dict create]
    while {[llength $front]} {
      set next {}
      foreach driver $front {
        if {[$driver net] eq "NULL"} {
          continue
        }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
          if {[get_property $load direction] ne "input"} {
            continue
          }
          set load_inst [$load instance]
          set load_name [plain $load_inst]
          if {[dict exists $seen $load_name]} {
            continue
          }
          dict set seen $load_name 1
          if {[dict exists $class $load_name]} {
            puts $pins [join [list gated $gate $load_name] \t]
          } elseif {[dict exists $network $load_name]} {
            lappend next {*}[pins_of $load_inst output]
          }
        }
      }
      set front $next
    }
  }

  # Record the slew and load at each macro's clock pin, for the clock gate estimate
  foreach inst $held {
    set name [plain $inst]
    if {[dict get $class $name] ne "macro"} {
      continue
    }
    foreach pin [pins_of $inst input] {
      set port [$pin liberty_port]
      if {[get_property $port is_clock]} {
        puts $pins [join [list slew $name [get_property $port name] [get_property $pin slew_max] \
          [get_property $port capacitance]] \t]
      }
    }
  }
  close $pins

  set table [open $::env(POWER_TABLE).new w]
  puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
  foreach inst $leaves {
    set name [plain $inst]
    set kind [expr {[dict exists $class $name] ? [dict get $class $name] : "other"}]
    set clock [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : ""}]
    puts $table [join [list $name [get_property $inst ref_name] $kind {*}[dict get $base $name] $clock] \t]
  }
  close $table
  file rename -force $::env(POWER_TABLE).new $::env(POWER_TABLE)
  file rename -force $::env(POWER_PINS).new $::env(POWER_PINS)
  set counts [dict create]
  dict for {name kind} $class {
    dict incr counts $kind
  }
  say "PASS [dict size $base] instances, [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }],\
    $gates clock gates"
}

# Power of one clock gate cell for each case: {name clock_activity clock_duty enable_activity enable_duty slew_ns load_pf}
proc gate_job {} {
  read_libraries
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }

  # Write a netlist of one gate for each case
  set cell $::env(POWER_GATE_CELL)
  set netlist [open $::env(POWER_GATE_NETLIST) w]
  set ports {}
  set body {}
  set index 0
  foreach case $::env(POWER_GATE_CASES) {
    lappend ports "input clk$index" "input ena$index" "input se$index" "output gclk$index"
    lappend body "  $cell g$index (.CLK(clk$index), .ENA(ena$index), .SE(se$index), .GCLK(gclk$index));"
    incr index
  }
  puts $netlist "module gate_cost ([join $ports {, }]);"
  puts $netlist [join $body \n]
  puts $netlist "endmodule"
  close $netlist
  read_verilog $::env(POWER_GATE_NETLIST)
  link_design gate_cost
  set_cmd_units -time ns -capacitance pF -resistance kOhm

  # Drive each gate as its macro's clock pin sees it
  set index 0
  foreach case $::env(POWER_GATE_CASES) {
    lassign $case name clock_activity clock_duty enable_activity enable_duty slew load
    set_input_transition $slew [get_ports [list clk$index ena$index se$index]]
    set_load -pin_load $load [get_ports gclk$index]
    sta::set_power_input_port_activity [get_ports clk$index] $clock_activity $clock_duty
    sta::set_power_input_port_activity [get_ports ena$index] $enable_activity $enable_duty
    sta::set_power_input_port_activity [get_ports se$index] 0 0
    # The timer would pulse the gated clock on every edge, so it is set to pulse in the enabled cycles alone.
    sta::set_power_pin_activity [get_pins g$index/GCLK] [expr {$clock_activity * $enable_duty}] \
      [expr {$clock_duty * $enable_duty}]
    incr index
  }

  set index 0
  foreach case $::env(POWER_GATE_CASES) {
    say "gate [lindex $case 0] [join [power_of [get_cells g$index]] { }]"
    incr index
  }
  say "PASS [llength $::env(POWER_GATE_CASES)] gates of $cell"
}

if {[catch {
  switch $::env(POWER_JOB) {
    design { design_job }
    gate { gate_job }
    default { error "unknown job $::env(POWER_JOB)" }
  }
} message]} {
  say "FAIL $message"
  puts $::errorInfo
  exit 1
}
