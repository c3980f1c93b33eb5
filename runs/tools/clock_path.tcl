# Study script of runs r24 and r25 (run from the project root): DB=... PINS="{pin} ..." openroad -exit runs/tools/clock_path.tcl
# Walks the clock path back from each pin to the port, with arrivals at SS (placement estimates, or SPEF=...) and cell locations.
# Clock path to one register clock pin at SS, placement estimates, with cell locations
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
# With SPEF=..., the routed parasitics (nets named like an instance are renamed first, as read_spef needs)
if {[info exists ::env(SPEF)]} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { set new ${name}_net; while {[[ord::get_db_block] findNet $new] ne "NULL"} { append new _ }; $net rename $new }
  }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
foreach pin_name $::env(PINS) {
  puts "== $pin_name"
  lassign [split $pin_name /] inst_name mterm
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  set iterm [$inst findITerm $mterm]
  while {1} {
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    puts [format "  %8.1f  %-70s %-22s %7.1f %7.1f fanout %d" $arrival [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [[$iterm getNet] getITerms]]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { puts "  port [[lindex [$net getBTerms] 0] getName]"; break }
    # the driver's output: arrival and slew, and the net's routed length by layer
    set out_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set lengths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set layer_len [dict create]
      set last_point ""
      while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} { set last_point "" }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          set point [$decoder getPoint]
          set layer [[$decoder getLayer] getName]
          if {$last_point ne ""} {
            dict incr layer_len $layer [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
          }
          set last_point $point
        }
        if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} { set last_point "" }
      }
      dict for {layer len} $layer_len { lappend lengths "$layer [format %.1f [ord::dbu_to_microns $len]]" }
    }
    puts [format "            driver out %7.1f slew %5.1f, net [$net getName] [$net getNonDefaultRule] wire {%s}" [get_property $out_pin arrival_max_rise] [get_property $out_pin slew_max_rise] [join $lengths ", "]]
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] { if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input } }
    if {$iterm eq ""} { puts "  stop at [$inst getName]"; break }
  }
}
