# Scan chains of a placed or routed database, traced from the scan ports

# The scan flop that a net reaches through buffers, or a scan output
proc next_in_chain {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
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
  if {[llength $found] != 1} {
    puts "Error: a scan net reaches [llength $found] scan inputs or outputs"
    exit 1
  }
  return [lindex $found 0]
}

# Trace the clk_core chains, chains 0 to 4, into a dictionary of flop lists
proc core_chains {block} {
  set chains {}
  for {set chain 0} {$chain < 5} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [next_in_chain $net]
      if {[string match scan_out* $next]} {
        break
      }
      lappend flops $next
      if {[llength $flops] > 10000} {
        puts "Error: chain $chain does not end"
        exit 1
      }
      set net [[$next findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}
