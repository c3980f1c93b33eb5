# Clock tree synthesis

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow and fast corners
# The macros have a typical view only, which serves both corners. The kit's
# fast RVT view has a few arcs of half adders and XOR cells that its slow view
# lacks, and the warnings about them are suppressed.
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
read_db $build/3_place.odb

# Leave scan enable and test mode free
# The constraints are read twice in this session and case analysis, once set,
# would stay, so the pins are free from the first reading on.
set ::test_pins_free 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

set block [ord::get_db_block]
set db [ord::get_db]

# Place the clk_core root buffer at the west pin
# The buffer is not among the tree builder's cells, which would otherwise take
# its output net for a tree already built and skip it.
set port_net [[$block findBTerm clk_core] getNet]
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clk_core_root]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach pin [$port_net getITerms] {
  $pin disconnect
  $pin connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[$block findBTerm clk_core] getBBox]
$root setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 3.0]}] [$pin_box yMin]
$root setPlacementStatus PLACED
puts [format "clk_core root buffer at %.2f %.2f um" {*}[lmap value [$root getLocation] {ord::dbu_to_microns $value}]]

# Take the macro clock pins off the tree
# The tree builder would give the macros a tree of their own with an earlier
# arrival than the registers, so they are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk rclk wclk}} {
      if {[$pin getNet] ne "NULL"} {
        lappend macro_clocks $pin [$pin getNet]
        $pin disconnect
      }
    }
  }
}
puts "Macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# Size the clock gates by their fanout
# Synthesis maps every gate to ICGx1, which is slow on the subtree below it and
# opens skew between gated and free branches.
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
    continue
  }
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 32} {
    set size 4
  } elseif {$sinks > 8} {
    set size 2
  } else {
    continue
  }
  $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_L]
  incr resized
}
puts "Clock gates upsized: $resized"
detailed_placement

# Build the trees
# Balancing levels keeps the gated subtrees at the depth of the free ones.
# The clock nets get no wider spacing rule, because global routing at this
# density drops it net by net to relieve congestion and takes many extra
# passes doing so.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# Hang the macro clock pins on the register tree
# Each macro gets a leaf buffer of its own beside the nearest register leaf
# buffer, driven from the same net, so that it is clocked with the registers
# around it and its pin load stays off their leaf.
proc leaf_buffers {net} {
  set leaves {}
  set flops 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[[$pin getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      incr flops
    } elseif {[string match BUF* $master]} {
      set output [[[$pin getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_buffers $output]
      }
    }
  }
  if {$flops > 0} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend leaves [$pin getInst]
      }
    }
  }
  return $leaves
}
set macro_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
set macro_pins [dict create]
foreach {pin net} $macro_clocks {
  dict lappend macro_pins [[$pin getInst] getName] [list $pin $net]
}
dict for {macro pins} $macro_pins {
  lassign [lindex $pins 0] pin net
  lassign [$pin getAvgXY] -> pin_x pin_y
  set best ""
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no register leaf found for $macro"
    exit 1
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_count]
  set branch [odb::dbNet_create $block clknet_macro_$macro_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  foreach item $pins {
    [lindex $item 0] connect $branch
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  incr macro_count
  puts [format "  %s on clkbuf_macro_%d beside %s, %.1f um from its clock pin" $macro [expr {$macro_count - 1}] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Put each lane's valid flop and tx_clk inverter on its output gate's leaf
# Data and forwarded clock then share the tree up to the last stage.
for {set lane 0} {$lane < 4} {incr lane} {
  set leaf ""
  foreach {name pin_name} {output_gate.icg CLK tx_valid_reg CLK forward.inverter A} {
    set inst [$block findInst "lane\\\[$lane\\\].pixel.$name"]
    if {$inst eq "NULL"} {
      puts "Error: lane $lane has no $name"
      exit 1
    }
    set pin [$inst findITerm $pin_name]
    if {$leaf eq ""} {
      set leaf [$pin getNet]
    } elseif {[$pin getNet] ne $leaf} {
      puts "  lane $lane: $name moved from [[$pin getNet] getName] to [$leaf getName]"
      $pin disconnect
      $pin connect $leaf
    }
  }
  puts "  lane $lane leaf [$leaf getName]"
}

# Trim the delay chains ahead of the register trees
# The tree builder delays each register tree to match its estimate of the
# clock gate branches, and the estimate has come out up to 100 ps high at the
# slow corner. Buffers are taken off the end of the chain while that narrows
# the spread of arrivals over all registers of the clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc trim_delay_chain {clock} {
  global block
  set chain {}
  set top [$block findInst clkbuf_regs_0_$clock]
  if {$top eq "NULL"} {
    return
  }
  set net [[$top findITerm A] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [lindex [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} {$pin getInst} else continue}] 0]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    return
  }

  # Measure the chain
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last [get_pins [[lindex $chain end] getName]/Y]
  set step [expr {([arrival $last] - [arrival $first]) / [llength $chain]}]

  # Split the register arrivals into register tree and gated branches
  set tree {}
  set gated {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$db_pin getInst] getMaster] getName]]} {
      continue
    }
    set net [$db_pin getNet]
    if {[string match "*_regs" [$net getName]]} {
      lappend tree [arrival $pin]
    } else {
      lappend gated [arrival $pin]
    }
  }
  if {[llength $tree] == 0 || [llength $gated] == 0} {
    return
  }
  set tree_min [tcl::mathfunc::min {*}$tree]
  set tree_max [tcl::mathfunc::max {*}$tree]
  set gated_min [tcl::mathfunc::min {*}$gated]
  set gated_max [tcl::mathfunc::max {*}$gated]
  set best 0
  set best_spread ""
  for {set count 0} {$count <= [llength $chain]} {incr count} {
    set shift [expr {$count * $step}]
    set spread [expr {max($gated_max, $tree_max - $shift) - min($gated_min, $tree_min - $shift)}]
    if {$best_spread eq "" || $spread < $best_spread - 1.0} {
      set best $count
      set best_spread $spread
    }
  }
  puts [format "%s: register tree %.1f to %.1f ps, gated %.1f to %.1f ps, %d of %d chain buffers removed (%.1f ps each)" \
    $clock $tree_min $tree_max $gated_min $gated_max $best [llength $chain] $step]

  # Remove buffers from the register end of the chain
  foreach inst [lrange [lreverse $chain] 0 [expr {$best - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach pin [$output getITerms] {
      $pin disconnect
      $pin connect $input
    }
    odb::dbNet_destroy $output
  }
}
foreach clock {clk_core clk_link clk_px clk_ring} {
  trim_delay_chain $clock
}
detailed_placement
write_db $build/4_1_tree.odb

# Time the propagated clocks
# The SDC is read again with the tree built, so the port budgets follow the
# clock arrival. Scan enable and test mode stay free, so shift paths get hold
# repair too.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc report_slack {} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      foreach clock {clk_core clk_px clk_link clk_ring tx_clk0 tx_clk1 tx_clk2 tx_clk3} {
        set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock -group_path_count 1]
        if {[llength $worst] == 0} {
          continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "  %-4s %-3s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" $corner $delay $clock \
          $wns $tns [llength $failing]]
      }
    }
  }
}
proc report_clocks {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts "Clock skew and latency at $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
  report_slack
}
report_clocks "Clocks after tree synthesis"

# Repair slew and capacitance, then setup, then hold
# Scan enable must reach this step as the placement's buffer tree, because
# repair_design buffers a net of 17,000 loads as a chain. Hold carries a
# margin because flat sign-off timing reads hold a few ps worse than the
# flow's estimate.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_clocks "Clocks after repair"
foreach corner {slow fast} {
  foreach clock {clk_core clk_px clk_link clk_ring} {
    puts "\n$clock at $corner"
    report_checks -path_delay max -group_path_count 1 -scenes $corner -path_group $clock \
      -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 1 -scenes $corner -path_group $clock -digits 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells and the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "Cells after tree and repair: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/4_cts.odb
write_sdc $build/4_cts.sdc
