# Timing of the extracted layout

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(NUM_THREADS)

# Read one corner
# With two corners in one session a generated clock's latency mixes them, so
# each corner is timed alone, as the sign-off does.
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb

# Read the constraints of one functional mode and the parasitics
# func_1g is func with clk_core at 1,000 ps: its first file sets the period.
set ::clock_tree_built 1
foreach sdc [dict get {func {constraints/func.sdc} func_1g {constraints/func_1g.sdc constraints/func.sdc}} $mode] {
  read_sdc $sdc
}
read_spef $build/6_final.spef

# Report each clock
puts "\nTiming of the extracted layout in $mode at $corner"
foreach delay {max min} {
  foreach clock {clk_core clk_px clk_link clk_ring tx_clk0 tx_clk1 tx_clk2 tx_clk3} {
    set worst [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing [find_timing_paths -path_delay $delay -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "  %-7s %-2s %-3s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" $mode $corner $delay $clock \
      $wns $tns [llength $failing]]
  }
}
report_checks -path_delay max -path_group clk_core -group_path_count 1 -digits 1
report_checks -path_delay min -path_group clk_core -group_path_count 1 -digits 1
report_clock_skew -setup -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
