# Detailed routing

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
read_db $build/5_1_grt.odb

# Stop if setup is far from met
# A miss of more than the limit would take another placement or clock tree
# pass, not the detailed router's time. The limit is the flow's setting
# ROUTE_SETUP_LIMIT_PS, -20 ps unless a run names another.
set route_setup_limit $::env(ROUTE_SETUP_LIMIT_PS)
set gate [open $build/5_1_grt_slack.txt]
set gate_lines [split [string trim [read $gate]] "\n"]
close $gate
if {[llength $gate_lines] != 4} {
  puts "Error: 5_1_grt_slack.txt holds [llength $gate_lines] clocks, not 4"
  exit 1
}
foreach line $gate_lines {
  if {![regexp {^(clk_[a-z]+) (-?[0-9.]+)$} $line -> clock slack]} {
    puts "Error: unreadable line in 5_1_grt_slack.txt: $line"
    exit 1
  }
  puts [format "%s setup WNS after global routing %.1f ps, limit %.1f ps" $clock $slack $route_setup_limit]
  if {$slack < $route_setup_limit} {
    puts "Error: $clock misses the limit for detailed routing"
    exit 1
  }
}

read_sdc $build/5_1_grt.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Fill every row
# Decap cells are placed ahead of detailed routing, so the router sees their
# metal. Each threshold flavor needs fill cells of its own implant.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route in detail
# Signals stay on M2 to M7, and M8 and M9 carry the supply mesh only.
set_routing_layers -signal M2-M7 -clock M5-M7
set_thread_count $::env(DETAIL_ROUTE_THREADS)
detailed_route \
  -output_drc $build/5_route_drc.rpt \
  -output_maze $build/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $build/5_route_antennas.rpt

write_db $build/5_route.odb
write_sdc $build/5_route.sdc
