# Study script of run r26 (run from the project root):
#   DB=.../6_final.odb SPEF=.../6_final.spef CORNER=SS|FF|TT [SWAPS=file] [TARGET_SKEW=77] openroad -exit runs/tools/skew_vt.tcl
# At SS, without SWAPS: finds the clk_core sinks (flop and macro clock pins) earlier than the latest minus
# TARGET_SKEW, swaps their last clock driver from SLVT to RVT (same footprint, so no routing changes),
# and writes the swaps to /var/cache/vdcm/study/skew_vt_swaps.txt; then reads skew again.
# With SWAPS at any corner: applies those swaps and reports clk_core skew, worst hold and setup, hold on the
# delayed flops' data pins, and clock slew at the delayed flops' clock pins.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] { read_liberty $lib }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func_1g.sdc
read_sdc constraints/func.sdc
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} { set new ${name}_net; while {[$block findNet $new] ne "NULL"} { append new _ }; $net rename $new }
}
read_spef $::env(SPEF)
proc sinks {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set names {clk rclk wclk} } elseif {[string match {*DF*} [$master getName]]} { set names {CLK} } else continue
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
      lappend rows [list [get_property $pin arrival_max_rise] $iterm]
    }
  }
  return [lsort -real -index 0 $rows]
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { return [$other getInst] } }
  return ""
}
set db [ord::get_db]
set swaps {}
if {[info exists ::env(SWAPS)]} {
  set f [open $::env(SWAPS)]; set swaps [split [string trim [read $f]] "\n"]; close $f
  foreach name $swaps {
    set inst [$block findInst $name]
    regsub {_SL$} [[$inst getMaster] getName] {_R} twin
    $inst swapMaster [$db findMaster $twin]
  }
  puts "applied [llength $swaps] swaps"
} else {
  set rows [sinks]
  set latest [lindex $rows end 0]
  set target [expr {$latest - [expr {[info exists ::env(TARGET_SKEW)] ? $::env(TARGET_SKEW) : 77}]}]
  puts [format "before: earliest %.1f latest %.1f skew %.1f, target earliest %.1f" [lindex $rows 0 0] $latest [expr {$latest - [lindex $rows 0 0]}] $target]
  set drivers [dict create]
  foreach row $rows {
    if {[lindex $row 0] >= $target} break
    set drv [driver_of [lindex $row 1]]
    if {$drv ne "" && [string match *_SL [[$drv getMaster] getName]]} { dict incr drivers [$drv getName] }
  }
  dict for {name count} $drivers {
    set inst [$block findInst $name]
    regsub {_SL$} [[$inst getMaster] getName] {_R} twin
    if {[$db findMaster $twin] eq "NULL"} { puts "no $twin"; continue }
    puts "  swap $name [[$inst getMaster] getName] -> $twin ($count early sinks)"
    $inst swapMaster [$db findMaster $twin]
    lappend swaps $name
  }
  set f [open /var/cache/vdcm/study/skew_vt_swaps.txt w]; puts $f [join $swaps "\n"]; close $f
}
set rows [sinks]
puts [format "%s after: earliest %.1f at %s, latest %.1f at %s, skew %.1f" $corner [lindex $rows 0 0] [[[lindex $rows 0 1] getInst] getName] [lindex $rows end 0] [[[lindex $rows end 1] getInst] getName] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
# the delayed flops: loads of the swapped drivers
set delayed {}
foreach name $swaps {
  set inst [$block findInst $name]
  foreach it [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$it isInputSignal]} { lappend delayed [[$it getInst] getName] }
  }
}
set dpins {}; set cpins {}
foreach name $delayed {
  set p [get_pins -quiet "$name/D"]; if {$p ne ""} { lappend dpins $p }
  set p [get_pins -quiet "$name/CLK"]; if {$p ne ""} { lappend cpins $p }
}
puts "delayed sinks [llength $delayed], data pins [llength $dpins]"
# Pin slacks of the delayed flops (find_timing_paths crashed after swapMaster in this session)
set worst_hold 1e9; set worst_hold_pin ""; set worst_setup 1e9
foreach p $dpins {
  set h [get_property $p slack_min]; set st [get_property $p slack_max]
  if {$h ne "INF" && $h < $worst_hold} { set worst_hold $h; set worst_hold_pin [get_full_name $p] }
  if {$st ne "INF" && $st < $worst_setup} { set worst_setup $st }
}
puts [format "%s worst hold into the delayed flops %.1f at %s, worst setup into them %.1f" $corner $worst_hold $worst_hold_pin $worst_setup]
set worst 0.0
foreach p $cpins { set sl [get_property $p slew_max_rise]; if {$sl > $worst} { set worst $sl } }
puts [format "%s largest clock slew at the delayed flops %.1f ps" $corner $worst]
