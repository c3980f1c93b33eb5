# Hold round on the ECO's routed layout, after the skew stage
# The skew stage's threshold swaps change no wire, so the ECO's extraction
# times 5_3_skew.odb as laid.

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Check the inputs
foreach file [list $build/5_3_skew.odb $build/5_2_eco.sdc $build/5_2_eco.spef] {
  if {![file exists $file]} {
    puts "Error: $file is missing"
    exit 1
  }
}

# Read the slow and fast corners
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${name}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $build/5_3_skew.odb
set block [ord::get_db_block]

# Rename nets that share an instance's name, as the extraction did
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
  }
}

# Read the constraints and the routed parasitics
# Every net, the clock trunks as the ECO's route laid them again included,
# is timed from its extraction, so that repair sees the clock arrivals that
# the routed layout has. The lane ports are left to the lane check, as in
# the ECO.
read_sdc $build/5_2_eco.sdc
read_spef -corner slow $build/5_2_eco.spef
read_spef -corner fast $build/5_2_eco.spef
set_false_path -to [get_ports {tx_data[*] tx_valid[*]}]

# Count the misses at both corners
# A miss here is a hold slack under the margin, besides the usual setup,
# slew and capacitance misses.
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set slew_margin $::env(ECO_SLEW_MARGIN_PERCENT)
proc count_misses {} {
  set counts {}
  foreach {delay scene limit} [list max slow 0 min fast $::hold_margin min slow $::hold_margin] {
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit]
    lappend counts $wns [llength $failing]
  }
  lappend counts [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  return $counts
}

set steps {}
proc report_step {step} {
  lassign [count_misses] setup setup_failing hold_fast hold_fast_failing hold_slow hold_slow_failing slew cap
  set line [format "  %-22s setup SS %7.1f ps (%d)  hold FF %7.1f ps (%d)  hold SS %7.1f ps (%d)  slew %d  capacitance %d" \
    $step $setup $setup_failing $hold_fast $hold_fast_failing $hold_slow $hold_slow_failing $slew $cap]
  puts $line
  lappend ::steps $line
  return [expr {$setup_failing + $hold_fast_failing + $hold_slow_failing + $slew + $cap}]
}

puts "\nWorst slack, and endpoints under $hold_margin ps of hold or failing setup"
set misses [report_step "ECO and skew swaps"]

# Write the layout unchanged when nothing misses
set changes [open $build/5_4_hold_changes.txt w]
puts $changes "Changes"
if {$misses == 0} {
  puts "Nothing to repair"
  puts $changes "  No hold slack under $hold_margin ps and no setup, slew or capacitance miss at SS or FF"
  puts $changes "  outside the lane ports. 5_4_hold.odb is 5_3_skew.odb unchanged, and nothing was placed or routed."
  close $changes
  set routing [open $build/5_4_hold_routing.txt w]
  puts $routing "Routing\n  Nothing was routed."
  close $routing
  write_db $build/5_4_hold.odb
  file copy -force $build/5_2_eco.sdc $build/5_4_hold.sdc
  exit 0
}

# Set up repair
# Nets that repair changes get placement estimates, and all others keep
# their extracted parasitics.
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10
est::set_parasitics_src placement
global_route -start_incremental
remove_fillers

# Record the cells before any change
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold, then slew if the weak hold buffers broke it
# On r27's ECO layout repair_design stopped with RSZ-0074 (no tree from the
# global routes of a net), so it runs only where a slew or load misses.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_step "hold repair"
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  report_step "slew repair"
}

# Find the added and resized cells
set added {}
set resized {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized $inst
    dict set changed $name 1
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "Cells added [llength $added], resized [llength $resized], removed $removed"

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill every row again
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route the changed nets globally
set_thread_count $::env(ROUTE_THREADS)
global_route -end_incremental -congestion_report_file $build/5_4_hold_congestion.rpt

# Remove the wires of every net on a new or resized cell
foreach inst [concat $added $resized] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "Nets to route in detail: $rerouted"

# Write the changes
puts $changes "  Worst slack, and endpoints under $hold_margin ps of hold or failing setup, in this session, lane"
puts $changes "  ports left out, with extracted parasitics on unchanged nets and placement estimates on changed ones:"
puts $changes [join $steps "\n"]
set types [dict create]
foreach inst $added {
  dict incr types [[$inst getMaster] getName]
}
puts $changes "  Cells added: [llength $added]"
foreach type [lsort [dict keys $types]] {
  puts $changes [format "    %-24s %d" $type [dict get $types $type]]
}
set types [dict create]
foreach inst $resized {
  dict incr types "[dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
puts $changes "  Cells resized: [llength $resized]"
foreach type [lsort [dict keys $types]] {
  puts $changes [format "    %-48s %d" $type [dict get $types $type]]
}
puts $changes "  Cells removed: $removed"
puts $changes "  Nets left without wires for detailed routing: $rerouted"
close $changes

write_db $build/5_4_hold_placed.odb
