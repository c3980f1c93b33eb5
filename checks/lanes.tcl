# Lane window margins and forwarded clock spread

# Read the limits and the corner
set check lanes
source [file dirname [info script]]/load_timing.tcl
set pin_spread_limit [limit PIN_SPREAD_LIMIT_PS 100.0]
set leaf_spread_limit [limit LEAF_SPREAD_LIMIT_PS 50.0]
set margin_limit [limit MARGIN_LIMIT_PS 0.0 minimum]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  puts "lanes: FAIL, set CORNER to SS or FF"
  exit 1
}
set corner $::env(CORNER)

load_timing $corner

# Worst margin into a set of lane pins
# Returns the slack in ps and the pin, after checking that every pin has a
# path from clk_px to its own lane clock.
proc worst_margin {ports lane delay} {
  set worst {}
  foreach port $ports {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    set name [get_full_name $port]
    if {[llength $ends] != 1} {
      puts "lanes: FAIL, no $delay path to $name"
      exit 1
    }
    set end [lindex $ends 0]
    set launch [sta::get_name [get_property $end startpoint_clock]]
    set capture [sta::get_name [get_property $end endpoint_clock]]
    if {$launch ne "clk_px" || $capture ne "tx_clk$lane"} {
      puts "lanes: FAIL, $name is timed from $launch to $capture"
      exit 1
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      puts "lanes: FAIL, no slack for $name ($slack)"
      exit 1
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  return $worst
}

# Find the forwarding inverter of a lane
# Walk back from the pin through the timing graph, past any port buffer, to
# the input of the first inverter.
proc forward_inverter {port} {
  set pin [sta::get_port_pin $port]
  for {set step 0} {$step < 16} {incr step} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set from ""
    while {[$edges has_next]} {
      set from [[$edges next] from_pin]
    }
    $edges finish
    if {$from eq ""} {
      return ""
    }
    set pin $from
    if {[get_property $pin direction] eq "input" && [string match INV* [get_property [$pin instance] ref_name]]} {
      return $pin
    }
  }
  return ""
}

# Measure each lane
set rows {}
set failed 0
foreach lane {0 1 2 3} {
  set ports [get_ports "tx_valid\[$lane\]"]
  for {set bit [expr {30 * $lane}]} {$bit < 30 * $lane + 30} {incr bit} {
    lappend ports [get_ports "tx_data\[$bit\]"]
  }
  lassign [worst_margin $ports $lane max] setup setup_pin
  lassign [worst_margin $ports $lane min] hold hold_pin

  # Measure the forwarded clock at the pin and at its leaf
  # The tx_clk rise comes from the falling clk_px edge, so the leaf, the
  # inverter's input, is measured on its falling edge.
  set clock_port [get_ports "tx_clk\[$lane\]"]
  set at_pin [clock_latency [sta::get_port_pin $clock_port] rise]
  set inverter [forward_inverter $clock_port]
  set at_leaf [expr {$inverter eq "" ? "" : [clock_latency $inverter fall]}]
  if {$at_pin eq "" || $at_leaf eq ""} {
    puts "lanes: FAIL, no propagated clock at tx_clk\[$lane\] or its inverter"
    exit 1
  }
  set pin_latency [lindex $at_pin 1]
  set leaf_latency [lindex $at_leaf 1]
  lappend pin_latencies $pin_latency
  lappend leaf_latencies $leaf_latency

  set result pass
  if {$setup < $margin_limit || $hold < $margin_limit} {
    set result FAIL
    incr failed
  }
  lappend rows [format "%4d %10.1f %10.1f %12.1f %12.1f  %-5s %s, %s" $lane $setup $hold \
    $pin_latency $leaf_latency $result $setup_pin $hold_pin]
  puts "lanes: lane $lane measured"
}
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_latencies] - [tcl::mathfunc::min {*}$pin_latencies]}]
set leaf_spread [expr {[tcl::mathfunc::max {*}$leaf_latencies] - [tcl::mathfunc::min {*}$leaf_latencies]}]

# Write the report
set lines [list \
  "Lane margins of vdcm_decoder at $corner" \
  "" \
  "Database: $::env(ODB)" \
  "Parasitics: $parasitics" \
  "Margins are the setup and hold slack of tx_data and tx_valid of a lane against" \
  "that lane's tx_clk, for a window of 700 ps each side of the rising tx_clk at" \
  "the pins, with 55 ps of setup and 8 ps of hold uncertainty and 5% derates." \
  [format "A lane passes when both margins are at least %g ps." $margin_limit] \
  "Latencies are the late arrival of the tx_clk rise, from the falling clk_px" \
  "edge, at the tx_clk pin and at the input of the lane's forwarding inverter." \
  "" \
  [format "%4s %10s %10s %12s %12s  %-5s %s" lane "setup ps" "hold ps" "pin latency" "leaf latency" result "worst pins"]]
lappend lines {*}$rows
lappend lines "" [format "tx_clk spread at the pins: %.1f ps (limit %g)" $pin_spread $pin_spread_limit]
lappend lines [format "tx_clk spread at the leaves: %.1f ps (limit %g)" $leaf_spread $leaf_spread_limit]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "lane_margins_$corner.rpt"}]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "lanes: report written to $report"

if {$pin_spread > $pin_spread_limit} {
  puts [format "lanes: FAIL, tx_clk spread of %.1f ps at the pins" $pin_spread]
  incr failed
}
if {$leaf_spread > $leaf_spread_limit} {
  puts [format "lanes: FAIL, tx_clk spread of %.1f ps at the leaves" $leaf_spread]
  incr failed
}
if {$failed > 0} {
  puts "lanes: FAIL at $corner"
  exit 1
}
puts "lanes: PASS at $corner"
