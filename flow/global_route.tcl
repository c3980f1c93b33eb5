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
# Clock trunk nets (the router's non-leaf clock nets: those without a
# register clock pin) run on M5 to M7, and leaf nets on the signal layers.
# With M4 allowed, the trunk from the clk_core pin to the tree's root ran
# 137 um on default-width M4 and took 46 ps, and a level-5 net 40 um more
# (run r25, 346.8 ps of routed insertion). Global routing of r25's tree with
# M5 to M7 gave 269.3 ps of latest clk_core arrival with global routing
# parasitics, against 327.1 ps with M4 to M7 (run r26). Placement's
# routability estimate, set in the floorplan, keeps M4 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7

# Route the clock trunks wide
# Trunk nets, which feed tree buffers and clock gates rather than flops, take
# the first wide width of each layer's width table, five times the minimum,
# with the spacing that the table asks beside it. Their resistance then falls
# fivefold, so insertion delay grows less from placement estimates to the
# routed layout (534 to 609 ps in r08). Leaf nets keep the default rule.
# M4 keeps the default width: every routing layer of the kit allows only
# rectangles (RECTONLY), and where a wide M4 trunk met a via down to a pin
# the router left 27 "Rect Only" violations on eight trunk nets that no
# further iteration removed (run r17). M4 carries the trunks' short drops to
# their pins, and M5 to M7 the long runs.
create_ndr -name clock_trunk \
  -width {M5 0.12 M6 0.16 M7 0.16} \
  -spacing {M5 0.072 M6 0.072 M7 0.072}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(SDF|DFF|fake)} [[[$pin getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunk nets on the wide rule: $trunks"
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

# Report the prediction loop after each step
# The loop ends on the current registers of each slice's reconstruction.
set loop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {recon\.current\\?\[[0-9]+\\?\]_reg$} [$inst getName]]} {
    lappend loop_pins [get_pins "[$inst getName]/D"]
  }
}
proc report_step {step} {
  set line [format "Step %-20s" $step]
  foreach {name pins} [list clk_core {} loop $::loop_pins] {
    if {$pins eq ""} {
      set worst [find_timing_paths -path_delay max -scenes slow -path_group clk_core -group_path_count 1]
    } else {
      set worst [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1]
    }
    set path [lindex $worst 0]
    append line [format "  %s WNS %7.1f ps at %s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $line
}
report_step "global routing"

# Count hold misses at FF on scan inputs and on other pins
proc report_hold_split {title} {
  set scan 0
  set functional 0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 8] {
    if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
      incr scan
    } else {
      incr functional
    }
  }
  puts "$title: hold slack below 8 ps at FF on $scan scan inputs and $functional other endpoints"
}
report_hold_split "Before hold repair"

# Apply the SLVT rule
# The swaps go through odb, which leaves the estimator with invalid nets that
# an estimate from global routing does not clear (EST-0104 in repair_design
# on r14). An estimate from placement clears them, and the estimate from
# global routing then replaces it.
source [file dirname [info script]]/slvt_rule.tcl
apply_slvt_rule
estimate_parasitics -placement
estimate_parasitics -global_routing
report_step "SLVT rule"

# Repair slew, setup and hold
# Setup carries 30 ps, the gap between global routing and the sign-off's
# extraction on r08 (-67.0 against -97.2 ps), and hold buffers keep it. Hold
# is first repaired here. Its margin covers flat sign-off timing, which reads
# hold a few ps worse than the flow, and sets the buffer count, because most
# scan shift paths between neighbouring flops have under 15 ps of hold
# slack: after the tree, 8 ps gave 3,010 buffers and 15 ps gave 7,125.
repair_design
report_step "slew repair"
repair_timing -setup -setup_margin 30 -repair_tns 100
report_step "setup repair"
repair_timing -hold -hold_margin 8 -setup_margin 30 -max_buffer_percent 20
report_step "hold repair"
report_hold_split "After hold repair"

# Count the hold buffers by the pin they feed
set scan_buffers 0
set functional_buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set scan_load 0
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[string match hold* [[$pin getInst] getName]]} {
        lappend nets [[[$pin getInst] getFirstOutput] getNet]
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        set scan_load 1
      }
    }
  }
  if {$scan_load} {
    incr scan_buffers
  } else {
    incr functional_buffers
  }
}
puts "Hold buffers: $scan_buffers feed scan inputs, $functional_buffers feed other pins"

# Repair slew once more
# Hold buffers are weak drivers, and on r10 they left 236 scan inputs with up
# to 577 ps of slew against the 320 ps limit.
repair_design
report_step "second slew repair"
global_route -start_incremental
detailed_placement
report_step "legalization"
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_step "incremental routing"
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
