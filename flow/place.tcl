# Placement

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Elapsed time of each step, for the CI's time budget
set start_seconds [clock seconds]
proc step_time {step} {
  puts "time: $step done at [expr {[clock seconds] - $::start_seconds}] s"
}

# Read the slow corner, the power grid and constraints
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/2_pdn.odb
set test_pins_free 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25

# Split high-fanout nets by location
# Nets with thousands of loads (scan enable, synchronized resets) make every
# incremental timing update of the resizer slow, so after the initial
# placement their loads are gathered into clusters of at most 32, each behind
# a buffer at its centre. Clock nets are left to clock tree synthesis.
proc cluster {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [cluster [lrange $sorted $half end] $size]]
}
proc split_net {net} {
  global block buffer_master split_count
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
  }
  while {[llength $loads] > 64} {
    set buffers {}
    foreach group [cluster $loads 32] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $buffer_master fanout_buffer_$split_count]
      set branch [odb::dbNet_create $block fanout_net_$split_count]
      incr split_count
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach item $group {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $branch
      }
      lappend buffers [list [$buffer findITerm A] $x $y]
    }
    set loads $buffers
  }
}

# Place the cells roughly
# The initial placement alone gives the locations for the split.
global_placement -skip_nesterov_place
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 64} {
    continue
  }
  set clock 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    puts "  splitting [$net getName] ([llength [$net getITerms]] pins)"
    split_net $net
  }
}
puts "High-fanout nets split with $split_count buffers"
step_time "initial placement and net splitting"

# Place globally, timing and routability driven
# CI places without both modes (PLACE_GP_DRIVEN=0): they took 315 of the 418 s
# of CI's placement at 8 threads (commit 39c5256), and CI's floorplan and
# scan check reads the outline, pins, macros, supplies and the chains that
# stitching lays by location, none of which the two modes decide.
if {$::env(PLACE_GP_DRIVEN)} {
  global_placement -skip_initial_place -timing_driven -routability_driven -density 0.60
} else {
  global_placement -skip_initial_place -density 0.60
  puts "Global placement: neither timing nor routability driven (PLACE_GP_DRIVEN=0)"
}
step_time "global placement"

# Stitch the scan chains
source [file dirname [info script]]/scan_stitch.tcl
step_time "scan stitching"

# Buffer the inputs
# Without a buffer, 96 inputs reached flops straight from the pin, and sign-off
# fails an input port that reaches logic unbuffered (link_valid, ring_in and
# ring_in_valid on r08).
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
step_time "repair_design"

# Remove the cells that stitching freed
# The resizer keeps the drivers it saw during timing-driven placement, and
# deleting one of them before repair_design has run crashes it.
foreach name [lsort -unique $unloaded_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
step_time "legalization"

# Apply the SLVT rule
# CI places without it (PLACE_SLVT_RULE=0), because the rule swaps one cell
# at a time with a timing update after each, 754 of the 1,738 s that run
# r26's placement took at 8 threads. CI holds the placed design to its
# floorplan, constraints and supplies, which no threshold swap changes.
estimate_parasitics -placement
if {$::env(PLACE_SLVT_RULE)} {
  source [file dirname [info script]]/slvt_rule.tcl
  apply_slvt_rule
  step_time "SLVT rule"
} else {
  puts "SLVT rule: not applied (PLACE_SLVT_RULE=0)"
}

# Report timing at the slow corner
puts "Timing at SS, placed, ideal clocks"
report_wns -digits 1
report_tns -digits 1
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set wns ""
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0.0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$wns eq ""} {
    puts [format "  %-10s no constrained paths" $name]
  } else {
    puts [format "  %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $name $wns $tns $failing]
  }
}
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Check that every endpoint is constrained
# The tx_clk ports carry the forwarded clocks and have no delay of their own.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && $name ni $clock_sources} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  puts "Error: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  exit 1
}
puts "Unconstrained endpoints: none besides the clock sources"

# Count cells
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Placed cells (taps and macros excluded): $cells"
step_time "timing reports"

write_db $build/3_place.odb
write_def $build/3_place.def

# Draw the placement
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} \
  -display_option {Misc/Instances/Blockages false} \
  $build/3_place.png
