# SLVT swap fault

# Read the database
# openroad passes no arguments to a script, so they come from the environment.
set share 40.0
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the cells that the SLVT check counts
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil($share / 100.0 * [llength $cells]))}]
puts "slvt_swap: [llength $cells] cells, $slvt SLVT, $wanted wanted"

# Swap LVT and RVT cells to their SLVT twins until the share is reached
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    continue
  }
  incr slvt
  incr swapped
}
puts [format "slvt_swap: %d cells swapped, SLVT now %d of %d (%.1f%%)" $swapped $slvt [llength $cells] \
  [expr {100.0 * $slvt / [llength $cells]}]]
if {$slvt < $wanted} {
  puts "slvt_swap: Error, too few cells have an SLVT twin"
  exit 1
}

# Write the damaged copy
write_db $::env(FAULT_OUTPUT)
puts "slvt_swap: written $::env(FAULT_OUTPUT)"
