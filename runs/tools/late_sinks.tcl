# Study script of runs r23 to r25 (run from the project root): DB=... [SPEF=...] openroad -exit runs/tools/late_sinks.tcl
# Arrival of every clk_core register clock pin at SS with func.sdc (5% derate), placement estimates or SPEF,
# counts over 300 to 340 ps, the parents of the 400 latest sinks and the 31 latest.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] { read_liberty $lib }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { set new ${name}_net; while {[[ord::get_db_block] findNet $new] ne "NULL"} { append new _ }; $net rename $new }
  }
  read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match {*DF*} [$master getName]]} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
  set arrival [get_property $pin arrival_max_rise]
  set net [$clk getNet]
  set driver ""
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
  set parent ""
  if {$driver ne ""} {
    foreach input [$driver getITerms] { if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
      foreach other [[$input getNet] getITerms] { if {[$other isOutputSignal]} { set parent [[$other getInst] getName] } } } }
  }
  lappend rows [list $arrival [$inst getName] [expr {$driver eq "" ? "-" : "[$driver getName] [[$driver getMaster] getName]"}] $parent]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach limit {300 310 320 325 330 335 340} {
  set n 0; foreach row $rows { if {[lindex $row 0] > $limit} { incr n } }
  puts "sinks over $limit ps: $n"
}
set byparent [dict create]
foreach row [lrange $rows 0 399] { dict incr byparent [lindex $row 3] }
puts "parents of the 400 latest sinks:"
foreach {parent count} [lsort -stride 2 -index 1 -integer -decreasing $byparent] { puts "  $parent $count" }
foreach row [lrange $rows 0 30] { puts [format "%7.1f %s | %s | %s" {*}$row] }
