# Study script of run r26 (run from the project root): DB=... [SPEF=...] openroad -exit runs/tools/macro_clocks.tcl
# For each macro clock pin: arrival at SS with func.sdc (placement estimates or SPEF), the pin's place, the
# macro's box and orientation, its cluster buffer's place and master, and the buffer's driver and that driver's input arrival.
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
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
proc um {v} { return [format %.1f [ord::dbu_to_microns $v]] }
proc driver_of {net} {
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { return $other } }
  return ""
}
proc arrival {iterm} {
  return [format %.1f [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] box ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk} || [$pin getNet] eq "NULL"} continue
    set pbox [$pin getBBox]
    set drv [driver_of [$pin getNet]]
    set buf [$drv getInst]
    lassign [$buf getLocation] bx by
    set bin [$buf findITerm A]
    set parent [driver_of [$bin getNet]]
    set pinst [$parent getInst]
    lassign [$pinst getLocation] px py
    puts "  [[$pin getMTerm] getName] at ([um [$pbox xMin]] [um [$pbox yMin]]) arrival [arrival $pin]; buffer [$buf getName] [[$buf getMaster] getName] at ([um $bx] [um $by]) in [arrival $bin]; parent [$pinst getName] [[$pinst getMaster] getName] at ([um $px] [um $py]) in [arrival [$pinst findITerm A]], loads [llength [[$bin getNet] getITerms]]"
  }
}
