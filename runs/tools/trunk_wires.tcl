# Wire entries and shapes of each clock trunk net in one database
#
# DB names the database and OUT the file; each line gives a net on a
# non-default rule, its wire's count of entries and its count of shapes.
# Run r29 compared 5_3_skew.odb and 5_4_hold.odb with it.
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set w [$net getWire]
    puts $out "[$net getName] [$w length] [$w count]"
  }
}
close $out
