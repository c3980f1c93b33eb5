r24: the flow against func_1g, to global routing
================================================

r24 is ``make grt`` of commit a64b3fe: release 1.0's flow with one change,
its constraints. Every stage from the floorplan on reads
constraints/func_1g.sdc ahead of constraints/func.sdc, so clk_core is
1,000 ps for placement, the SLVT rule, the tree's repairs and global
routing. It was judged at global routing and stopped there, because the
clock tree broke the skew limit.

Synthesis
---------

Synthesis reads no constraints. ABC's delay target was tried at 560 ps in
place of 700 ps (four fifths of the 700 ps that a 1,000 ps cycle leaves
after uncertainty, clock-to-output, setup and derates): the netlist came
out byte for byte the same as release 1.0's, 63,893 cells, because ABC's
mapping reaches 705 ps on its worst path whatever target below that it is
given. The target stays at 700 ps and the netlist is release 1.0's.

Placement, tree and global routing
----------------------------------

The SLVT rule swaps every cell with less than 235 ps of setup slack at SS.
At 1,000 ps that is the set that had less than 411 ps at 1,176 ps, so the
rule swapped 8,369 cells after placement, against 1,430 in release 1.0's
flow (rebuilt in r23), 3,281 more after the tree and 1,325 after global
routing. From build/vdcm_decoder/place.log, cts.log and global_route.log::

   placed, ideal clocks   clk_core WNS  232.3 ps  (SLVT rule: 8369 cells)
   tree, after repair     slow max clk_core  WNS   77.6 ps   fast min clk_core  WNS  -13.8 ps (25)
                          Cells after tree and repair: 67157, SLVT 12911 (19.2%)
   global routing         Step SLVT rule  clk_core WNS 64.6 ps   loop WNS 68.7 ps
                          fast min clk_core  WNS  6.9 ps (0 failing)
                          overflow 0, 661,735 um of wire in the global route

Setup at 1,000 ps therefore held with 64.6 ps to spare at global routing,
the worst path from the line buffer window into a pixel register
(slice[1].decoder.lines.pix_data[50]) and the prediction loop at 68.7 ps.
The tree and global routing added 1,543 and 111 hold buffers.

The clock tree
--------------

The project's clock tree check on 4_cts.odb (placement estimates, clock
wires on M5) failed skew::

   clk_core  16710  260.2  342.4  82.3 FAIL skew
             latest slice[0].decoder.recon.current[404]_reg/CLK

Release 1.0's tree, rebuilt in r23, read 265.6 to 330.8 ps (65.2 ps) on
the same check. Every one of the 400 latest sinks of r24 sits under one of
seven last tree nets over the prediction loop's registers of slice 0
(runs/tools/late_sinks.tcl), and the clock path to the latest
(runs/tools/clock_path.tcl) shows where the time goes::

   342.4  current[404]_reg/CLK                   SDFHx1      (18.0, 121.2)
   299.0  current_slots[0].gate.icg/CLK          ICGx5       (24.7, 121.5)
   245.4  clkbuf_7_45__f_clk_core_root_1/A       BUFx16f     (33.7,  97.2)   net of 12 clock gates
   188.6  clkbuf_5_11_0_clk_core_root/A          BUFx16f     (54.9,  79.9)

The last tree buffer drove 12 clock gates of 17 or 18 flops each, all
ICGx5, the top of the balancing ladder, placed up to 37 um away. The tree
stage was cut into clusters of at most 12 loads, and the later move of
outlying drivers (up to 14 pins on the new net) had gathered gates onto
it. The fixes are r25's.
