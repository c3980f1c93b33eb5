# Clock drivers for the slew limit at TT

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set target $::env(ECO_CLOCK_SLEW_PS)
set_thread_count $::env(NUM_THREADS)

# Read the typical corner alone
# The clock slew limit holds at TT, and with several corners loaded a pin's
# slew is the worst of them, so this session reads TT only.
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(TIMING_DB)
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
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# Worst slew in ps at the register clock pins on one net
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[dict exists $::clock_pins $iterm]} {
      set worst [expr {max($worst, [get_property [dict get $::clock_pins $iterm] slew_max])}]
    }
  }
  return $worst
}

# Collect the drivers of register clock pins over the target
set over [dict create]
set worst_before 0.0
set sinks_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew <= $target} {
    continue
  }
  incr sinks_over
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set over [[$driver getInst] getName] [$net getName]
    }
  }
}
puts [format "Clock pins over %.1f ps at TT: %d of %d, worst %.1f ps, on %d drivers" \
  $target $sinks_over [llength [all_registers -clock_pins]] $worst_before [dict size $over]]

# Size up each driver until its sinks meet the target
# Only the same cell family and threshold flavor are tried, from small to
# large, so a clock gate stays a clock gate and keeps its pins.
set ladders {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  macro_gate {ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set changes [open $build/5_2_eco_clock_cells.txt w]
set unmet 0
dict for {name net_name} $over {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  set before [[$inst getMaster] getName]
  if {![regexp {^((ICG|BUF|INV)x[0-9a-zA-Z]+)(_ASAP7_75t_[A-Z]+)$} $before -> size family suffix]} {
    puts "Clock driver $name is a $before, which is not sized here"
    incr unmet
    continue
  }
  set slew_before [sink_slew $net]

  # Size a macro's clock gate from the larger gates
  foreach pin [$net getITerms] {
    if {$family eq "ICG" && [$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
      set family macro_gate
    }
  }
  set ladder [dict get $ladders $family]
  set start [lsearch -exact $ladder $size]
  set after $before
  set slew_after $slew_before
  foreach candidate [lrange $ladder [expr {$start + 1}] end] {
    set master [$db findMaster $candidate$suffix]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    set after $candidate$suffix
    set slew_after [sink_slew $net]
    if {$slew_after <= $target} {
      break
    }
  }
  if {$slew_after > $target} {
    incr unmet
  }
  puts $changes [format "%s %s %s %.1f %.1f" $name $before $after $slew_before $slew_after]
  puts [format "  %-64s %-22s to %-22s %5.1f to %5.1f ps" $name $before $after $slew_before $slew_after]
}
close $changes

# Report the result at TT
set worst_after 0.0
set sinks_after 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst_after [expr {max($worst_after, $slew)}]
  if {$slew > $target} {
    incr sinks_after
  }
}
puts [format "Clock pins over %.1f ps at TT after sizing: %d, worst %.1f ps; drivers left over the target: %d" \
  $target $sinks_after $worst_after $unmet]
