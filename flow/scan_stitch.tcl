# Scan chain stitching

set block [ord::get_db_block]

# Trace a clock pin back to its clock port
# Clock gates are followed from GCLK to CLK, buffers and inverters from output
# to input. Anything else means the flop has no clock from a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$cell getITerms] {
      if {[$pin isInputSignal]} {set pin} else continue
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the flop that a flop's output reaches through buffers and inverters
proc next_flop {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set cell [$pin getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "D"} {
        lappend found $cell
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Sort flops into domains
set chains_of {clk_core {0 1 2 3 4} clk_link {5} clk_px {6} clk_ring {7}}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $domain]} {
    puts "Error: scan flop [$inst getName] is clocked from '$domain'"
    exit 1
  }
  dict lappend flops $domain $inst
}

# Pair each synchronizer's first stage with its second stage
# A pair is placed in its chain as one unit, first stage then second, so a
# chain never ends on a first stage and a shift never runs a first stage's
# output into anything but its own second stage.
set second_of {}
foreach domain [dict keys $flops] {
  foreach inst [dict get $flops $domain] {
    if {![string match *first_stage_reg [$inst getName]]} {
      continue
    }
    set next [next_flop $inst]
    if {[llength $next] != 1} {
      puts "Error: synchronizer first stage [$inst getName] drives [llength $next] flops"
      exit 1
    }
    dict set second_of $inst [lindex $next 0]
  }
}
set seconds [dict values $second_of]
puts "Scan stitching: [dict size $second_of] synchronizer pairs kept together"

# Order a list of units by location
# The units are split at the median x. The west half is run upwards and the
# east half downwards, each in bands of 5.4 um taken in alternate directions,
# so a chain starts and ends near the south edge where its pins are.
proc unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}
proc unit_y {unit} {
  return [lindex [[lindex $unit 0] getLocation] 1]
}
proc serpentine {units upwards} {
  set band [ord::microns_to_dbu 5.4]
  set keyed {}
  foreach unit $units {
    set row [expr {[unit_y $unit] / $band}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set x [unit_x $unit]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}
proc order_units {units} {
  set by_x [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $units]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] \
                 [serpentine [lrange $by_x $half end] 0]]
}

# Cut each domain into its chains
# The clk_core flops are split by x into five groups of nearly equal length.
set chain_units {}
foreach {domain indices} $chains_of {
  if {![dict exists $flops $domain]} {
    puts "Error: no scan flops in $domain"
    exit 1
  }
  set units {}
  foreach inst [dict get $flops $domain] {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set by_x [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $units]
  set remaining [llength [dict get $flops $domain]]
  set groups [llength $indices]
  set group {}
  set count 0
  foreach unit $by_x {
    lappend group $unit
    incr count [llength $unit]
    if {$groups > 1 && $count >= double($remaining) / $groups} {
      dict set chain_units [lindex $indices 0] [order_units $group]
      set indices [lrange $indices 1 end]
      incr remaining -$count
      incr groups -1
      set group {}
      set count 0
    }
  }
  dict set chain_units [lindex $indices 0] [order_units $group]
}

# Remove a net that drives nothing, with its tie or buffer driver
proc remove_unloaded {net} {
  global block
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
    set cell [[lindex $pins 0] getInst]
    if {[regexp {^(TIE|BUF)} [[$cell getMaster] getName]]} {
      set inputs [lmap pin [$cell getITerms] {
        if {[$pin isInputSignal]} {$pin getNet} else continue
      }]
      puts "  removing [$cell getName] ([[$cell getMaster] getName])"
      odb::dbInst_destroy $cell
      set pins {}
      foreach input $inputs {
        remove_unloaded $input
      }
    }
  }
  if {[llength $pins] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from scan_in to scan_out
# The names of the nets that this frees from their loads are collected in
# unloaded_nets, for removal once the resizer is done with the design.
set unloaded_nets {}
foreach {domain indices} $chains_of {
  foreach index $indices {
    dict set domain_of $index $domain
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach unit [dict get $chain_units $chain] {
    foreach inst $unit {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
  }
  if {[dict exists $second_of $inst]} {
    puts "Error: chain $chain ends on synchronizer first stage [$inst getName]"
    exit 1
  }

  # Drive scan_out from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend unloaded_nets [[$port getNet] getName]
  $port disconnect
  $port connect $previous
  puts [format "  chain %d  %-8s  %5d flops" $chain [dict get $domain_of $chain] $length]
}

# Check that the temporary ties are free
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    if {[llength [$net getITerms]] != 1} {
      puts "Error: scan inputs left on [$net getName]"
      exit 1
    }
    lappend unloaded_nets [$net getName]
  }
}
