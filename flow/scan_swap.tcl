# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Swap every plain flop for the scan flop of the same drive
# SDFH has the pins of DFFHQN plus SE and SI, but swapMaster wants identical
# pins, so each flop is rebuilt under its own name with its nets. Until the
# chains are stitched, each group of 32 flops has its scan inputs on a tie of
# its own, because a net with thousands of loads slows every timing update.
set swapped 0
set skipped 0
set by_name [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]]
foreach item $by_name {
  set inst [lindex $item 1]
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr skipped
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      puts "Error: $master [$inst getName] has no scan replacement"
      exit 1
    }
    continue
  }
  if {$swapped % 32 == 0} {
    set tie_name scan_tie_[expr {$swapped / 32}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan replacement: $swapped flops swapped, $skipped reset synchronizer flops kept"
