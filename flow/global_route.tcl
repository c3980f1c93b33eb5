# Global routing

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
read_db $build/4_cts.odb

# Read the constraints written after the tree
# They carry the reference pins that the project SDC chose for the port
# budgets, which are slow to find again on the whole register set.
read_sdc $build/4_cts.sdc

# Give the test pins the shift budget
# Scan enable and test mode are left free in the flow so that shift paths get
# hold repair, but they change only between shift and capture at 100 MHz, and
# sign-off holds them constant in both modes. Timed at the core period, their
# 17,000-load nets failed setup by 136 ps after the clock tree and would hold
# back detailed routing.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
set block [ord::get_db_block]

proc report_slack {} {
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
  }
}

# Repair slew and capacitance from the tree step
estimate_parasitics -placement
repair_design
detailed_placement

# Set the routing layers
# Signals use M2 to M7, and M8 and M9 carry the supply mesh only. A tenth of
# each layer is held back. With a quarter, as in placement, the vertical
# layers over the line buffer pairs overflowed, and the extra passes were
# slow to clear it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(ROUTE_THREADS)
set_global_routing_layer_adjustment M2-M7 0.10

# Route globally
# Global routing stops with an error where overflow remains, so detailed
# routing starts only on a clean global route.
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

# Repair with global routing parasitics
set_thread_count $::env(NUM_THREADS)
estimate_parasitics -global_routing
puts "\nTiming after global routing"
report_slack
# Setup carries 30 ps, the gap between global routing and the sign-off's
# extraction on r08 (-67.0 against -97.2 ps), and hold buffers keep it. Hold
# is first repaired here. Its margin covers flat sign-off timing, which reads
# hold a few ps worse than the flow, and sets the buffer count, because most
# scan shift paths between neighbouring flops have under 15 ps of hold
# slack: after the tree, 8 ps gave 3,010 buffers and 15 ps gave 7,125.
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 30 -max_buffer_percent 20

# Repair slew once more
# Hold buffers are weak drivers, and on r10 they left 236 scan inputs with up
# to 577 ps of slew against the 320 ps limit.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
puts "\nTiming after repair at global routing"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_1_grt.odb
write_sdc $build/5_1_grt.sdc

# Record the setup slack for the detailed routing gate
# The lane clocks are left out: with both corners in one session their
# latency mixes the corners, and checks/lanes.tcl times them one corner at a
# time.
set gate [open $build/5_1_grt_slack.txt w]
foreach clock {clk_core clk_px clk_link clk_ring} {
  set worst [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
  if {[llength $worst] > 0} {
    puts $gate [format "%s %.1f" $clock [get_property [lindex $worst 0] slack]]
  }
}
close $gate
