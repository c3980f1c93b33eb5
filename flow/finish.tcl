# Final database and netlist

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow and fast corners
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${name}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $build/5_route.odb
read_sdc $build/5_route.sdc
source $platform/setRC.tcl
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

# Extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "\nTiming of the extracted layout"
foreach corner {slow fast} {
  foreach delay {max min} {
    foreach clock {clk_core clk_px clk_link clk_ring tx_clk0 tx_clk1 tx_clk2 tx_clk3} {
      set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock -group_path_count 1]
      if {[llength $worst] == 0} {
        continue
      }
      set wns [get_property [lindex $worst 0] slack]
      set tns 0.0
      set failing [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts [format "  %-4s %-3s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" $corner $delay $clock \
        $wns $tns [llength $failing]]
    }
  }
  report_clock_skew -setup -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
