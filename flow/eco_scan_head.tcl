# Scan head ECO on the routed layout, after the hold threshold stage
#
# For each pick of scan_head_pick.tcl (5_7_scan_head_picks.txt), the picked
# flop B becomes its chain's head and the old head A its second flop. The
# scan inputs of A, B and B's successor N swap nets: B takes the net from
# scan_in, A takes the net from B's output, and N the net from B's old
# predecessor. The chain keeps its flops and its length, and no other pin
# moves. The new scan paths get hold repair to ECO_HOLD_MARGIN_PS at FF, the
# changed nets lose their wires, and eco_route.tcl routes them. The
# functional netlist is unchanged: only scan inputs move.

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

foreach file [list $build/5_6_hold_vt.odb $build/5_4_hold.sdc $build/5_4_hold.spef $build/5_7_scan_head_picks.txt] {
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
read_db $build/5_6_hold_vt.odb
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
# The threshold swaps changed no wire, so the hold round's extraction holds.
read_sdc $build/5_4_hold.sdc
read_spef -corner slow $build/5_4_hold.spef
read_spef -corner fast $build/5_4_hold.spef
set_false_path -to [get_ports {tx_data[*] tx_valid[*]}]

# Read the picks
set file [open $build/5_7_scan_head_picks.txt]
set picks [split [string trim [read $file]] "\n"]
close $file
set changes [open $build/5_7_scan_head_changes.txt w]
puts $changes "Changes"
if {[llength $picks] == 0} {
  puts "Nothing to move"
  puts $changes "  Every clk_core chain head lies within the pick's limit of the port registers' mean."
  puts $changes "  5_7_scan_head.odb is 5_6_hold_vt.odb unchanged, and nothing was placed or routed."
  close $changes
  set routing [open $build/5_7_scan_head_routing.txt w]
  puts $routing "Routing\n  Nothing was routed."
  close $routing
  write_db $build/5_7_scan_head.odb
  file copy -force $build/5_4_hold.sdc $build/5_7_scan_head.sdc
  exit 0
}

# Hold slack at a scan input at FF, in ps
proc si_hold {inst} {
  set paths [find_timing_paths -path_delay min -scenes fast -to [sta::find_pin "[$inst getName]/SI"]]
  if {[llength $paths] == 0} {
    puts "Error: no hold path to [$inst getName]/SI"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

# Set up estimates for the nets that repair changes
# Nets that repair changes get placement estimates, and all others keep their
# extracted parasitics. The three moved nets keep their extraction, in which
# a newly joined scan input has no node and so no wire delay: hold on the new
# scan paths reads short of the routed figure, and repair adds to it.
# (est::estimate_parasitic_net on a moved net stopped openroad 26Q2 with
# signal 11 in computeAverageCutResistance.)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10
est::set_parasitics_src placement
global_route -start_incremental
remove_fillers

# Move each picked flop to its chain's head
source [file dirname [info script]]/scan_chain.tcl
set chains [core_chains $block]
set moved_nets {}
set endpoints {}
foreach pick $picks {
  lassign $pick chain head_name pick_name
  set flops [dict get $chains $chain]
  set head [lindex $flops 0]
  set pick [$block findInst $pick_name]
  set index [lsearch -exact $flops $pick]
  if {[$head getName] ne $head_name || $index < 1 || $index >= [llength $flops] - 1} {
    puts "Error: chain $chain starts at [$head getName], not $head_name, or $pick_name is not inside it"
    exit 1
  }
  set next [lindex $flops [expr {$index + 1}]]
  set head_net [[$head findITerm SI] getNet]
  set pick_net [[$pick findITerm SI] getNet]
  set next_net [[$next findITerm SI] getNet]
  foreach inst [list $head $pick $next] {
    [$inst findITerm SI] disconnect
  }
  [$pick findITerm SI] connect $head_net
  [$head findITerm SI] connect $next_net
  [$next findITerm SI] connect $pick_net
  lappend moved_nets $head_net $pick_net $next_net
  lappend endpoints $pick $head $next
  puts $changes "  Chain $chain: [$pick getName] is the head, [$head getName] follows it, and"
  puts $changes "    [$next getName] follows [[lindex $flops [expr {$index - 1}]] getName]"
}

# Repair hold on the new scan paths
# Every other endpoint kept ECO_HOLD_MARGIN_PS at FF in the threshold stage,
# so repair works on the moved scan inputs.
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
proc report_endpoints {step} {
  set line "  $step, hold at FF:"
  foreach inst $::endpoints {
    append line [format " %s/SI %.1f ps;" [$inst getName] [si_hold $inst]]
  }
  puts $line
  puts $::changes $line
}
report_endpoints "after the moves"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_endpoints "after hold repair"

# Delay cells where repair left a moved scan input under the margin
# On run r37's first try repair_timing found the one endpoint under the
# margin and added nothing (RSZ-0064), so delay cells go in ahead of the
# scan input one by one, at the flop, until its hold slack at FF reaches the
# margin.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inserted 0
foreach inst $endpoints {
  set count 0
  while {[si_hold $inst] < $hold_margin} {
    if {$count == 8} {
      puts "Error: [$inst getName]/SI under $hold_margin ps of hold after 8 delay cells"
      exit 1
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin "[$inst getName]/SI"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_head_hold_$inserted -net_name scan_head_hold_net_$inserted
    incr count
    incr inserted
  }
}
report_endpoints "after $inserted delay cells"
foreach {delay scene} {min fast min slow max slow} {
  set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  set line [format "  worst %s slack at %s after repair: %.1f ps" [expr {$delay eq "min" ? "hold" : "setup"}] \
    $scene [get_property [lindex $worst 0] slack]]
  puts $line
  puts $changes $line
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
global_route -end_incremental -congestion_report_file $build/5_7_scan_head_congestion.rpt

# Remove the wires of the moved nets and of every net on a new or resized cell
set cleared {}
foreach net $moved_nets {
  lappend cleared $net
}
foreach inst [concat $added $resized] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend cleared $net
    }
  }
}
foreach net [lsort -unique $cleared] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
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
set types [dict create]
foreach inst $added {
  dict incr types [[$inst getMaster] getName]
}
puts $changes "  Cells added: [llength $added]"
foreach type [lsort [dict keys $types]] {
  puts $changes [format "    %-24s %d" $type [dict get $types $type]]
}
puts $changes "  Cells resized: [llength $resized]"
puts $changes "  Cells removed: $removed"
puts $changes "  Nets left without wires for detailed routing: $rerouted"
close $changes

write_db $build/5_7_scan_head_placed.odb
