# Clock trim by threshold swaps

# Run r38's sign-off found four clock pins at 62.2 ps of slew at TT, behind one RVT clock gate,
# and the project's check found clk_px's skew at 80.8 ps, set by the pixel reset synchronizer
# flops, which sit on their own SLVT cluster buffers about 40 ps ahead of the other pixel flops.
# A threshold twin has the footprint and pins of its cell, so no wire changes and the extraction
# of the scan head stage still holds. TRIM_CORNER=TT swaps each clock driver of a pin over
# TRIM_SLEW_PS to SLVT. TRIM_CORNER=SS then moves the drivers of clk_px's early sinks to a higher
# threshold, RVT and then LVT, until the domain's skew is at most TRIM_PX_SKEW_PS.

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(TRIM_CORNER)
set_thread_count $::env(NUM_THREADS)

# Read one corner
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set source [expr {$corner eq "TT" ? "5_7_scan_head" : "5_8_clock_trim_slew"}]
read_db $build/$source.odb
set block [ord::get_db_block]
set db [ord::get_db]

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
read_sdc $build/5_7_scan_head.sdc
read_spef $build/5_7_scan_head.spef
set report [open $build/5_8_clock_trim_$corner.txt w]

proc driver_of {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc swap_threshold {inst flavor} {
  set from [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $from -> stem]} {
    puts "Error: [$inst getName] is a $from, which has no threshold twin"
    exit 1
  }
  set twin [[ord::get_db] findMaster $stem$flavor]
  if {$twin eq "NULL"} {
    puts "Error: no $stem$flavor for [$inst getName]"
    exit 1
  }
  $inst swapMaster $twin
  return "[$inst getName] $from -> $stem$flavor"
}

if {$corner eq "TT"} {
  # Swap the drivers of clock pins over the slew target to SLVT
  set target $::env(TRIM_SLEW_PS)
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $target} {
      set inst [driver_of $pin]
      if {$inst ne ""} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $drivers {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      puts "Error: $name is SLVT already, and a larger cell would move wires"
      exit 1
    }
    set line [swap_threshold $inst SL]
    puts "  $line"
    puts $report "  $line"
  }

  # Check the slew again
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "Clock slew at TT after %d swaps: worst %.1f ps at %s (target %.1f ps)" \
    [dict size $drivers] $worst $worst_pin $target]
  puts $line
  puts $report $line
  close $report
  if {$worst > $target} {
    puts "Error: clock slew still over the target"
    exit 1
  }
  write_db $build/5_8_clock_trim_slew.odb
  exit 0
}

# Late clock arrivals of a domain's register clock pins at SS, earliest first
proc domain_sinks {clock} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
      lappend rows [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  return [lsort -real -index 0 $rows]
}

proc skew_line {clock} {
  set rows [domain_sinks $clock]
  set earliest [lindex $rows 0 0]
  set latest [lindex $rows end 0]
  return [list [expr {$latest - $earliest}] [format "%s: earliest %.1f ps at %s, latest %.1f ps, skew %.1f ps" \
    $clock $earliest [get_full_name [lindex $rows 0 1]] $latest [expr {$latest - $earliest}]]]
}

# Delay the drivers of clk_px's early sinks
set target $::env(TRIM_PX_SKEW_PS)
lassign [skew_line clk_px] skew line
puts "Before: $line"
puts $report "Before: $line"
foreach flavor {R L} {
  if {$skew <= $target} {
    break
  }
  set rows [domain_sinks clk_px]
  set wanted [expr {[lindex $rows end 0] - $target}]
  set drivers [dict create]
  foreach row $rows {
    if {[lindex $row 0] >= $wanted} {
      break
    }
    set inst [driver_of [lindex $row 1]]
    if {$inst ne ""} {
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set line [swap_threshold $inst $flavor]
    puts "  $line"
    puts $report "  $line"
  }
  lassign [skew_line clk_px] skew line
  puts "After the swaps to $flavor: $line"
  puts $report "After the swaps to $flavor: $line"
}
lassign [skew_line clk_core] core_skew line
puts $line
puts $report $line
close $report
if {$skew > $target} {
  puts "Error: clk_px skew still over the target"
  exit 1
}
write_db $build/5_8_clock_trim.odb
