r02: trial floorplan and placement
==================================

``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl`` ran on the
netlist of r01 at 4 threads. The macro finder first stopped on the real
instance names (the trial scripts had been written against a stand-in
netlist), and its name patterns were widened before this run.

Outline, as the floorplan script derived it from the scan netlist::

   standard cells         64464 cells    10996.3 um2 (scan flops included)
   macros                     8          12295.6 um2
   core at 53%                          43946.9 um2
   core                 266.868 x  164.700 um = 43953.2 um2, 610 rows
   die                  271.188 x  169.020 um, aspect 1.604, margin 2.16 um
   M7: 1408 of 4237 tracks reserved (33.2%)

The plan's estimate was 242 x 151 um. The measured standard-cell area of
10,996 um2 against the estimated 7,000 um2 makes the outline about 10% wider
and taller.

Placement (timing driven, ideal clocks, repair_design, no timing repair)::

   Timing at SS, placed, ideal clocks
     clk_core   WNS -51.96 ps  TNS  -2284.8 ps  failing endpoints 88
     clk_link   WNS 1325.19 ps
     clk_px     WNS  784.53 ps
     tx_clk2    WNS  -41.30 ps  TNS    -43.9 ps  failing endpoints 2
     clk_ring   WNS 5398.60 ps
   Design area 23472 um^2 53% utilization.
   Placed cells (taps and macros excluded): 63756
   chain 0 .. 4  clk_core   3241, 3241, 3240, 3240, 3240 flops
   chain 5       clk_link   1064 flops
   chain 6       clk_px      145 flops
   chain 7       clk_ring     94 flops

The worst clk_core path is the prediction loop: a select register with a
fanout of 26 through two placement buffers, the predictor multiplexer, an
11-bit ripple adder of MAJ cells and the clamp, into the line-buffer write
data (1,135 ps arrival against 1,141 ps required). It is within the 5% of the
period (-59 ps) that the trial allows before any timing repair, so the RTL
was not changed for it. The tx_clk2 miss is the lane window with ideal
clocks: the forwarded clock and the output flops get their real arrivals
only from the clock tree.

The placed count of 63,756 cells is the figure for the cell estimate (design
review DR-14). Hold buffers come with the clock tree stage.

The run's last step, the layout picture, stopped with GUI-0077 (no display);
the database had been written. Not checked in this run: clock trees, hold,
routing.
