# Detailed routing of the ECO

set build $::env(BUILD_DIR)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set_thread_count $::env(DETAIL_ROUTE_THREADS)

read_db $build/5_2_eco_placed.odb
set block [ord::get_db_block]

# Route every net from its guide in the second attempt
# An ECO route can stop with DRT-1231 (a pin without access point) on a net
# that was not changed. On r08 it did so three times, on other nets each
# time, and once in the third iteration after the nets named before had been
# cleared. The second attempt therefore removes every wire, so that no old
# wire can stop it. It runs in a session of its own, because the router keeps
# its memory after the error (19.6 GB on r08).
if {$attempt == 2} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Wires removed from all $cleared routed nets"
}

# Route in detail
# Signals stay on M2 to M7, as in the routing stage.
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $build/5_2_eco_drc.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $build/5_2_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]

# Ask for the second attempt after DRT-1231
# The make rule starts it on exit status 3.
if {$failed} {
  if {$attempt == 1 && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    puts "DRT-1231 on $pin, every net is routed again in the second attempt"
    exit 3
  }
  puts "Error: detailed routing failed: $message"
  exit 1
}

# Count the routing violations, unrouted nets and antenna violations
# The router's report lists one violation per entry, and stays empty when
# there is none.
if {![file exists $build/5_2_eco_drc.rpt]} {
  puts "Error: the router wrote no violation report"
  exit 1
}
set file [open $build/5_2_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set violations [expr {max($violations, [drt::detailed_route_num_drvs])}]
set routed [design_is_routed -verbose]
set antenna_nets [check_antennas -report_file $build/5_2_eco_antennas.rpt]
puts "Routing violations $violations, antenna violations on $antenna_nets nets"

set routing [open $build/5_2_eco_routing.txt w]
puts $routing "Routing"
if {$attempt == 1} {
  puts $routing "  Detailed routing of the changed nets and the nets beside them, in one attempt"
} else {
  puts $routing "  Detailed routing of every net from its guide, in a second attempt after DRT-1231 (see eco_route_1.log)"
}
puts $routing "  Routing violations: $violations"
puts $routing "  Unrouted nets: [expr {$routed ? "none" : "some, see eco_route_$attempt.log"}]"
puts $routing "  Nets with antenna violations: $antenna_nets"
close $routing

# Stop on a routing violation or an unrouted net
if {$violations > 0 || !$routed} {
  write_db $build/5_2_eco_failed.odb
  puts "Error: the ECO route has $violations violations and [expr {$routed ? "no" : "some"}] unrouted nets"
  exit 1
}

write_db $build/5_2_eco.odb
file copy -force $build/5_route.sdc $build/5_2_eco.sdc
