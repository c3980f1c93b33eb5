# Detailed routing of the hold round
#
# This is the ECO's route (flow/eco_route.tcl) with one difference: the
# clock trunk nets keep the wires that the ECO's route laid. The ECO's route
# clears every net on the trunk rule before each incremental attempt, since
# in run r25 its router left signal wires closer to the kept trunks than the
# technology LEF's spacing table allows. Laying the 544 trunks again moved
# clk_core arrivals at FF by up to 9.1 ps in run r28, after the hold round
# had repaired against the arrivals of the ECO's layout, and the routed hold
# margin fell from 12.0 to 7.4 ps. Here the hold round repairs on the ECO's
# extraction, trunks as laid, and this route leaves them so; the sign-off's
# routing check judges the result as it judges any layout. The script is
# kept apart from the ECO's so that the ECO's stage, whose route does not
# change, is not built again.

set build $::env(BUILD_DIR)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set last $::env(ECO_ROUTE_LAST)
set_thread_count $::env(DETAIL_ROUTE_THREADS)

# The hold round (5_4_hold) names the files
set stage $::env(ECO_STAGE)
read_db $build/${stage}_placed.odb
set block [ord::get_db_block]

# A signature of each net's wire: its number of entries and of shapes
# The nets whose signature differs after routing, or that had no wire
# before it, are the nets that the ECO route laid again. A net relaid to the
# same count of entries and shapes is missed, so the count is a lower bound.
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

# Clear the nets of the instances where an earlier attempt stopped
# An ECO route can stop with DRT-1231 (a pin without access point) on a pin
# that the ECO did not move. In release 1.0's ECO (run r23) the stopping
# pin, groups.entry[201]_reg/D, kept its place, its neighbours and their fill
# within 2 um, and its own net kept its wire; the flop's clock net alone had
# been cleared, because the ECO had sized up its clock gate for slew at TT.
# The router stopped in its first iteration while it relaid that clock net
# beside the data pin's old wire. Each attempt before the last therefore
# clears the wires of every net on the instances named so far and routes
# again incrementally. The last attempt routes every net from its guide, as
# the ECO did for every stop until run r23. Each attempt runs in a session of
# its own, because the router keeps its memory after the error (19.6 GB on
# r08).
#
# With the trunks kept, an attempt can also end with violations that the
# router does not clear: in run r29's first attempt, five Min Width and Rect
# Only markers on the M6 wire of the trunk clknet_5_27_0_clk_core_root stayed
# from the 5th iteration to the 49th. Such an attempt names each net of its
# violations (net:NAME), and the next one clears those nets' wires too, so
# that the router lays them again whole.
set stopped_file $build/${stage}_route_stops.txt
set stopped {}
if {$attempt > 1 && [file exists $stopped_file]} {
  set file [open $stopped_file]
  set stopped [split [string trim [read $file]] "\n"]
  close $file
}
set cleared 0
if {$attempt == $last} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Wires removed from all $cleared routed nets"
} else {
  foreach pin_name $stopped {
    if {[regexp {^net:(.+)$} $pin_name -> net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        puts "Error: no net $net_name, where an earlier attempt left violations"
        exit 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      continue
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      puts "Error: no instance for the stopped pin $pin_name"
      exit 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "Attempt $attempt: wires removed from $cleared nets on the [llength $stopped] instances and nets where earlier attempts stopped"
}

# The clock trunk nets keep their wires
# The router may still lay one again where it finds a violation; the report
# counts those.
set trunk_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    lappend trunk_names [$net getName]
  }
}
if {$attempt < $last} {
  puts "Attempt $attempt: [llength $trunk_names] clock trunk nets on the wide rule keep their wires"
}
set before [wire_signatures $block]

# Route in detail
# Signals stay on M2 to M7, as in the routing stage.
set_routing_layers -signal M2-M7 -clock M5-M7
file delete $build/${stage}_drc.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $build/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]

# Ask for another attempt after DRT-1231
# The make rule starts it on exit status 3. The pin name is kept as the
# router printed it, with its brackets escaped, as odb names it.
if {$failed} {
  if {$attempt < $last && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    set file [open $stopped_file a]
    puts $file $pin
    close $file
    puts "DRT-1231 on $pin, attempt [expr {$attempt + 1}] of $last follows"
    exit 3
  }
  puts "Error: detailed routing failed: $message"
  exit 1
}

# Count the nets that this route laid again
set after [wire_signatures $block]
set relaid 0
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] eq "none" || [dict get $before $name] ne $signature} {
    incr relaid
  }
}

# Count the routing violations, unrouted nets and antenna violations
# The router's report lists one violation per entry, and stays empty when
# there is none.
if {![file exists $build/${stage}_drc.rpt]} {
  puts "Error: the router wrote no violation report"
  exit 1
}
set file [open $build/${stage}_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set violations [expr {max($violations, [drt::detailed_route_num_drvs])}]
set routed [design_is_routed -verbose]
set antenna_nets [check_antennas -report_file $build/${stage}_antennas.rpt]
puts "Routing violations $violations, antenna violations on $antenna_nets nets"

# Ask for another attempt on violations, naming their nets
if {$violations > 0 && $attempt < $last} {
  set file [open $build/${stage}_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:[^\s,]+} [read $file]]]
  close $file
  if {[llength $nets] > 0} {
    set file [open $stopped_file a]
    foreach net $nets {
      puts $file $net
    }
    close $file
    file copy -force $build/${stage}_drc.rpt $build/${stage}_drc_attempt_$attempt.rpt
    puts "Violations on [join $nets {, }]: attempt [expr {$attempt + 1}] of $last follows"
    exit 3
  }
}

set routing [open $build/${stage}_routing.txt w]
puts $routing "Routing"
if {$attempt == $last} {
  puts $routing "  Detailed routing of every net from its guide, in attempt $attempt of $last after DRT-1231 on:"
} elseif {$attempt == 1} {
  puts $routing "  Incremental detailed routing of the changed nets and the nets beside them, in the first attempt"
} else {
  puts $routing "  Incremental detailed routing in attempt $attempt of $last, with the nets of the instances where"
  puts $routing "  the earlier attempts stopped on DRT-1231, and the nets (net:) where they ended with violations,"
  puts $routing "  cleared too:"
}
foreach pin $stopped {
  puts $routing "    $pin"
}
puts $routing "  Nets laid again by this route (no wire before it, or a wire of another count of entries or"
puts $routing "  shapes after it, a lower bound): $relaid of [dict size $after] signal and clock nets"
set trunks_relaid 0
foreach name $trunk_names {
  if {[dict get $before $name] ne [dict get $after $name]} {
    incr trunks_relaid
  }
}
puts $routing "  Clock trunk nets among them: $trunks_relaid of [llength $trunk_names] on the wide rule"
puts $routing "  Routing violations: $violations"
puts $routing "  Unrouted nets: [expr {$routed ? "none" : "some, see hold_route_$attempt.log"}]"
puts $routing "  Nets with antenna violations: $antenna_nets"
close $routing

# Stop on a routing violation or an unrouted net
if {$violations > 0 || !$routed} {
  write_db $build/${stage}_failed.odb
  puts "Error: the ECO route has $violations violations and [expr {$routed ? "no" : "some"}] unrouted nets"
  exit 1
}

write_db $build/${stage}.odb
file copy -force $build/5_route.sdc $build/${stage}.sdc
