# Scan chain table and netlist

# Read the arguments
# openroad passes no arguments to a script, so they come from the environment.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "scan_chains: FAIL, set ODB to a readable database"
  exit 1
}
if {![info exists ::env(OUT)] || ![file isdirectory $::env(OUT)]} {
  puts "scan_chains: FAIL, set OUT to an existing folder"
  exit 1
}
set fault_chain ""
if {[info exists ::env(FAULT_CHAIN)] && $::env(FAULT_CHAIN) ne ""} {
  set fault_chain $::env(FAULT_CHAIN)
  if {![string is integer -strict $fault_chain] || $fault_chain < 0 || $fault_chain > 7} {
    puts "scan_chains: FAIL, FAULT_CHAIN '$fault_chain' is not a chain from 0 to 7"
    exit 1
  }
}
puts "scan_chains: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_chains: FAIL, no design in $::env(ODB)"
  exit 1
}
set domain_of_chain {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_link 6 clk_px 7 clk_ring}

# Find the single driver of a net
proc driver_of {net} {
  set drivers [lmap pin [$net getITerms] {
    if {[$pin isOutputSignal]} {set pin} else continue
  }]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# Find the input port that a net comes from, or an empty string
proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Trace a clock pin back to its clock port
# Buffers, inverters and clock gates (from GCLK to CLK) are passed. Results
# are kept by net, because thousands of flops share each leaf net.
set clock_of_net {}
proc clock_port {net} {
  global clock_of_net
  set path {}
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
      set port [dict get $clock_of_net $name]
      break
    }
    lappend path $name
    set port [input_port $net]
    if {$port ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $path {
    dict set clock_of_net $name $port
  }
  return $port
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "scan_chains: FAIL, the database has no scan flops"
  exit 1
}

# Trace each chain from scan_out back to scan_in
# Every flop inverts, because SDFH has only QN. Buffers and hold buffers
# keep the value and inverters flip it. Anything else on the way is an error.
set errors 0
set on_chain {}
set chain_flops {}
set table {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan_chains: FAIL, scan_out\[$chain\] is missing or unconnected"
    exit 1
  }
  set net [$port getNet]
  set flops {}
  set inverters 0
  set buffers 0
  set steps 0
  while {1} {
    set start [input_port $net]
    if {$start ne ""} {
      break
    }
    if {[incr steps] > 2 * $scan_flops + 10000} {
      puts "scan_chains: FAIL, chain $chain does not reach a port"
      exit 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "scan_chains: FAIL, chain $chain reaches net [$net getName] without a single driver"
      exit 1
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $on_chain [$cell getName]]} {
        puts "scan_chains: FAIL, chain $chain meets [$cell getName] a second time"
        exit 1
      }
      dict set on_chain [$cell getName] $chain
      lappend flops $cell
      incr inverters
      set net [[$cell findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr buffers
      incr inverters
      set net [[$cell findITerm A] getNet]
    } else {
      puts "scan_chains: FAIL, chain $chain passes through $master [$cell getName]"
      exit 1
    }
    if {$net eq "NULL"} {
      puts "scan_chains: FAIL, chain $chain has an unconnected input on [$cell getName]"
      exit 1
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    puts "scan_chains: FAIL, chain $chain starts at $start"
    exit 1
  }
  set flops [lreverse $flops]
  dict set chain_flops $chain $flops

  # Check the chain's clock domain
  set domain [dict get $domain_of_chain $chain]
  foreach flop $flops {
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ne $domain} {
      puts "scan_chains: FAIL, chain $chain flop [$flop getName] is clocked from '$clock', not $domain"
      incr errors
    }
  }

  set length [llength $flops]
  set parity [expr {$inverters % 2}]
  lappend table "chain $chain $domain $length $parity"
  puts [format "scan_chains: chain %d  %-8s  %5d flops  %3d buffers and inverters  %5d inversions  parity %d" \
    $chain $domain $length $buffers $inverters $parity]
}
if {$errors > 0} {
  puts "scan_chains: FAIL, $errors flops on a chain of another domain"
  exit 1
}
if {[dict size $on_chain] != $scan_flops} {
  puts "scan_chains: FAIL, [dict size $on_chain] of $scan_flops scan flops are on a chain"
  exit 1
}
puts "scan_chains: all $scan_flops scan flops are on a chain"

# Write the table
set file [open $::env(OUT)/chains.txt w]
puts $file [join $table "\n"]
close $file

# Cut one chain in the middle for the fault run
# The table above still holds the chain as built, so the simulation of this
# netlist must fail on the cut chain alone.
if {$fault_chain ne ""} {
  set flops [dict get $chain_flops $fault_chain]
  set position [expr {[llength $flops] / 2}]
  set flop [lindex $flops $position]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
  set tie_net [odb::dbNet_create $block scan_fault_net]
  [$tie findITerm L] connect $tie_net
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $tie_net
  puts "scan_chains: fault, chain $fault_chain cut at flop [expr {$position + 1}] of [llength $flops]\
    ([$flop getName]), its scan input tied low"
}

# Leave out the physical-only cells
# Taps, fillers and decaps have no signal pins and no model.
set physical 0
foreach inst [$block getInsts] {
  set signals [lmap term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {set term} else continue
  }]
  if {[llength $signals] == 0} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "scan_chains: $physical physical-only cells left out of the netlist"

# Rename nets that share a name with an instance or another port
# Verilator rejects a module in which an instance and a wire have one name,
# and the netlist writer joins any net named like a port to that port.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
    incr renamed
  }
}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [$bterm getName]_net
    incr renamed
  }
}
puts "scan_chains: $renamed nets renamed to keep them apart from instance and port names"

# Write the netlist
write_verilog $::env(OUT)/netlist.v
puts "scan_chains: netlist in $::env(OUT)/netlist.v"
