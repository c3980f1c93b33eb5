# Database for the power check at an earlier stage

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Rename nets that share an instance's name
# The netlist writer of the power check rejects a net and a cell of one name,
# which the finish stage otherwise renames.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "power_stage: $renamed nets renamed apart from instances"
write_db $::env(POWER_DB)
