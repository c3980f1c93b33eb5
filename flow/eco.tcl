# Timing ECO on the routed layout

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Check the inputs
foreach file [list $build/5_route.odb $build/5_route.sdc $build/5_2_eco_before.spef $build/5_2_eco_clock_cells.txt] {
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
read_db $build/5_route.odb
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

# Read the constraints and the extracted parasitics of each corner
read_sdc $build/5_route.sdc
read_spef -corner slow $build/5_2_eco_before.spef
read_spef -corner fast $build/5_2_eco_before.spef

# Leave the lane ports to the lane check
# With both corners loaded the lane clocks' latency mixes them: r08's lane
# setup read -80.5 ps here against -17.5 ps one corner at a time. The lane
# ports are unconstrained in this session only, so that repair never acts on
# those figures, and 5_2_eco.sdc is a copy of 5_route.sdc.
set_false_path -to [get_ports {tx_data[*] tx_valid[*]}]

# Count the misses at both corners
# A path list from find_timing_paths lasts only until the next call, so the
# worst slack is read first.
proc count_misses {} {
  set counts {}
  foreach {delay scene} {max slow min fast min slow} {
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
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

puts "\nWorst slack and failing endpoints or pins"
set misses [report_step "routed layout"]

# Find the clock drivers to size up
# The clock slew limit holds at TT, which this session does not read, so
# eco_clock_slew.tcl chose the sizes in a session of its own.
set db [ord::get_db]
set file [open $build/5_2_eco_clock_cells.txt]
set clock_lines [split [string trim [read $file]] "\n"]
close $file
set clock_sizes {}
foreach line $clock_lines {
  lassign [split $line " "] name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    puts "Error: clock driver $name is not a $before in 5_route.odb"
    exit 1
  }
  if {$after ne $before} {
    lappend clock_sizes $inst [$db findMaster $after]
  }
}

# Find the output ports driven by logic rather than a buffer
# The scan chains are stitched again after the tree, and a chain's last flop
# then drives its scan_out port on the net that also feeds its logic.
set open_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend open_ports $bterm
    }
  }
}
puts "Clock drivers to size up for slew at TT: [expr {[llength $clock_sizes] / 2}]"
puts "Output ports without a buffer: [lmap bterm $open_ports {$bterm getName}]"
incr misses [expr {[llength $clock_sizes] / 2 + [llength $open_ports]}]

# Write the layout unchanged when nothing misses
set changes [open $build/5_2_eco_changes.txt w]
puts $changes "Changes"
if {$misses == 0} {
  puts "Nothing to repair"
  puts $changes "  No setup, hold, slew or capacitance miss at SS or FF outside the lane ports, no clock slew"
  puts $changes "  over the target at TT and no output port without a buffer. 5_2_eco.odb"
  puts $changes "  is 5_route.odb unchanged, and nothing was placed or routed."
  close $changes
  set cells [open $build/5_2_eco_cells.txt w]
  puts $cells "No cell was added, resized or removed."
  close $cells
  set routing [open $build/5_2_eco_routing.txt w]
  puts $routing "Routing\n  Nothing was routed."
  close $routing
  write_db $build/5_2_eco.odb
  file copy -force $build/5_route.sdc $build/5_2_eco.sdc
  exit 0
}

# Set up repair
# Nets that repair changes get placement estimates, and all others keep the
# extracted parasitics. Estimates from global routing are not possible here,
# because the guides of the routed database do not form trees (RSZ-0074).
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10
est::set_parasitics_src placement

# Follow every change in global routing
global_route -start_incremental

# Take out the fill
# It is placed again after legalization, so that new cells find room.
remove_fillers

# Record the cells before any change
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Size up the clock drivers
foreach {inst master} $clock_sizes {
  $inst swapMaster $master
}

# Buffer the open output ports beside their pins
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm $open_ports {
  set net [$bterm getNet]
  set index [regsub -all {[^0-9A-Za-z]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer output_buffer_$index]
  set port_net [odb::dbNet_create $block output_net_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {[llength $clock_sizes] + [llength $open_ports] > 0} {
  report_step "clock and port changes"
}

# Repair slew and capacitance, setup at SS, then hold
# Only buffers are added and cells resized: no buffer is removed, no gate is
# cloned and no pin is swapped. Slew and capacitance are repaired to a margin
# under their limits, because placement estimates read slew low: on r08 a
# tenth of the nets read over 22% below their extraction. The hold buffers
# are weak drivers, so slew is repaired again after them.
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set slew_margin $::env(ECO_SLEW_MARGIN_PERCENT)
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
report_step "slew repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_step "setup repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_step "hold repair"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
report_step "second slew repair"

# Find the added, resized and removed cells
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
set removed {}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name $master"
  }
}
puts "Cells added [llength $added], resized [llength $resized], removed [llength $removed]"

# Legalize the new and resized cells only
# Every other placed cell is locked for legalization and released after it.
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
global_route -end_incremental -congestion_report_file $build/5_2_eco_congestion.rpt

# Remove the wires of every net on a new or resized cell
# Incremental global routing has removed most of them already.
foreach inst [concat $added $resized] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Count the nets left for detailed routing
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "Nets to route in detail: $rerouted"

# Write the changes
puts $changes "  Worst slack and failing endpoints or pins in this session, lane ports left out, with extracted"
puts $changes "  parasitics on unchanged nets and placement estimates on changed ones:"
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
puts $changes "  Cells removed: [llength $removed]"
puts $changes "  Nets left without wires for detailed routing: $rerouted"
close $changes

# Write the cells that changed
set cells [open $build/5_2_eco_cells.txt w]
puts $cells "Added cells (cell, type, input net, output net)"
proc pin_net {pin} {
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return "-"
  }
  return [[$pin getNet] getName]
}
foreach inst $added {
  puts $cells [format "  %-24s %-24s %s %s" [$inst getName] [[$inst getMaster] getName] \
    [pin_net [$inst getFirstInput]] [pin_net [$inst getFirstOutput]]]
}
puts $cells "\nResized cells (cell, type before, type after, output net)"
foreach inst $resized {
  puts $cells [format "  %-24s %-24s %-24s %s" [$inst getName] [dict get $masters [$inst getName]] \
    [[$inst getMaster] getName] [pin_net [$inst getFirstOutput]]]
}
if {[llength $removed] > 0} {
  puts $cells "\nRemoved cells (cell, type)"
  foreach item $removed {
    puts $cells "  $item"
  }
}
close $cells

# Write the repaired layout for detailed routing
write_db $build/5_2_eco_placed.odb
