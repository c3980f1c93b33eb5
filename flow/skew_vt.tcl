# Clock skew by threshold swaps on the routed database
#
# Run r26's routed layout met clk_core insertion (322.8 ps) but not its skew
# (81.2 ps against 80 by the project's check, at SS with the 5% derate): the
# line buffer macros' clock pins came last, and the flops alone spanned
# 76.7 ps. This stage delays the earliest branches instead of moving the
# macros: each last clock driver (cluster buffer or clock gate) of a clk_core
# sink that arrives more than SKEW_TARGET_PS before the latest sink goes from
# SLVT to RVT. A threshold twin has the same footprint and pins, so no wire
# changes. On r26 this swapped 25 drivers of 187 sinks and read 76.9 ps of
# skew at SS; hold into the delayed flops stayed at +18.1 ps or more at FF
# and their clock slew at TT at 38.0 ps or less (runs/tools/skew_vt.tcl).
# It runs on the ECO's routed layout, before the hold round, so that the
# hold round repairs against the clock arrivals of the final layout (run
# r29); in run r28 it followed the hold round and took 1.1 ps of its margin.

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set target_skew $::env(SKEW_TARGET_PS)
# The stage runs twice: on the ECO's layout (SKEW_STAGE 5_3_skew, from
# 5_2_eco) and on the hold round's (5_5_skew, from 5_4_hold), whose route lays
# the clock trunks again; run r30's round moved the latest clk_core sink
# from 322.8 to 326.6 ps and left 80.7 ps of skew by the project's check.
set stage $::env(SKEW_STAGE)
set source [dict get {5_3_skew 5_2_eco 5_5_skew 5_4_hold} $stage]
set_thread_count $::env(NUM_THREADS)

suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/$source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }

# The parasitics of the ECO's layout
# read_spef names nets by their own names, and a net that shares an
# instance's name is read as the instance: such nets are renamed in this
# session only, as the finish stage renames them in the final database.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
    $net rename $new_name
  }
}
read_spef $build/$source.spef

# Clock pins of clk_core's sinks, flops and macros, by arrival at SS
proc clk_core_sinks {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names {clk rclk wclk}
    } elseif {[string match {*DF*} [$master getName]]} {
      set names {CLK}
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} {
        continue
      }
      lappend rows [list [get_property $pin arrival_max_rise] $iterm]
    }
  }
  return [lsort -real -index 0 $rows]
}

set rows [clk_core_sinks]
if {[llength $rows] == 0} {
  puts "Error: no clk_core sink was timed"
  exit 1
}
set earliest [lindex $rows 0 0]
set latest [lindex $rows end 0]
set target [expr {$latest - $target_skew}]
puts [format "Skew before: earliest %.1f ps, latest %.1f ps, skew %.1f ps; earliest wanted %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}] $target]

set db [ord::get_db]
set drivers [dict create]
foreach row $rows {
  if {[lindex $row 0] >= $target} {
    break
  }
  foreach other [[[lindex $row 1] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      if {[string match *_ASAP7_75t_SL [[$driver getMaster] getName]]} {
        dict incr drivers [$driver getName]
      }
    }
  }
}
set report [open $build/${stage}_swaps.txt w]
puts $report "Threshold swaps for clk_core skew (flow/skew_vt.tcl) on $source.odb, target $target_skew ps at SS"
set swapped 0
dict for {name count} $drivers {
  set inst [$block findInst $name]
  set from [[$inst getMaster] getName]
  regsub {_SL$} $from {_R} to
  set twin [$db findMaster $to]
  if {$twin eq "NULL"} {
    puts "Error: no $to for $name"
    exit 1
  }
  $inst swapMaster $twin
  puts $report "  $name $from -> $to, $count early sinks"
  incr swapped
}

set rows [clk_core_sinks]
set line [format "Skew after %d swaps: earliest %.1f ps, latest %.1f ps, skew %.1f ps" $swapped \
  [lindex $rows 0 0] [lindex $rows end 0] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
puts $line
puts $report $line
close $report

# The nets renamed above keep their new names, as the finish stage would give them.
write_db $build/$stage.odb
