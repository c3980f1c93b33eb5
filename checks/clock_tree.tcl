# Clock tree skew and insertion delay

# Read the limits
set check clock_tree
source [file dirname [info script]]/load_timing.tcl
set skew_limit [limit SKEW_LIMIT_PS 80.0]
set insertion_limit [limit INSERTION_LIMIT_PS 350.0]
puts "clock_tree: skew limit $skew_limit ps, insertion limit $insertion_limit ps"

load_timing SS

# Find the sinks
# Sinks are the clock pins of flops and macros. Clock gates are not sinks.
# all_registers already returns a macro clock pin that has both setup checks
# and a clock-to-output arc (a balance FIFO's rclk, a line buffer's clk), so a
# macro pin is added only when it is not listed yet.
set sinks [all_registers -edge_triggered -clock_pins]
foreach pin $sinks {
  set listed([get_full_name $pin]) 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    if {![info exists listed([get_full_name $pin])]} {
      lappend sinks $pin
      set listed([get_full_name $pin]) 1
    }
  }
}
puts "clock_tree: [llength $sinks] sinks"

# Find the clock gate above a net
# Buffers and inverters are passed through. The result is the nearest clock
# gate instance, or empty for a branch without one.
proc gate_above {net} {
  global gate_of
  set name [$net getName]
  if {[info exists gate_of($name)]} {
    return $gate_of($name)
  }
  set gate_of($name) ""
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$term getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate_of($name) [string map {\\ ""} [$inst getName]]
    } elseif {[llength $inputs] == 1} {
      set gate_of($name) [gate_above [[lindex $inputs 0] getNet]]
    }
  }
  return $gate_of($name)
}

# Measure each sink
set unclocked 0
set leaf_fanout 0
foreach pin $sinks {
  set measured [clock_latency $pin rise]
  if {$measured eq ""} {
    incr unclocked
    continue
  }
  lassign $measured clock latency
  lappend latencies($clock) $latency
  if {![info exists earliest($clock)] || $latency < [lindex $earliest($clock) 0]} {
    set earliest($clock) [list $latency [get_full_name $pin]]
  }
  if {![info exists latest($clock)] || $latency > [lindex $latest($clock) 0]} {
    set latest($clock) [list $latency [get_full_name $pin]]
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf_fanout [expr {max($leaf_fanout, [llength [$net getITerms]] - 1)}]
  set gate [gate_above $net]
  if {$gate ne ""} {
    lappend branch($gate) $latency
    set branch_clock($gate) $clock
  }
}

# Check that a tree was built
# Before clock tree synthesis one net reaches thousands of sinks, and after it
# no leaf net reaches more than a few dozen.
set built_fanout 100
puts "clock_tree: largest fanout of a net into the sinks is $leaf_fanout"
if {$leaf_fanout > $built_fanout} {
  puts "clock_tree: FAIL, a net drives $leaf_fanout clock pins, so the clock tree is not built"
  exit 1
}
if {$unclocked > 0} {
  puts "clock_tree: FAIL, $unclocked sinks have no propagated clock"
  exit 1
}
if {![info exists latencies(clk_core)] || ![info exists latencies(clk_px)]} {
  puts "clock_tree: FAIL, clk_core or clk_px reaches no sink"
  exit 1
}

# Report each domain
puts "clock_tree: skew is the largest minus the smallest clock arrival at the sinks (flop and macro"
puts "clock_tree: clock pins) of a domain or of one clock gate, all late arrivals at SS with the 5% derate"
set failed 0
puts [format "  %-10s %7s %10s %10s %10s %10s" domain sinks "min ps" "max ps" "skew ps" result]
foreach clock [lsort [array names latencies]] {
  set low [tcl::mathfunc::min {*}$latencies($clock)]
  set high [tcl::mathfunc::max {*}$latencies($clock)]
  set skew [expr {$high - $low}]
  set result pass
  if {$skew > $skew_limit} {
    set result "FAIL skew"
  }
  if {$clock in {clk_core clk_px} && $high > $insertion_limit} {
    set result [expr {$result eq "pass" ? "FAIL insertion" : "$result, insertion"}]
  }
  if {$result ne "pass"} {
    incr failed
  }
  puts [format "  %-10s %7d %10.1f %10.1f %10.1f %s" $clock [llength $latencies($clock)] $low $high $skew $result]
  puts "             earliest [lindex $earliest($clock) 1], latest [lindex $latest($clock) 1]"
}
puts "clock_tree: insertion delay is the largest arrival (max ps), which includes the SDC's driving cell"
puts "clock_tree: at the clock pin, and is limited on clk_core and clk_px"

# Report each gated branch, worst first
set rows {}
foreach gate [array names branch] {
  set low [tcl::mathfunc::min {*}$branch($gate)]
  set high [tcl::mathfunc::max {*}$branch($gate)]
  lappend rows [list $gate $branch_clock($gate) [llength $branch($gate)] $low $high [expr {$high - $low}]]
}
puts "clock_tree: [llength $rows] gated branches"
puts [format "  %-10s %7s %10s %10s %10s  %s" domain sinks "min ps" "max ps" "skew ps" "clock gate"]
set branch_failed 0
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row gate clock count low high skew
  set mark ""
  if {$skew > $skew_limit} {
    set mark "  FAIL"
    incr branch_failed
  }
  puts [format "  %-10s %7d %10.1f %10.1f %10.1f  %s%s" $clock $count $low $high $skew $gate $mark]
}

if {$failed > 0 || $branch_failed > 0} {
  puts "clock_tree: FAIL, $failed domains and $branch_failed gated branches over their limits"
  exit 1
}
puts "clock_tree: PASS"
