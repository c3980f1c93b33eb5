# Workload power estimate before detailed routing

set platform $::env(PLATFORM_DIR)
set check $::env(CHECK_DIR)
set allowance_mw $::env(MACRO_ALLOWANCE_MW)

# Read the typical corner
# The sequential views are the power check's own copies, as it reads them.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
  set sequential $check/liberty$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  if {![file readable $sequential]} {
    puts "power_estimate: FAIL, $sequential is missing"
    exit 1
  }
  read_liberty $sequential
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $check/layout/final.odb
set block [ord::get_db_block]

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) { read_sdc $sdc }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Annotate parasitics
# A SPEF reproduces the power check on a routed layout. Before routing, wires
# are estimated from placement with clock wires on M5, as the tree stage does.
if {[info exists ::env(SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  puts "power_estimate: parasitics from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "power_estimate: parasitics estimated from placement"
}

# Annotate the workload's activity
set activity $check/activity/activity.tcl
if {![file readable $activity]} {
  puts "power_estimate: FAIL, $activity is missing"
  exit 1
}
namespace eval ::so {}
source $activity

# Sum the power by class
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach class {macro clock other} {
  foreach part {internal switching leakage} { set sum($class,$part) 0.0 }
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[[$block getDb] findMaster $cell] ne "NULL" && [[[$block getDb] findMaster $cell] isBlock]} {
    set class macro
  } else {
    set class other
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
      if {[llength [get_property $pin clocks]]} { set class clock }
    }
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  set sum($class,internal) [expr {$sum($class,internal) + $internal}]
  set sum($class,switching) [expr {$sum($class,switching) + $switching}]
  set sum($class,leakage) [expr {$sum($class,leakage) + $leakage}]
}
set total $allowance_mw
foreach class {macro clock other} {
  set class_mw [expr {1e3 * ($sum($class,internal) + $sum($class,switching) + $sum($class,leakage))}]
  set total [expr {$total + $class_mw}]
  puts [format "power_estimate: %-6s %8.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $class $class_mw \
    [expr {1e3 * $sum($class,internal)}] [expr {1e3 * $sum($class,switching)}] [expr {1e3 * $sum($class,leakage)}]]
}
puts [format "power_estimate: total %.3f mW with the macro allowance of %.1f mW" $total $allowance_mw]
