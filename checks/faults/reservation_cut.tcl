# M7 reservation fault

# Remove every other reserved stripe
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set stripes 0
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    if {[incr stripes] % 2 == 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
if {$removed == 0} {
  puts "reservation_cut: no M7 stripe found"
  exit 1
}
puts "reservation_cut: removed $removed of $stripes M7 stripes"
write_db $::env(FAULT_OUTPUT)
