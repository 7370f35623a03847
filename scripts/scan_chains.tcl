# Scan chain trace

# Read the level
if {[info exists ::env(CHAIN_ODB)] && $::env(CHAIN_ODB) ne ""} {
  read_db $::env(CHAIN_ODB)
} else {
  foreach lef $::env(CHAIN_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHAIN_VERILOG)
  link_design $::env(CHAIN_TOP)
}
set block [ord::get_db_block]
set level [$block getName]
set max_length $::env(CHAIN_MAX_LENGTH)
set faults 0

# Read the chains of the blocks below
# Each row of a block's table gives its chain's scan_in index, flop count and inversion.
array set block_chain {}
if {[info exists ::env(CHAIN_BLOCK_TABLE)] && $::env(CHAIN_BLOCK_TABLE) ne ""} {
  set table [open $::env(CHAIN_BLOCK_TABLE)]
  while {[gets $table line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      set block_chain([lindex $line 1]) [list [lindex $line 3] [lindex $line 5]]
    }
  }
  close $table
}

# Record a fault of the chains
proc fault {text} {
  global faults
  incr faults
  puts "scan-chains: FAIL $text"
}

# Find where a net leads along a chain
# Buffers and inverters are followed, and the loads that are no part of a chain are left out.
# Each result is {kind object inverted}: a scan flop's SI pin, a block's input pin or a scan output.
proc chain_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm $inverted]
      }
    } elseif {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
      lappend found [list flop $iterm $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_loads $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

# Count the scan ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
puts "scan-chains: $level has [llength $chains] scan inputs"

# Count the flops, which every chain should hold
# Spare flops (named spare_...) stay off the chains and are listed apart, those that an ECO put into use
# (D off its tie net) as functional registers on no chain.
set all_flops 0
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")} {
    incr all_flops
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    } elseif {[string match spare_* [$inst getName]]} {
      lappend spare_flops [$inst getName]
    }
  }
}
set spare_file [open $::env(CHAIN_TABLE).spare w]
set used_flops 0
foreach name [lsort $spare_flops] {
  set data [[[$block findInst $name] findITerm D] getNet]
  if {$data ne "NULL" && [$data getName] ne "" && ![string match spare_*_lo [$data getName]]
      && ![string match spare_*_hi [$data getName]]} {
    puts $spare_file "$name in use, D from [$data getName], on no chain"
    puts "scan-chains: spare flop $name in use as a functional register (D from [$data getName]), on no chain"
    incr used_flops
  } else {
    puts $spare_file $name
  }
}
close $spare_file

# Trace each chain from its input port
# The order file lists each chain's flops and blocks in shift order, each with the polarity that
# reaches its scan input, 1 where the bit is the complement of the one applied at the chain's scan_in.
set table [open $::env(CHAIN_TABLE) w]
set order [open $::env(CHAIN_TABLE).order w]
set chained 0
set longest 0
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  set length 0
  set own 0
  set blocks {}
  set end ""
  set visited {}
  while {$end eq ""} {
    if {$net eq "NULL"} {
      fault "chain $index is open after $length flops"
      set end open
      break
    }
    set loads [chain_loads $net $inverted]
    if {[llength $loads] == 0} {
      fault "chain $index ends after $length flops at net [$net getName], which reaches no flop or port"
      set end open
      break
    }
    if {[llength $loads] > 1} {
      fault "chain $index forks at net [$net getName] into [llength $loads] branches"
      set end fork
      break
    }
    lassign [lindex $loads 0] kind object inverted
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $visited [$inst getName]]} {
          fault "chain $index loops at [$inst getName]"
          set end loop
          break
        }
        dict set visited [$inst getName] 1
        incr length
        incr own
        puts $order "$index flop [$inst getName] $inverted"
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
          set output [$inst findITerm Q]
        } else {
          set inverted [expr {!$inverted}]
        }
        set net [$output getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          fault "chain $index enters [$inst getName] at $pin, which is no scan input"
          set end cross
          break
        }
        if {![info exists block_chain($inner)]} {
          fault "chain $index enters [$inst getName] at $pin, and no table of that block's chains was given"
          set end unknown
          break
        }
        lassign $block_chain($inner) inner_length inner_inverted
        incr length $inner_length
        puts $order "$index block [$inst getName] $inner $inner_length $inverted"
        set inverted [expr {$inverted ^ $inner_inverted}]
        lappend blocks "[$inst getName]:$inner"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  incr chained $own

  # Judge the chain
  set out "scan_out\[$index\]"
  if {$end ne $out && [string match scan_out* $end]} {
    fault "chain $index ends at $end, not at $out"
  }
  if {$length > $max_length} {
    fault "chain $index holds $length flops, over $max_length"
  }
  if {[llength $blocks] > 1 || ([llength $blocks] == 1 && $own > 0)} {
    fault "chain $index crosses a partition boundary: $own flops of $level and blocks [join $blocks {, }]"
  }
  set longest [expr {max($longest, $length)}]
  set where [expr {[llength $blocks] ? [join $blocks ,] : $level}]
  puts $table "chain $index flops $length inverted $inverted through $where ends $end"
  puts [format "scan-chains: chain %2d  %4d flops  %s  in %s, ends at %s" $index $length \
    [expr {$inverted ? "inverting" : "same polarity"}] $where $end]
}
close $table
close $order

# Report the level
puts "scan-chains: $level has $all_flops flops, $scan_flops of them scan flops, $chained on its own chains,\
  [llength $spare_flops] spare flops, $used_flops of them in use"
if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] scan flops of $level are on no chain"
}
set plain [expr {$all_flops - $scan_flops - [llength $spare_flops]}]
if {$plain > 0} {
  fault "$plain flops of $level are neither scan flops nor spare flops"
}
puts "scan-chains: longest chain $longest flops, at most $max_length allowed"

# Write the netlist for simulation, without the cells that carry no logic
if {[info exists ::env(CHAIN_NETLIST)] && $::env(CHAIN_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(CHAIN_NETLIST)
}

if {$faults > 0} {
  puts "scan-chains: FAIL $level chains, $faults faults"
  exit 1
}
puts "scan-chains: PASS $level chains"
