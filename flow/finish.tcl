# Final database and netlist

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the routed database
# It is the functional ECO's, or after a full flow the hold threshold stage's. Nothing here is timed, so
# no library is read. Timing of the extracted layout follows in final_timing.tcl, one corner a session.
read_db $::env(FINISH_DB)
set block [ord::get_db_block]

# Rename nets that share an instance's name
# The clock root buffer and its output net were created under one name, and
# Verilog readers reject a net and a cell of the same name in one module.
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
puts "Nets renamed apart from instances: $renamed"

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

# Check the routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Nets without wires: $unrouted"
if {$unrouted > 0} {
  puts "Error: $unrouted nets are not routed"
  exit 1
}
check_antennas -report_file $build/6_final_antennas.rpt

# Extract the routed wires
# The parasitics go to a SPEF for the timing sessions, because those that
# extract_parasitics leaves in memory do not reach the timer, which then read
# r08's setup 232 ps better than the sign-off did. The vias get the
# resistances of the platform's RC settings first, because the technology
# LEF has none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Draw the routed layout
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $build/6_final.png
