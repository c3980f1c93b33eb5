# Floorplan and scan check

set build $::env(BUILD_DIR)
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set misses 0
set open_rows {}

# A miss whose key stands as a row in signoff/pending is still printed, and counted as open
set pending_path [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending_keys {}
if {![file readable $pending_path]} {
  puts "check_floorplan: cannot read $pending_path"
  exit 1
}
set pending_file [open $pending_path]
foreach line [split [read $pending_file] "\n"] {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending_file

proc verdict {ok text {key ""}} {
  global misses open_rows pending_keys
  if {$key ne "" && $key in $pending_keys} {
    if {$ok} {
      puts "  MISS  $text, met, but signoff/pending still lists $key"
      incr misses
    } else {
      puts "  OPEN  $text (signoff/pending: $key)"
      lappend open_rows $key
    }
  } elseif {$ok} {
    puts "  ok    $text"
  } else {
    puts "  MISS  $text"
    incr misses
  }
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Measure the floorplan
read_db $placed_path
puts "Floorplan ($floorplan_path)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict [expr {abs($utilization - 53.0) <= 0.5}] [format "utilization %.2f%% (53%% +/- 0.5)" $utilization] floorplan_utilization
set die [$floorplan getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.6) <= 0.01}] [format "outline %.3f x %.3f um, aspect %.3f (1.6 +/- 0.01)" [um [$die dx]] [um [$die dy]] $aspect]

# Check the placed design
puts "Placed design ($placed_path)"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the macros
# Line buffers stand along the north edge, A mirrored and west of B with a
# channel of about 25 um between them, and the balance FIFOs along the south
# edge under their slice.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {slice\D{0,3}(\d)} $name -> slice
  if {$master eq "fakeram7_256x256" && [regexp {(first|second)_line} $name -> line]} {
    dict set macros $slice [dict get {first a second b} $line] $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {balance\D{0,3}(\d)} $name -> index]} {
    dict set macros $slice balance$index $inst
  }
}
foreach slice {0 1} {
  foreach {role orient edge} {a MY north b R0 north balance0 MY south balance1 R0 south} {
    if {![dict exists $macros $slice $role]} {
      verdict 0 "slice $slice macro $role found"
      continue
    }
    set inst [dict get $macros $slice $role]
    set box [$inst getBBox]
    set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    verdict [expr {[$inst getOrient] eq $orient && $gap >= 0 && $gap < 100 && [$inst isFixed]}] \
      [format "slice %d %-8s %s, %s edge %.3f um from the core, %s" $slice $role [$inst getOrient] $edge [um $gap] [$inst getPlacementStatus]]
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
      set halo_ok [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= [ord::microns_to_dbu 2.0]}]
    }
    verdict $halo_ok "slice $slice $role halo of at least 2 um"
  }
  if {[dict exists $macros $slice a] && [dict exists $macros $slice b]} {
    set a [[dict get $macros $slice a] getBBox]
    set b [[dict get $macros $slice b] getBBox]
    set channel [um [expr {[$b xMin] - [$a xMax]}]]
    verdict [expr {abs($channel - 25.0) <= 1.0}] [format "slice %d channel %.3f um between A and B" $slice $channel]
    foreach index {0 1} {
      if {[dict exists $macros $slice balance$index]} {
        set fifo [[dict get $macros $slice balance$index] getBBox]
        verdict [expr {[$fifo xMin] >= [$a xMin] && [$fifo xMax] <= [$b xMax]}] "slice $slice balance FIFO $index under its line buffers"
      }
    }
  }
}
if {[dict exists $macros 0 b] && [dict exists $macros 1 a]} {
  verdict [expr {[[[dict get $macros 0 b] getBBox] xMax] < [[[dict get $macros 1 a] getBBox] xMin]}] "slice 0 west of slice 1"
}

# Check that no cell lies in a keep-out
set intruders 0
set rows_in_halo 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [$macro getHalo] eq "NULL"} {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr rows_in_halo
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr intruders
    }
  }
}
verdict [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside a macro keep-out"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft == 2}] "$soft soft placement blockages in the channel mouths"
verdict [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# Check the pin sides
set lower_layer [[$tech findRoutingLayer 2] getRoutingLevel]
set upper_layer [[$tech findRoutingLayer 7] getRoutingLevel]
set sides {
  west  {clk_core clk_link rst_core_n rst_link_n link_*}
  east  {clk_px rst_px_n tx_*}
  north {clk_ring rst_ring_n ring_*}
  south {scan_* test_mode}
}
set wrong {}
set position {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq "M9"}] "supply pins of $name on $layers"
    continue
  }
  incr signal_pins
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set side "unplaced"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lower_layer || $level > $upper_layer} {
        set side "on [[$box getTechLayer] getName]"
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      }
      dict set position $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name ($side, not $expected)"
  }
}
verdict [expr {[llength $wrong] == 0}] "$signal_pins signal pins on their sides on M2 to M7 [lrange $wrong 0 4]"

# Check the lane pin groups
# Each lane's 32 pins are contiguous, the tx_clk pin lies among them, and the
# four groups sit next to each other around the middle of the east edge.
set spans {}
for {set lane 0} {$lane < 4} {incr lane} {
  set ys [list [dict get $position "tx_valid\[$lane\]"]]
  for {set bit [expr {30 * $lane}]} {$bit < 30 * $lane + 30} {incr bit} {
    lappend ys [dict get $position "tx_data\[$bit\]"]
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set clock [dict get $position "tx_clk\[$lane\]"]
  lappend spans [list $low $high]
  verdict [expr {$clock > $low && $clock < $high && [um [expr {$high - $low}]] < 12.0}] \
    [format "lane %d pins from %.2f to %.2f um, tx_clk at %.2f um" $lane [um $low] [um $high] [um $clock]]
}
set spans [lsort -integer -index 0 $spans]
set adjacent 1
for {set i 1} {$i < 4} {incr i} {
  if {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1] > [ord::microns_to_dbu 2.0]} {
    set adjacent 0
  }
}
set middle [expr {([lindex $spans 0 0] + [lindex $spans 3 1]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
verdict [expr {$adjacent && abs($middle) < 0.1 * [$die dy]}] [format "lane groups adjacent, centred %.2f um from the middle of the east edge" [um $middle]]

# Check the routing layers
verdict [expr {[$block getMinRoutingLayer] == 2 && [$block getMaxRoutingLayer] == 7}] \
  "signal layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# Check the M7 reservation
# A track is reserved when its whole wire lies inside an obstruction that
# spans the die from south to north.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
set widths {}
foreach stripe $stripes {
  set count 0
  foreach x $tracks {
    if {$x - $half_width >= [lindex $stripe 0] && $x + $half_width <= [lindex $stripe 1]} {
      incr count
    }
  }
  incr reserved $count
  dict incr widths $count
}
set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0.0}]
verdict [expr {abs($share - 1.0 / 3.0) <= 0.01 && [dict keys $widths] eq {16}}] \
  [format "M7 obstructions reserve %d of %d tracks (%.1f%%) in %d stripes of %s tracks" $reserved [llength $tracks] [expr {100.0 * $share}] [llength $stripes] [join [dict keys $widths] ,]]
set crossing 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      foreach stripe $stripes {
        if {[$box xMin] < [lindex $stripe 1] && [$box xMax] > [lindex $stripe 0]} {
          incr crossing
        }
      }
    }
  }
}
verdict [expr {$crossing == 0}] "$crossing M7 supply straps inside the reservation"

# Trace a clock pin back to its clock port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$cell getITerms] {
      if {[$pin isInputSignal]} {set pin} else continue
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the scan flops or scan outputs that a net reaches through buffers
# pin is SI for the scan path or D for the functional one.
proc reached {net pin} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq $pin} {
        lappend found $cell
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Check the scan chains
puts "Scan chains"
set domains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_link 6 clk_px 7 clk_ring}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [dict get $domains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set other_domain 0
  set broken_pairs 0
  set last ""
  set ending ""
  while {1} {
    set next [reached $net SI]
    if {[llength $next] != 1} {
      set ending "a fork or open after $length flops ([llength $next] successors)"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} {
      set ending "scan_out\[$chain\]"
      break
    }
    if {[string match scan_* $next] || $length > $scan_flops} {
      set ending "$next"
      break
    }
    if {$last ne "" && [string match *first_stage_reg [$last getName]]} {
      if {[reached [[$last findITerm QN] getNet] D] ne [list $next]} {
        incr broken_pairs
      }
    }
    if {[clock_port [$next findITerm CLK]] ne $expected} {
      incr other_domain
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $length
  if {$chain < 5} {
    lappend core_lengths $length
  }
  set ends_on_first [expr {$last ne "" && [string match *first_stage_reg [$last getName]]}]
  verdict [expr {$ending eq "scan_out\[$chain\]" && $other_domain == 0 && $broken_pairs == 0 && !$ends_on_first && $length > 0}] \
    [format "chain %d %-8s %5d flops, ends at %s, %d in other domains, %d first stages not followed by their second, last is %sa first stage" \
      $chain $expected $length $ending $other_domain $broken_pairs [expr {$ends_on_first ? "" : "not "}]]
}
verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the chains"
verdict [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 2}] "clk_core chains within two flops of each other ($core_lengths)"

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
if {[llength $open_rows] > 0} {
  puts "check_floorplan: open, [llength $open_rows] misses listed in $pending_path ([join $open_rows {, }]); every other target met"
} else {
  puts "check_floorplan: all targets met"
}
