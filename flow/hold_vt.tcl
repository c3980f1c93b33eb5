# Hold margin by threshold swaps on the routed layout, after the hold round
#
# The hold round repairs to ECO_HOLD_MARGIN_PS at FF, but its route moves
# what repair timed: on run r29 the worst endpoint read +12.8 ps in repair
# and +8.0 ps once routed, because repair had timed a changed net from its
# placement estimate (7.36 fF against 5.43 fF extracted) and the route laid a
# clock trunk again (capture clocks 2.0 to 2.5 ps later). Run r30 timed the
# changed nets from their global routes as well, which read 10% over the
# placement estimates (177.9 against 161.3 fF on 226 nets), and its hold
# round's routed layout read +7.4 ps against 12.0 ps in repair. This stage works on
# the hold round's extracted layout after the second skew stage's clock
# driver swaps (5_5_skew.odb, with the round's extraction, since no wire
# changed), where every net is timed as laid, and nothing is routed after it: each endpoint under the margin at FF or SS
# gets data-path cells of its worst hold path swapped to their RVT twin,
# hold buffers first, then the other cells from the endpoint back. A twin
# has the same footprint and pins, so no wire changes, and the margin that
# this stage reads is the routed layout's. A swap stays only where setup
# through the cell keeps ECO_SETUP_MARGIN_PS at SS and no slew limit is
# broken anew; clock gates, latches and clock nets are never swapped.

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set max_swaps $::env(HOLD_VT_MAX_SWAPS)
set_thread_count $::env(NUM_THREADS)

foreach file [list $build/5_5_skew.odb $build/5_4_hold.spef $build/5_4_hold.sdc] {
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
read_db $build/5_5_skew.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Rename nets that share an instance's name, as the extraction did
# The renamed nets keep their new names, as the finish stage would give them.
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

# The hold round's constraints and extraction; the lane ports are left to the lane check, as in the ECO
read_sdc $build/5_4_hold.sdc
read_spef -corner slow $build/5_4_hold.spef
read_spef -corner fast $build/5_4_hold.spef
set_false_path -to [get_ports {tx_data[*] tx_valid[*]}]

# Endpoints under the hold margin at a corner, worst first, as {slack endpoint}
proc short_endpoints {scene} {
  set rows {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::hold_margin] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

proc worst_slack {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc endpoint_slack {endpoint scene} {
  set paths [find_timing_paths -path_delay min -scenes $scene -to [get_pins $endpoint] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "Error: no hold path to $endpoint at $scene"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

proc setup_through {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -through [get_pins $pin] -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Cells of the worst hold path to an endpoint that may be swapped, as {instance output_pin}
# Hold buffers come first, then the other cells from the endpoint back, the
# launching flop last. A cell qualifies when it is an LVT or SLVT cell with
# an RVT twin, is no latch or clock gate, and drives a net that carries no
# clock. Many short paths run from a flop's output straight to the next
# flop's input, where the launching flop is the only cell to slow.
proc candidates {endpoint scene} {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $endpoint] -group_path_count 1] 0]
  set buffers {}
  set others {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $pin]
    # The timer gives names as written, and the database holds their brackets escaped
    set inst [$::block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} {
      puts "Error: no instance in the database for $name"
      exit 1
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|DHL|DLL)} $master] || ![regexp {_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    set iterm [$inst findITerm [file tail $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    regsub {_(L|SL)$} $master {_R} twin
    if {[$::db findMaster $twin] eq "NULL"} {
      continue
    }
    if {[string match HB* $master]} {
      lappend buffers [list $inst $name]
    } else {
      set others [linsert $others 0 [list $inst $name]]
    }
  }
  return [concat $buffers $others]
}

set report [open $build/5_6_hold_vt_swaps.txt w]
puts $report "Threshold swaps for hold (flow/hold_vt.tcl) on the hold round's extracted layout after its skew swaps, margin $hold_margin ps,"
puts $report "setup kept at $setup_margin ps through each swapped cell at SS, lane ports left out"
proc report_state {label} {
  set line [format "  %-28s setup SS %7.1f ps  hold FF %7.1f ps (%d under %s ps)  hold SS %7.1f ps (%d)  slew %d" $label \
    [worst_slack max slow] [worst_slack min fast] [llength [short_endpoints fast]] $::hold_margin \
    [worst_slack min slow] [llength [short_endpoints slow]] [sta::max_slew_violation_count]]
  puts $line
  puts $::report $line
}
report_state "hold round and skew swaps"

# Sweep the endpoints until none is left under the margin or a sweep swaps nothing
# A swapped flop loads its clock net a little differently, which can move a
# neighbour's capture clock after its endpoint was done, so a second sweep
# looks again.
set swapped 0
set tried 0
set kinds [dict create]
set slew_before [sta::max_slew_violation_count]
for {set sweep 1} {$sweep <= 3} {incr sweep} {
  set swapped_before $swapped
  foreach scene {fast slow} {
    foreach row [short_endpoints $scene] {
      set endpoint [lindex $row 1]
      set done {}
      while {[endpoint_slack $endpoint $scene] < $hold_margin && $swapped < $max_swaps} {
        set choice ""
        foreach candidate [candidates $endpoint $scene] {
          if {[lindex $candidate 1] ni $done} {
            set choice $candidate
            break
          }
        }
        if {$choice eq ""} {
          break
        }
        lassign $choice inst pin
        lappend done $pin
        set from [[$inst getMaster] getName]
        regsub {_(L|SL)$} $from {_R} to
        incr tried
        $inst swapMaster [$db findMaster $to]
        if {[setup_through $pin] < $setup_margin || [sta::max_slew_violation_count] > $slew_before} {
          $inst swapMaster [$db findMaster $from]
          continue
        }
        incr swapped
        regsub {_ASAP7_75t_(L|SL)$} $from {} kind
        dict incr kinds "$kind [regsub {^.*_} $from {}] to R"
      }
    }
  }
  puts "Sweep $sweep: [expr {$swapped - $swapped_before}] swaps"
  if {$swapped == $swapped_before} {
    break
  }
}

# Endpoints left under the margin
set left {}
foreach {scene label} {fast FF slow SS} {
  foreach row [short_endpoints $scene] {
    if {[lindex $row 0] < $hold_margin} {
      lappend left [format "%s at %s: %.2f ps" [lindex $row 1] $label [lindex $row 0]]
    }
  }
}

report_state "after $swapped swaps"
puts $report "  Swaps tried $tried, kept $swapped (at most $max_swaps):"
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "    %-32s %d" $kind [dict get $kinds $kind]]
}
puts $report "  Endpoints left under the margin: [llength $left]"
foreach line $left {
  puts $report "    $line"
}
close $report
puts "Hold swaps kept $swapped of $tried tried, endpoints left under $hold_margin ps: [llength $left]"

write_db $build/5_6_hold_vt.odb
file copy -force $build/5_4_hold.sdc $build/5_6_hold_vt.sdc
