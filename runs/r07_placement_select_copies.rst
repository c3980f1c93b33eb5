r07: placement with the select copies and two placement passes
===============================================================

The RTL of ed913ff (one predict_select copy for each colour component, kept
apart in synthesis) and the placement script with the default two
timing-driven passes ran through make synth, floorplan, pdn and place at 4
threads, into a build folder of its own.

::

   cells 63893
   logic_cells 59694
   Chip area for module '\vdcm_decoder': 21804.071480
   standard cells         64722 cells    11043.9 um2 (scan flops included)
   core                 266.544 x  165.240 um = 44043.7 um2, 612 rows
   die                  270.864 x  169.560 um, aspect 1.597, margin 2.16 um
   utilization         52.99%
   High-fanout nets split with 1056 buffers
   wns max -36.2
     clk_core   WNS     15.7 ps  TNS        0.0 ps  failing endpoints 0
     clk_link   WNS   1319.4 ps
     clk_px     WNS    772.2 ps
     tx_clk0    WNS     -4.6 ps  TNS       -4.6 ps  failing endpoints 1
     tx_clk3    WNS    -36.2 ps  TNS      -36.2 ps  failing endpoints 1
     clk_ring   WNS   5405.5 ps
   Design area 23557 um^2 53% utilization.
   Unconstrained endpoints: none besides the clock sources
   Placed cells (taps and macros excluded): 63894

Before and after, clk_core at SS with ideal clocks:

============  ==========  ==========  ==================
Run           WNS ps      TNS ps      failing endpoints
============  ==========  ==========  ==================
r02           -52.0       -2,284.8    88
r03           -347.7      -173,985.8  1,483
r07           +15.7       0           0
============  ==========  ==========  ==================

The worst clk_core path is still the prediction loop, now from one select
copy with a fanout of 9 and one buffer (298 ps to the first multiplexer gate
instead of 687). The two lane misses are the window with ideal clocks; the
lanes get their real arrivals from the clock tree, as in r04. scan_en is now
split into buffered groups of 32 loads before placement.

Not run on this database: the clock tree, routing, the early sign-off and
the floorplan check (both passed on r03's database from the same scripts).
