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
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

set block [ord::get_db_block]
set db [ord::get_db]

# Place the clk_core root buffer at the west pin
# The buffer is not among the tree builder's cells, which would otherwise take
# its output net for a tree already built and skip it. Every clock cell is
# SLVT: with LVT cells the same tree reached 376 ps of insertion delay at SS.
set port_net [[$block findBTerm clk_core] getNet]
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clk_core_root]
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

# Split pins into clusters by location
# Halves are taken across the longer side of the bounding box until each
# cluster has at most size loads and a half perimeter of at most span. A clock
# gate's pin counts gate_weight loads.
proc cluster {pins size span {gate_weight 1}} {
  set xs {}
  set ys {}
  set weight 0
  foreach pin $pins {
    lassign [$pin getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
    incr weight [expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? $gate_weight : 1}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ($weight <= $size && $width + $height <= $span)} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span $gate_weight] \
                 [cluster [lrange $sorted $half end] $size $span $gate_weight]]
}

# Centre of a list of pins
proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] -> pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Clone the clock gates down to leaf clusters
# Each clone drives at most 12 flops within 25 um from their centre, in place
# of a leaf buffer, so that a gated flop passes as many stages as a free one.
# A clone shares the clock, enable and scan enable nets of its gate. Free
# flops go 24 to a cluster buffer below, but a clock gate is weaker than the
# largest cluster buffer: with 24 flops to a gate, the prediction loop's
# gates reached ICGx5 with 17 or 18 flops each and still held the latest
# sinks of clk_core, 338 ps with placement estimates in run r25's second
# tree, and with 12 the latest sink came to 333 ps.
set cluster_size 24
set gate_cluster_size 12
set cluster_span [ord::microns_to_dbu 25.0]
set gates [lmap inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {set inst} else continue
}]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap pin [$gated getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
  set index 0
  foreach group [cluster $loads $gate_cluster_size $cluster_span] {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach name {CLK ENA SE} {
        [$inst findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr clones
    }
    $inst setLocation {*}[centre $group]
    $inst setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gates: [llength $gates], clones added: $clones"

# Find the clock gates of macro clock pins
# A macro clock pin takes 25 fF, as much as 40 flops. Its gate stands beside
# the pin as its only driver, and is sized from the larger gates, whose CLK
# pins take 6.4 fF against 2.4.
proc drives_macro {inst} {
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Size the clock gates by their fanout
set sizes [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {[drives_macro $inst]} {
    set size 6p67DC
  } elseif {$fanout <= 8} {
    set size 2
  } elseif {$fanout <= 16} {
    set size 3
  } else {
    set size 4
  }
  $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
  dict incr sizes ICGx$size
}
puts "Clock gate sizes: $sizes"

# Put the free flops behind cluster buffers
# Like the clock gates, these stand one stage above the flops.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set roots [list $root_net]
foreach port {clk_link clk_px clk_ring} {
  lappend roots [[$block findBTerm $port] getNet]
}
set count 0
foreach net $roots {
  set flops [lmap pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {set pin} else continue
  }]
  foreach group [cluster $flops $cluster_size $cluster_span] {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_cluster_$count]
    set branch [odb::dbNet_create $block clknet_cluster_$count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach pin $group {
      $pin disconnect
      $pin connect $branch
    }
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "Free flop clusters: $count"

# Give each ungated macro a clock buffer beside its clock pins
# The macro then sits at the depth of the flops, and its 25 fF pin stays off
# the tree builder's nets. A gated clock pin already has its gate there, and a
# buffer would join the write and read clocks of a macro on one net.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk} || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin
  }]
  if {[llength $pins] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_cluster_macro_$count]
  set branch [odb::dbNet_create $block clknet_cluster_macro_$count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $pins 0] getNet]
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  $buffer setLocation {*}[centre $pins]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "Macro clock buffers: $count"
detailed_placement

# Build the trees down to the cluster drivers
# The tree builder gives every gated net a tree of its own and delays the
# other branches to match, so the clock gates and cluster buffers are cut off
# from their loads while it runs and take their place among its sinks.
set drivers [lmap inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_cluster_* [$inst getName]]} {set inst} else continue
}]
set cut {}
foreach inst $drivers {
  set pin [$inst getFirstOutput]
  lappend cut $pin [$pin getNet]
  $pin disconnect
}
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
foreach {pin net} $cut {
  $pin connect $net
}

# Split the last tree nets by location
# The tree builder places its last buffers on a regular pattern, and in the
# channels between the line buffer macros some loads stood up to 85 um away.
# Each last net is cut into clusters of at most 12 loads within 20 um, and
# each further cluster gets a copy of the buffer at its centre, driven by the
# same net. A clock gate counts as two loads: its clock pin takes 2.2 fF at
# SS, twice a cluster buffer's, and the last nets that fed 12 gates of the
# prediction loop's registers held the latest 400 sinks of clk_core, up to
# 342 ps with placement estimates, where the drivers' flops had a median of
# 284 ps (run r24).
set added 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_cluster_* [$inst getName]]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  set loads [lmap pin [$output getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
  set last 1
  foreach pin $loads {
    if {[string match clkbuf_* [[$pin getInst] getName]] && ![string match clkbuf_cluster_* [[$pin getInst] getName]]} {
      set last 0
    }
  }
  if {!$last || [llength $loads] < 2} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach group [cluster $loads 12 [ord::microns_to_dbu 20.0] 2] {
    if {$index == 0} {
      set buffer $inst
    } else {
      set buffer [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      set branch [odb::dbNet_create $block "[$output getName]_$index"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $branch
      foreach pin $group {
        $pin disconnect
        $pin connect $branch
      }
      $buffer setPlacementStatus PLACED
      incr added
    }
    $buffer setLocation {*}[centre $group]
    incr index
  }
}
puts "Tree buffers added by splitting: $added"

# Balance the cluster drivers by size
# Each driver whose flops are more than 5 ps from its clock's median is made
# one size larger or smaller, five times over. The skew target before routing
# is 65 ps, which leaves the 80 ps limit the margin that r08 lost from
# placement estimates to the routed layout. An ICGx1 drives at most 8
# flops, because with more its clock slew passed 60 ps at TT.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {net} {
  set sum 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set sum [expr {$sum + [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
set ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  {BUFx12f BUFx16f BUFx24}
}
set macro_gate_ladder {ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
proc balance_round {round} {
  global drivers ladders macro_gate_ladder db
  set arrivals [dict create]
  foreach inst $drivers {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set clock [get_name [lindex [get_property [get_pins "[$inst getName]/$input"] clocks] 0]]
    dict lappend arrivals $clock [list $inst [mean_arrival [[$inst getFirstOutput] getNet]]]
  }
  set resized 0
  dict for {clock items} $arrivals {
    set sorted [lsort -real -index 1 $items]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    foreach item $items {
      lassign $item inst arrival
      set step [expr {$arrival > $median + 5.0 ? 1 : $arrival < $median - 5.0 ? -1 : 0}]
      if {$step == 0} {
        continue
      }
      regexp {^(.*)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> cell vt
      set fanout [expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}]
      set candidates $ladders
      if {[string match ICG* $cell] && [drives_macro $inst]} {
        set candidates [list $macro_gate_ladder]
      }
      foreach ladder $candidates {
        set position [lsearch -exact $ladder $cell]
        if {$position < 0} {
          continue
        }
        set next [lindex $ladder [expr {$position + $step}]]
        if {$position + $step >= 0 && $next ne "" && !($next eq "ICGx1" && $fanout > 8)} {
          $inst swapMaster [$db findMaster ${next}_ASAP7_75t_$vt]
          incr resized
        }
        break
      }
    }
    puts [format "  round %d %-9s median %.1f ps" $round $clock $median]
  }
  puts "Balance round $round: $resized drivers resized"
}
for {set round 1} {$round <= 5} {incr round} {
  balance_round $round
}

# Move outlying cluster drivers to other last tree nets nearby
# A driver whose flops arrive more than 15 ps from its clock's median after
# sizing is early or late upstream, where sizing cannot reach: a split copy of
# a last tree buffer can stand far from its parent, and its whole net is then
# late (365 ps against a median of 283 in r14). Each such driver moves to the
# last tree net within 40 um whose output arrival best offsets its error, if
# that brings it at least 10 ps closer and the net keeps at most 12 loads,
# clock gates counted twice as in the split above. One round took the r14
# tree from 115.6 to 69.1 ps of skew; a second added load to the new parents
# and made it worse. The load limit counts the drivers already moved: with a
# limit of 14 pins, one net gathered 12 clock gates of the prediction loop's
# registers, and their flops became the latest 200 sinks of clk_core, up to
# 346 ps (run r25's first tree).
proc load_weight {net} {
  set weight 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr weight [expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? 2 : 1}]
    }
  }
  return $weight
}
proc output_arrival {inst} {
  set pin [$inst getFirstOutput]
  return [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
}
proc reparent_drivers {drivers} {
  set block [ord::get_db_block]
  set tree {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_cluster_* [$inst getName]]} {
      continue
    }
    set last 1
    foreach pin [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$pin isInputSignal] && [string match clkbuf_* [[$pin getInst] getName]] && ![string match clkbuf_cluster_* [[$pin getInst] getName]]} {
        set last 0
      }
    }
    if {$last} {
      lappend tree $inst
    }
  }
  set arrivals [dict create]
  foreach inst $drivers {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set clock [get_name [lindex [get_property [get_pins "[$inst getName]/$input"] clocks] 0]]
    dict lappend arrivals $clock [list $inst $input [mean_arrival [[$inst getFirstOutput] getNet]]]
  }
  set moved 0
  set limit [ord::microns_to_dbu 40.0]
  dict for {clock items} $arrivals {
    set sorted [lsort -real -index 2 $items]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 2]
    foreach item $items {
      lassign $item inst input arrival
      if {abs($arrival - $median) <= 15.0} {
        continue
      }
      set pin [$inst findITerm $input]
      set parent_net [$pin getNet]
      set parent [[$parent_net getFirstOutput] getInst]
      if {![string match clkbuf_* [$parent getName]]} {
        continue
      }
      set best ""
      set parent_arrival [output_arrival $parent]
      set target [expr {$parent_arrival - ($arrival - $median)}]
      set best_error [expr {abs($arrival - $median) - 10.0}]
      lassign [$inst getLocation] x y
      foreach candidate $tree {
        lassign [$candidate getLocation] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $limit} {
          continue
        }
        set net [[$candidate getFirstOutput] getNet]
        set own_weight [expr {[string match ICG* [[$inst getMaster] getName]] ? 2 : 1}]
        if {$net eq $parent_net || [load_weight $net] + $own_weight > 12} {
          continue
        }
        set candidate_clock [get_property [get_pins "[$candidate getName]/A"] clocks]
        if {[get_name [lindex $candidate_clock 0]] ne $clock} {
          continue
        }
        set error [expr {abs([output_arrival $candidate] - $target)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best ne ""} {
        $pin disconnect
        $pin connect $best
        incr moved
      }
    }
  }
  puts "Cluster drivers moved to other tree nets: $moved"
}
reparent_drivers $drivers
estimate_parasitics -placement
for {set round 6} {$round <= 7} {incr round} {
  balance_round $round
}

# Delay the earliest clk_core cluster drivers
# Routing brings the early sinks near the root forward by more than the late
# ones: r30's tree read 66.8 ps of skew here and 80.7 ps once routed, so the
# skew was met only after post-route threshold swaps. Each clk_core cluster
# driver with a sink more than CTS_SKEW_TARGET_PS before the latest sink takes
# its twin one threshold higher, SLVT to LVT and then LVT to RVT, which keeps
# the footprint and pins. Sizing cannot do this, since these drivers are
# already the smallest of their ladders.
proc clk_core_sink_arrivals {} {
  global drivers
  set rows {}
  foreach inst $drivers {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[get_name [lindex [get_property [get_pins "[$inst getName]/$input"] clocks] 0]] ne "clk_core"} {
      continue
    }
    foreach pin [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend rows [list [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise] $inst]
      }
    }
  }
  return [lsort -real -index 0 $rows]
}
set skew_target $::env(CTS_SKEW_TARGET_PS)
for {set pass 1} {$pass <= 2} {incr pass} {
  set rows [clk_core_sink_arrivals]
  set latest [lindex $rows end 0]
  set early [dict create]
  foreach row $rows {
    if {[lindex $row 0] >= $latest - $skew_target} {
      break
    }
    dict set early [[lindex $row 1] getName] [lindex $row 1]
  }
  set swapped 0
  dict for {name inst} $early {
    set master [[$inst getMaster] getName]
    if {[regsub {_SL$} $master {_L} twin] || [regsub {_L$} $master {_R} twin]} {
      $inst swapMaster [$db findMaster $twin]
      incr swapped
    }
  }
  estimate_parasitics -placement
  puts [format "Skew pass %d: %.1f to %.1f ps before, %d drivers of early sinks one threshold higher" $pass \
    [lindex $rows 0 0] $latest $swapped]
}
set rows [clk_core_sink_arrivals]
puts [format "clk_core sinks after the threshold passes: %.1f to %.1f ps, skew %.1f ps" \
  [lindex $rows 0 0] [lindex $rows end 0] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]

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
source [file dirname [info script]]/scan_restitch.tcl
source [file dirname [info script]]/lane_clocks.tcl

detailed_placement
write_db $build/4_1_tree.odb

# Time the propagated clocks
# The SDC is read again with the tree built, so the port budgets follow the
# clock arrival. Scan enable and test mode stay free, so shift paths get hold
# repair too.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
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

# Repair slew and capacitance, then setup
# Scan enable must reach this step as the placement's buffer tree, because
# repair_design buffers a net of 17,000 loads as a chain. Setup is repaired
# to a margin, because placement parasitics read the worst paths 80 ps better
# than global routing (r10).
source [file dirname [info script]]/slvt_rule.tcl
apply_slvt_rule
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 50 -repair_tns 100

# Repair setup once more
# With both corners loaded the lane ports read worse than alone, and the
# first pass stops on them before it reaches the last clk_core paths.
repair_timing -setup -setup_margin 50 -repair_tns 100

# Repair hold where setup has room
# Hold repair under global routing parasitics rebuilds routes after every
# buffer, and with 2,500 endpoints below the margin it had not finished its
# first pass in 20 minutes (r16). Here a buffer goes only where the path
# keeps 100 ps of setup slack, well over the 80 ps by which the loop reads
# better here than after global routing once the SLVT rule has run, and
# global routing repairs the rest.
repair_timing -hold -hold_margin 8 -setup_margin 100 -max_buffer_percent 20

# Remove the buffers that re-stitching freed
# Deleting them before the repairs stopped repair_design (ORD-2018).
remove_freed_scan_nets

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
