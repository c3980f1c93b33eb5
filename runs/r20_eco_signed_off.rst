r20: ECO at a 12 ps hold margin, the closing layout
===================================================

r20 is ``make eco`` of f5513b0 on r18's routed database, with the hold
margin raised from 4 to 12 ps after r19, then the finish stage and the
sign-off. Everything before the ECO is r18's.

.. image:: r20_route.png

The routed block after the ECO (M3 to M7 without the supply mesh): the four
line buffer RAMs along the north edge, the four balance FIFO register files
along the south edge, the link pins west, the lane pins east, the ring pins
north and the scan pins south.

ECO
---

Up to hold repair the ECO did what r19's did: 84 clock gates sized up for
54 ps at TT, five scan_out ports buffered, 85 slew misses repaired. Hold
repair at 12 ps then took 1,011 HB4xp67 cells where r19 took 17::

   hold repair            setup SS   111.3 ps (0)  hold FF    12.0 ps (0)  hold SS    18.8 ps (0)  slew 0  capacitance 0
   Cells added: 1050
   Cells resized: 86
   Nets left without wires for detailed routing: 2262

The incremental route stopped on DRT-1231 at the same untouched pin as in
r19 (groups.entry[201]_reg/D), and the second attempt routed every net from
its guides, clean after eight iterations (26,394, 3,142, 2,247, 34, 2, 1,
1, 0) in 27 minutes at 14 threads. Extracted and timed one corner a session,
hold at FF came out at +3.6 ps, 8.4 ps under what repair saw, and setup at
SS at +110.2 ps.

Sign-off
--------

The first sign-off run of this layout (``make signoff
SIGNOFF_ARGS=--record``) passed every check of timing, clocks and
electrical and failed only the pending row of slack, under which nothing
failed any more::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row vdcm_decoder:slack: remove the row
   PASS  clocks       28 of 28 items passed
   SIGNOFF FAIL vdcm_decoder (not signed off): 28 passed; failed: slack

With the row removed (5161dc4), the sign-off was run again on the same
layout through ``make signoff``, and once with ``--release``; their
verdicts are under `Verdict`_.

==========================================  ==============  ==============
Figure (sign-off unless named)              r08             r20
==========================================  ==============  ==============
Setup at SS, func                           -97.2 ps        +110.2 ps
Hold, worst corner (FF), func and shift     -19.9 ps        +3.6 ps
Clock slew at TT, worst pin                 153.6 ps        55.0 ps
Skew, clk_core, SS (project check)          179 ps          69.5 ps
Insertion delay, clk_core, SS (check)       609 ps          345.6 ps
Lane setup / hold, SS (check)               -17.5 ps worst  164.6 / 126.7
Lane setup / hold, FF (check)               setup +55.6 up  168.3 / 154.3
Forwarded clock spread, SS / FF (check)     2.8 / 2.4 ps    6.9 / 6.5 ps
Placed cells                                83,561          67,851
Hold cells (tree, global route, ECO)        12,061          1,655 + 103 + 1,011
SLVT share (project check)                  1.25%           8.50%
Routed wire                                 1,201,870 um    532,062 um
Power on the workload at TT                 92.2 mW         92.55 mW
Static IR drop                              1.42%           1.43%
==========================================  ==============  ==============

The project's checks on the layout all passed: clk_core arrivals 276.0 to
345.6 ps (69.5 ps of skew), clk_px 131.0 to 167.9 ps (36.9 ps), clk_link
26.1 ps and clk_ring 8.4 ps of skew at SS, the worst gated branch 10.7 ps;
every lane's margins as in the table, the lowest being 126.7 ps of hold at
SS on lane 3; SLVT 8.50% of cells; every signal wire on M2 to M7 and none
in the 1,408 reserved M7 tracks (33.3%); the floorplan and scan check; the
scan shift simulation on all eight chains; the four-state reset
simulation.

The insertion delay of clk_core is 4.4 ps under its 350 ps limit. It rose
from 330.8 ps with placement estimates to 341.7 ps routed (r18) and 345.6
ps after the ECO, whose larger clock gates load the trunk more. Any further
change to the tree should be judged against that limit first.

Verdict
-------

.. include:: r20_verdict.txt
   :literal:
