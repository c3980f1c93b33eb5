# Setup by path class, for judging a layout against a speed grade
#
# Reads GRADE_DB at one corner (CORNER, SS by default) with the constraints of MODE (func or func_1g) and
# sorts every clk_core-related setup endpoint below GRADE_SLACK_PS into the classes that the 1.0 GHz grade
# has to close: the prediction loop, the line buffer reads, the balance FIFO reads, the bitstream pointer
# advance, clock gating checks and the crossing bounds, with the rest by unit. For each class it gives the
# count, the worst slack and the stages of the worst path. Parasitics come from GRADE_SPEF where given,
# else from placement estimates, with clock wires on M5.
# Usage: GRADE_DB=... [GRADE_SPEF=...] MODE=func_1g CORNER=SS GRADE_REPORT=... openroad -exit flow/grade_timing.tcl

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode $::env(MODE)
set limit [expr {[info exists ::env(GRADE_SLACK_PS)] ? $::env(GRADE_SLACK_PS) : 0.0}]
set_thread_count $::env(NUM_THREADS)

# One corner a session, as the sign-off times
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
read_db $::env(GRADE_DB)
set block [ord::get_db_block]

# Clocks are propagated, except before the tree is built (GRADE_IDEAL_CLOCKS=1 for a placed database)
set ::clock_tree_built [expr {!([info exists ::env(GRADE_IDEAL_CLOCKS)] && $::env(GRADE_IDEAL_CLOCKS))}]
foreach sdc [dict get {func {constraints/func.sdc} func_1g {constraints/func_1g.sdc constraints/func.sdc}} $mode] {
  read_sdc $sdc
}

# Parasitics
if {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""} {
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
  read_spef $::env(GRADE_SPEF)
  set parasitics "extracted ($::env(GRADE_SPEF))"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Class of one path, by its start and end
# The cell type of a pin's instance, or "port"
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  return [get_property [$pin instance] ref_name]
}

proc path_class {path} {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set start_cell [pin_cell $start_pin]
  set end_cell [pin_cell $end_pin]
  if {[string match ICG* $end_cell]} {
    return "clock gating checks"
  }
  if {$start_clock ne $end_clock} {
    return "crossing bounds ($start_clock to $end_clock)"
  }
  if {$start_cell eq "port"} {
    return "input ports"
  }
  if {$end_cell eq "port"} {
    return "output ports"
  }
  if {[string match fakeram7* $start_cell]} {
    return "line buffer reads"
  }
  if {[string match fakeregfile* $start_cell]} {
    return "balance FIFO reads"
  }
  if {[regexp {\.recon\.(predict_|left_inverted|mean)} $start]} {
    return "prediction loop"
  }
  if {[regexp {decoder\.(component\[[0-9]+\]\.decoder|header)\.(pointer|length|format|funnel|filled|stage|window|advance)} $start]} {
    return "bitstream pointer advance"
  }
  if {[regexp {^(slice\[[0-9]+\]\.decoder\.[a-z_]+|[a-z_]+)} $start -> unit]} {
    return "other: [regsub -all {\[[0-9]+\]} $unit {[*]}]"
  }
  return "other"
}

# Failing endpoints, worst path per endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$limit}]]
set classes [dict create]
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $path]
  }
  lassign [dict get $classes $class] count worst worst_path
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_path $path
  }
  dict set classes $class [list $count $worst $worst_path]
}

# Stages of a path: the cells that it passes, with their delay
proc path_stages {path} {
  set stages {}
  set previous_arrival ""
  set previous_cell ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set delay [expr {$previous_arrival eq "" ? 0.0 : $arrival - $previous_arrival}]
      lappend stages [format "%s %.0f" [pin_cell $pin] $delay]
    }
    set previous_arrival $arrival
  }
  return $stages
}

set report [open $::env(GRADE_REPORT) w]
puts $report "Setup by path class: $::env(GRADE_DB), mode $mode, corner $corner, parasitics from $parasitics,\
 [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
puts $report "Endpoints with setup slack below $limit ps, the worst path of each endpoint counted once"
puts $report ""
puts $report [format "%-44s %9s %12s" "class" "endpoints" "worst ps"]
set order [lsort -real -index 1 [lmap {class item} $classes { list $class [lindex $item 1] }]]
foreach entry $order {
  lassign $entry class worst
  lassign [dict get $classes $class] count
  puts $report [format "%-44s %9d %12.1f" $class $count $worst]
}
puts $report [format "%-44s %9d" "all" [llength $paths]]
foreach entry $order {
  lassign $entry class worst
  lassign [dict get $classes $class] count worst worst_path
  set stages [path_stages $worst_path]
  puts $report ""
  puts $report [format "%s: worst %.1f ps, %d stages" $class $worst [llength $stages]]
  puts $report "  from [get_full_name [get_property $worst_path startpoint]]"
  puts $report "  to   [get_full_name [get_property $worst_path endpoint]]"
  puts $report "  stages (cell, ps): [join $stages {, }]"
}
close $report
puts "grade_timing: [llength $paths] endpoints below $limit ps in [dict size $classes] classes, report in $::env(GRADE_REPORT)"
