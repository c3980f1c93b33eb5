# Study script of run r26 (run from the project root):
#   DB=.../4_cts.odb SDC=.../4_cts.sdc CLOCK_LAYERS=M4-M7 THREADS=4 openroad -exit runs/tools/grt_clock.tcl
# Global routing of a tree-stage database as the flow's global routing step does it (layers, trunk rule,
# adjustment), with the clock layers given, then clk_core sink arrivals at SS from global routing
# parasitics: the latest sinks, counts over 320 to 345 ps, the skew, and the routed trunk length by layer.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] { read_liberty $lib }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5 0.072 M6 0.072 M7 0.072}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(SDF|DFF|fake)} [[[$pin getInst] getMaster] getName]]} { set trunk 0; break }
  }
  if {$trunk && [llength [$net getITerms]] > 1} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set rows {}
foreach pin [get_pins -hierarchical */CLK] { }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set names [expr {[$master isBlock] ? {clk rclk wclk} : {CLK}}]
  if {![$master isBlock] && ![string match {*DF*} [$master getName]]} continue
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
    lappend rows [list [get_property $pin arrival_max_rise] [$inst getName]/$name]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clk_core sinks %d, latest %.1f ps, earliest %.1f ps" [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
foreach limit {320 325 330 335 340 345} {
  set n 0; foreach row $rows { if {[lindex $row 0] > $limit} { incr n } }
  puts "sinks over $limit ps: $n"
}
foreach row [lrange $rows 0 9] { puts [format "  %7.1f %s" {*}$row] }
