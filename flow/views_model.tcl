# Timing model at one corner

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set platform $::env(PLATFORM_DIR)
# MODEL is a corner (SS, FF) for the 850 MHz grade, whose constraints are func's, or func_1g_ and a
# corner for the 1.0 GHz grade.
set model $::env(MODEL)
if {![regexp {^(?:(func_1g)_)?(SS|TT|FF)$} $model -> mode corner]} {
  puts "views: FAIL, unknown model $model"
  exit 1
}
if {$mode eq ""} {
  set mode func
}
set_thread_count $::env(NUM_THREADS)

# Read one corner
# With two corners in one session the model takes the slow clock-to-output
# at the fast corner too, so each session reads one.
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
read_db $build/6_final.odb
set design [[ord::get_db_block] getName]
set name ${design}_${mode}_$corner

# Write the timing model
# It is written from the standalone constraints of this corner with two
# changes. The clock ports lose their driving cell, which write_timing_model
# would count into every arc. The forwarded clocks are not created on the
# tx_clk ports, so each tx_clk pin gets its arc from clk_px like the lane
# data, where a clock of its own would relate the pin to itself.
set file [open $views/$name.sdc]
set commands [split [string map [list "\\\n" " "] [read $file]] \n]
close $file
set clock_ports {}
set generated {}
foreach command $commands {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
    lappend clock_ports $port
  } elseif {[regexp {^create_generated_clock -name (\S+) } $command -> clock]} {
    lappend generated $clock
  }
}
set kept {}
foreach command $commands {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $command -> port] && $port in $clock_ports} {
    continue
  }
  set words [regexp -all -inline {\w+} $command]
  set mentioned 0
  foreach clock $generated {
    if {$clock in $words} {
      set mentioned 1
    }
  }
  if {!$mentioned} {
    lappend kept $command
  }
}
set file [open $work/${name}_model.sdc w]
puts $file [join $kept \n]
close $file
puts "views: model constraints without the driving cell of $clock_ports and without the clocks $generated"
read_sdc $work/${name}_model.sdc
read_spef $build/6_final.spef
report_wns
write_timing_model -library_name ${design}_$model -cell_name $design $work/${design}_${model}_raw.lib

# Keep only the real edges of the forwarded clocks
# write_timing_model gives each arc from a clock edge both output edges.
# A forwarded clock has one of them, and the other holds a made-up delay,
# negative for the falling edge. An inverted clock keeps the fall after
# the rising edge and the rise after the falling edge.
set dropped {}
foreach command $commands {
  if {[regexp {^create_generated_clock .*-invert \[get_ports \{([^\}]+)\}\]$} $command -> port]} {
    dict set dropped $port {rising_edge {cell_rise rise_transition} falling_edge {cell_fall fall_transition}}
  } elseif {[regexp {^create_generated_clock .*\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
    dict set dropped $port {rising_edge {cell_fall fall_transition} falling_edge {cell_rise rise_transition}}
  }
}

# Leave out the supply pins
# The model would give them as signal inputs. The kit's SRAM models have
# none, and the abstract carries them.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}

set file [open $work/${design}_${model}_raw.lib]
set lines [split [read $file] \n]
close $file
set kept {}
set pin ""
set arc {}
set table_end ""
set pin_end ""
set trimmed 0
set removed {}
foreach line $lines {
  if {$pin_end ne ""} {
    if {$line eq $pin_end} {
      set pin_end ""
    }
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin] && $pin in $supplies} {
    set pin_end "$indent\}"
    lappend removed $pin
    continue
  }
  if {$arc eq {} && [dict exists $dropped $pin] && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set arc [list $line]
    set arc_end "$indent\}"
    continue
  }
  if {$arc eq {}} {
    lappend kept $line
    continue
  }
  lappend arc $line
  if {$line ne $arc_end} {
    continue
  }
  set type [lindex [regexp -inline {timing_type : (\w+);} [join $arc \n]] 1]
  set skip [dict get $dropped $pin $type]
  foreach arc_line $arc {
    if {$table_end ne ""} {
      if {$arc_line eq $table_end} {
        set table_end ""
      }
      continue
    }
    if {[regexp {^(\s*)(\w+)\(\w+\) \{$} $arc_line -> table_indent table] && $table in $skip} {
      set table_end "$table_indent\}"
      incr trimmed
      continue
    }
    lappend kept $arc_line
  }
  set arc {}
}
if {$trimmed != 4 * [dict size $dropped]} {
  puts "views: FAIL, $trimmed tables of forwarded clock arcs removed, expected [expr {4 * [dict size $dropped]}]"
  exit 1
}
if {[lsort $removed] ne [lsort $supplies]} {
  puts "views: FAIL, supply pins [lsort $removed] removed from the model, expected [lsort $supplies]"
  exit 1
}
set file [open $views/${design}_$model.lib w]
puts -nonewline $file [join $kept \n]
close $file
puts "views: wrote ${design}_$model.lib, the arcs of [dict keys $dropped] trimmed to their real edges,\
  supply pins $removed left out"
