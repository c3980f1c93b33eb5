# Study script of run r23: DB=... INST=... MARGIN_UM=... openroad -exit runs/tools/neighbors.tcl
# List the instances around one instance in a database: name, master, x, y, orientation, status
set inst_name $::env(INST)
read_db $::env(DB)
set block [ord::get_db_block]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} { puts "no instance $inst_name"; exit 1 }
set box [$inst getBBox]
set margin [ord::microns_to_dbu $::env(MARGIN_UM)]
set x1 [expr {[$box xMin] - $margin}]; set x2 [expr {[$box xMax] + $margin}]
set y1 [expr {[$box yMin] - [ord::microns_to_dbu 0.27]}]; set y2 [expr {[$box yMax] + [ord::microns_to_dbu 0.27]}]
foreach other [$block getInsts] {
  set b [$other getBBox]
  if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
    puts [format "%-70s %-24s %8.3f %8.3f %8.3f %8.3f %-3s %s" [$other getName] [[$other getMaster] getName] \
      [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] [ord::dbu_to_microns [$b xMax]] [ord::dbu_to_microns [$b yMax]] \
      [$other getOrient] [$other getPlacementStatus]]
  }
}
