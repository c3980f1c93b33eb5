r17: routed layout with the SLVT rule, re-centred lanes and hold after the tree
================================================================================

r17 is the flow of ffa5c10 on the placement of r14 (90b9b04 scripts, 63,969
placed cells, 1,430 swapped to SLVT). The clock tree stage ran at 6 threads
and global routing, detailed routing and finish at 8, each through its own
stage script outside make, in one build folder, because a make run of the
stage before it had been stopped. The re-stitched scan chains (6945ff4) came
after this run and are not in its layout.

Clock tree and repair
---------------------

The tree stage cloned the 289 clock gates into 948 more leaf gates, put the
free flops behind 186 cluster buffers, split 142 last tree nets and moved
210 outlying cluster drivers to nearby tree nets. The SLVT rule swapped 2,601
cells, and hold repair after the tree inserted 3,212 buffers where setup
kept 100 ps. The project check read clk_core arrivals of 265.7 to 331.1 ps
(65.4 ps of skew) at SS. With placement estimates clk_core had +80.4 ps of setup at SS
and +1.7 ps of hold at FF, and the lanes 53.7 to 56.0 ps of setup at SS and
44.0 to 45.0 ps of hold at FF with both corners loaded.

Global routing
--------------

Every step of global_route.tcl reported clk_core and the prediction loop::

   Step global routing        clk_core WNS  -13.4 ps at slice[1].decoder.lines.pix_data[6]_reg/D  loop WNS  -3.5 ps at slice[1].decoder.recon.current[262]_reg/D
   Before hold repair: hold slack below 8 ps at FF on 206 scan inputs and 47 other endpoints
   SLVT rule: 1974 cells with setup slack below 235 ps swapped to SLVT
   Step SLVT rule             clk_core WNS   51.6 ps at slice[1].decoder.lines.pix_data[6]_reg/D  loop WNS  61.1 ps
   [INFO RSZ-0038] Inserted 1700 buffers in 766 nets.
   [INFO RSZ-0032] Inserted 295 hold buffers.
   Step hold repair           clk_core WNS  106.3 ps at slice[1].decoder.recon.current[231]_reg/D
   After hold repair: hold slack below 8 ps at FF on 0 scan inputs and 0 other endpoints
   Hold buffers: 2813 feed scan inputs, 711 feed other pins
   Step second slew repair    clk_core WNS  106.3 ps
   Step legalization          clk_core WNS  106.3 ps
   Step incremental routing   clk_core WNS  108.0 ps at slice[0].decoder.recon.split.held[0][38]_reg/D  loop WNS 111.8 ps

No step after setup repair lost slack here. The 95 ps that r11 lost between
setup repair and the end of the stage came with hold buffers on the loop's
endpoints; with the SLVT rule and hold repaired after the tree where setup
kept 100 ps, hold repair at global routing had 253 endpoints instead of
2,616 and cost the loop nothing. Global routing had no overflow, and 4
scan inputs were left with up to 4.3 ps of slew over the 320 ps limit.

=====================================  ===========  ===========  ===========
Figure                                 r08          r11          r17
=====================================  ===========  ===========  ===========
clk_core setup at SS, global routing   -67.0 ps     -143.6 ps    +108.0 ps
  (after repair)
clk_core hold at FF, global routing    n/a          -13.2 ps     +0.8 ps
hold buffers (tree + global routing)   12,061       3,002 + 21   3,212 + 295
SLVT share after the tree              1.25%        3.0%         7.7%
clk_core skew after the tree           120.5 ps     75.6 ps      65.4 ps
=====================================  ===========  ===========  ===========

Detailed routing
----------------

Detailed routing started under the -20 ps gate, with clk_core at +108.0 ps.
The router's violation count after each iteration was::

   63,981  18,999  17,133  2,682  1,008  574  348  256  185  121  72  64  64

It converged more slowly than r08 (53,914, 15,972, 1,749 after the first
three of 18 iterations), and was still running at 64 violations, 2 hours
and 24 minutes in, when this record was written. Finish, extraction, the
GDS, the sign-off run and the project's checks on the routed layout were
not run in this session.

The session ended 2 hours and 38 minutes into detailed routing, with 27
violations after the twentieth iteration, and the run ended with it. Its
routed layout was never written. The first three iterations took 27, 28 and
25 minutes at 8 threads, which is why detailed routing now runs at 14
(e6ad32e).

The count had stood at 27 for three iterations. The router's report after
the twentieth iteration (5_route_drc.rpt-20.rpt) lists 27 violations, all
of type "Rect Only" on M4, three on each of eight clock trunk nets (six on
one), for example::

   violation type: Rect Only
           srcs: net:clknet_7_86__leaf_clk_core_root
           bbox = (233.0850, 39.0480) - (233.1090, 39.0960) on Layer M4

Every routing layer of the kit allows only rectangles (LEF58_RECTONLY), and
the wide rule's 0.12 um M4 wire meets the narrower enclosure of a via down
to a pin in an L. The trunk rule therefore no longer widens M4 (2763cc0);
M5 to M7 keep their wide widths, and had no violation.

The scripts and settings that built it are ffa5c10's; a rebuild from that
commit at the default of eight threads would differ from this run only in
the thread count of the clock tree stage.
