r19: ECO of r18 for clock slew, port buffers, slew and hold
============================================================

r19 is ``make eco`` of 47294a5 on r18's routed database, then the finish
stage and ``make signoff SIGNOFF_ARGS=--record``. The ECO stage times the
extracted layout one corner a session and then:

- sizes up, in a session that reads TT alone (eco_clock_slew.tcl), every
  clock driver whose register clock pins exceed 54 ps at TT, a tenth under
  the 60 ps limit, within its own cell family;
- buffers each output port driven by logic rather than a buffer (the five
  scan_out ports that re-stitching joined to their chains' last flops);
- repairs slew and capacitance, setup at SS and hold at FF (4 ps margin) on
  the extracted parasitics, with placement estimates on the changed nets;
- legalizes only the new and resized cells and routes the changes.

Its report (eco_report.txt)::

   Clock pins over 54.0 ps at TT: 970 of 18007, worst 81.2 ps, on 84 drivers
   Clock pins over 54.0 ps at TT after sizing: 0, worst 53.8 ps; drivers left over the target: 0
   routed layout          setup SS   119.0 ps (0)  hold FF    -9.1 ps (4)  hold SS     9.1 ps (0)  slew 85  capacitance 0
   clock and port changes setup SS   111.3 ps (0)  hold FF    -9.1 ps (6)  hold SS     9.1 ps (0)  slew 85  capacitance 0
   slew repair            setup SS   111.3 ps (0)  hold FF    -9.1 ps (6)  hold SS     9.1 ps (0)  slew 0  capacitance 0
   hold repair            setup SS   111.3 ps (0)  hold FF     4.1 ps (0)  hold SS     9.1 ps (0)  slew 0  capacitance 0
   Cells resized: 86
     ICGx1_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL         52
     ICGx2_ASAP7_75t_SL to ICGx3_ASAP7_75t_SL         26
     ICGx2_ASAP7_75t_SL to ICGx4_ASAP7_75t_SL         3
     ICGx3_ASAP7_75t_SL to ICGx4_ASAP7_75t_SL         3
   Cells added: 56 (17 hold buffers, 5 port buffers, 34 slew buffers)

The incremental route of the 280 changed nets stopped after a minute with
DRT-1231 on a pin that the ECO had not touched::

   [ERROR DRT-1231] Pin slice\[1\].decoder.component\[1\].decoder.component.groups.entry\[201\]_reg/D does not have access point

so the second attempt routed every net again from its guides, clean after
seven iterations (26,351 violations after the first) in about 30 minutes at 14
threads. That reroute changed the parasitics of every net, and two hold
endpoints that repair had left at +4.1 ps or more came out below zero::

   FF min clk_core  WNS     -3.1 ps  TNS       -5.9 ps  failing 2

The worst is slice[0].decoder.above_pixels[451]_reg/QN straight into
slice[0].decoder.lines.window_low_inverted[195]_reg/D, with its launch
clock (window_gate.icg_14) at 181.0 ps and its capture clock
(window_gate.icg_7) at 238.0 ps at FF. Neither clock gate was resized.

Sign-off
--------

The clock slew and electrical items passed, and their pending rows were
removed, which the sign-off command requires once nothing fails under a
row::

   fail pending/*: nothing fails under the pending row vdcm_decoder:clocks: remove the row
   fail pending/*: nothing fails under the pending row vdcm_decoder:electrical: remove the row
   fail hold/func/FF: -0.003146 ns (at least 0), slice[0].decoder.above_pixels[451]_reg/QN to slice[0].decoder.lines.window_low_inverted[195]_reg/D; 2 of 38583 endpoints miss

Setup at SS was +113.7 ps. The fix is a hold margin of 12 ps in the ECO
(f5513b0), which covers the 7.2 ps by which the full reroute moved these
endpoints; setup keeps over 100 ps, so the margin costs only buffers.

=======================================  ============  ============
Figure                                   r18           r19
=======================================  ============  ============
clk_core setup at SS                     +119.0 ps     +113.7 ps
Hold at FF                               -9.1 ps (4)   -3.1 ps (2)
Clock pins over 60 ps at TT              263           0
Pins over the slew limit at SS           85            0
Output ports driven by logic             5             0
=======================================  ============  ============
