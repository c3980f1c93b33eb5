# vdcm_decoder functional mode

# Times are in ps and capacitances in fF, the units of the cell libraries.

# clk_core
# 1,176 ps in func. The 1.0 GHz grade's mode func_1g reads constraints/func_1g.sdc first, which sets
# ::core_period_ps to 1,000, and every bound below that counts the core period (the crossings, the resets,
# the test pins and the scan ports of clk_core) then counts 1,000 ps.
if {[info exists ::core_period_ps]} {
  set core_period $::core_period_ps
} else {
  set core_period 1176
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_link
set link_period 3333
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup 100 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# clk_px
set px_period 1818
create_clock -name clk_px -period $px_period [get_ports clk_px]
set_clock_uncertainty -setup 55 [get_clocks clk_px]
set_clock_uncertainty -hold 8 [get_clocks clk_px]

# Forwarded lane clocks
# Each tx_clk pin is clk_px through the inverter in clock_forward, so each lane clock is generated on its
# own port and inverted.
foreach lane {0 1 2 3} {
  create_generated_clock -name tx_clk$lane -source [get_ports clk_px] -divide_by 1 -invert [get_ports "tx_clk\[$lane\]"]
  set_clock_uncertainty -setup 55 [get_clocks tx_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk$lane]
}

# clk_ring
set ring_period 10000
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold scan enable and test mode low, so that functional paths are timed and the reset bypass is off. The flow
# sets test_pins_free to leave both pins free, so that placement and repair also see shift paths.
if {![info exists ::test_pins_free] || !$::test_pins_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# SRAM macros
# The macros have a typical-corner Liberty only, so their delays carry 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# at_mean_arrival scans every register clock pin of its clock, so each clock's reference is found once per
# reading of this file and reused by every port that counts from it.
set ::port_references [dict create]
proc port_reference {clock} {
  if {![dict exists $::port_references $clock]} {
    dict set ::port_references $clock [at_mean_arrival $clock]
  }
  return [dict get $::port_references $clock]
}

# Link port (west)
set link_inputs [get_ports {link_data* link_valid link_start}]
set_input_delay {*}[port_reference clk_link] -max 1600 $link_inputs
set_input_delay {*}[port_reference clk_link] -min 0 $link_inputs
set_output_delay {*}[port_reference clk_link] -max 1600 [get_ports link_ready]
set_output_delay {*}[port_reference clk_link] -min 0 [get_ports link_ready]

# Lane ports (east)
# The lane window is specified at the pins against each lane's own tx_clk, so these delays take no mean arrival.
foreach lane {0 1 2 3} {
  set lane_pins "tx_valid\[$lane\]"
  for {set bit [expr {30 * $lane}]} {$bit < 30 * $lane + 30} {incr bit} {
    lappend lane_pins "tx_data\[$bit\]"
  }
  set_output_delay -clock tx_clk$lane -max 700 [get_ports $lane_pins]
  set_output_delay -clock tx_clk$lane -min -700 [get_ports $lane_pins]
}

# Ring port (north)
set_input_delay {*}[port_reference clk_ring] -max 4000 [get_ports ring_in*]
set_input_delay {*}[port_reference clk_ring] -min 0 [get_ports ring_in*]
set_output_delay {*}[port_reference clk_ring] -max 4000 [get_ports ring_out*]
set_output_delay {*}[port_reference clk_ring] -min 0 [get_ports ring_out*]

# Scan ports (south)
# Chains 0 to 4 shift on clk_core, 5 on clk_link, 6 on clk_px and 7 on clk_ring.
foreach {clock period chains} [list clk_core $core_period {0 1 2 3 4} clk_link $link_period 5 clk_px $px_period 6 clk_ring $ring_period 7] {
  set scan_inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
  set scan_outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
  set_input_delay {*}[port_reference $clock] -max [expr {0.4 * $period}] $scan_inputs
  set_input_delay {*}[port_reference $clock] -min 0 $scan_inputs
  set_output_delay {*}[port_reference $clock] -max [expr {0.4 * $period}] $scan_outputs
  set_output_delay {*}[port_reference $clock] -min 0 $scan_outputs
}

# Test pins
# Under case analysis these delays are idle. With the pins free in the flow, paths into the other domains fall
# under the core crossings below.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}[port_reference clk_core] -max [expr {0.4 * $core_period}] $test_pins
set_input_delay {*}[port_reference clk_core] -min 0 $test_pins

# Give the free test pins the shift budget
# In the flow both pins change only between shift and capture, under the 100 MHz shift clock, and sign-off
# holds them constant in both modes. Timed at the core period, their 17,000-load nets failed setup by 136 ps
# after the clock tree and held back repair of the functional paths.
if {[info exists ::test_pins_free] && $::test_pins_free} {
  set_max_delay 6000 -from $test_pins
}

# Resets
# The reset pins are asynchronous and reach only the reset synchronizers, which assert at once and release
# through two flops. Bound the delay to them, and check no hold, since no edge of any clock samples them as data.
set reset_pins [get_ports {rst_core_n rst_link_n rst_px_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Link FIFO crossing
# Gray pointers and FIFO words pass between clk_link and clk_core, and the receiver reads a word only after its
# synchronized pointer. Bound each path to the core period without clock latency, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# Lane FIFO crossing
# Gray pointers and lane words pass between clk_core and clk_px, and the reader takes a word only after its
# synchronized pointer. Bound each path to the core period without clock latency, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_px]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_px]
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks clk_core]

# Configuration ring crossing
# Toggles pass through synchronizers, and the held configuration and status words are copied only after their
# toggle has been seen. Bound each path to the core period without clock latency, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
