r35: release 1.3 built at one commit
====================================

r35 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
2455fb0 with an empty build folder, from the extraction of release 1.2's
commit to the project's checks at that one commit. 2455fb0 differs from
release 1.3's run r34 (1d2a1ff) only in records and documents, so every flow,
constraint, RTL, test and sign-off file is r34's. Release 1.3's layout, run
r34, had been built across several commits: its base by r33 at 9a4934a and
its ECO stages at 6995e2d, 360dc34 and 1d2a1ff in turn. The run used
signoff 1.6d, as r34 did.

Timeline, on 15 cores with 8 threads per stage (the base's detailed routing
with release 1.2's own thread setting):

=============================================  ==============  ==========
Part                                           Clock time      Length
=============================================  ==============  ==========
synthesis of rtl/ for the patch and equiv      17:28 to 17:29  1 min
base: ``make finish`` of 9868b8a, GDS          17:28 to 19:57  2 h 29 min
ECO patch, netlist and placement               19:57 to 19:58  1 min
held route of the changed nets, two attempts   19:58 to 20:02  4 min
final stage, GDS and physical views            20:02 to 20:07  5 min
sign-off (29 checks)                           20:07 to 20:25  18 min
project checks                                 20:25 to 20:50  25 min
=============================================  ==============  ==========

The base
--------

The base's finish log followed r33's course: the base's timing ECO and hold
round each stopped once on DRT-1231, on the scan enable pins of
slice[0].decoder.lines.window_low_inverted[216]_reg and
slice[1].decoder.above_pixels[477]_reg, and each second attempt routed
clean. ``runs/tools/compare_builds.sh`` could not be run against r32 or r33,
because their build folders were on a machine that is no longer there, so
the base was not compared stage by stage in this run. The first 16 hex
digits of the SHA-256 of its outputs, for the next rebuild to compare::

   b22871bc37e68a7a  synth.v
   ad78209d8eea0a22  2_floorplan.odb
   7abe73980f84f985  3_place.odb
   4c3c30352963db2e  4_cts.odb
   25f87d8257b221e3  5_route.odb
   d1a95d7ab5c81965  5_6_hold_vt.odb
   d1a95d7ab5c81965  6_final.odb
   fb9d7e14c1415ddb  6_final.def
   5a6c115f50289086  6_final.v

The ECO
-------

The patch and the change list are r34's in every count: 28 cells added (27
copied from the new synthesis and the new flop ring.refused_reg), 9 logic
cells removed, 79 nets changed, 68 of them routed again and net4272 and
net5845 kept with only their M1 access at a removed pin cut away. The new
flop joined clknet_cluster_206 and chain 7 ahead of ring_out[1]_reg. The
change list's own totals count fillers too (116 cells added, 43 removed).

The held route took r34's two attempts::

   eco_route_held: attempt 1, log in build/vdcm_decoder/eco_route_held_1.log
   Rule check: Corner Spacing on M2 at (23.7520, 146.5020), nets net3687, _052314_
   ...
   Rule check around the changed nets: 5 violations with a changed net, 0 between held nets alone
   eco_route_held: attempt 2, log in build/vdcm_decoder/eco_route_held_2.log

The ECO's route has no DRT-1231 fallback and met no DRT-1231. Its outputs,
as above::

   4658a2514b4520d9  6_0_eco_patch.tcl
   b2f81e9974055700  6_1_eco_netlist.odb
   33c8d0df1411bfa5  6_2_eco_route.odb
   33c8d0df1411bfa5  6_final.odb
   5aa8f3ae99fe3b0a  6_final.def
   34c55402ca432a3c  6_final.v

.. image:: r35_route.png
   :width: 450

*Run r35, release 1.3's routed layout, drawn by the final stage. Reduced
to 900 pixels wide, it is r34's picture pixel for pixel (ImageMagick's
compare gave 0 differing pixels).*

Result
------

The sign-off::

   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 96 of the die's 476 windows; --seed draws others
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

and then ``signoff: SIGNOFF PASS, and the project's checks passed``. The
figures that ``--record`` wrote left runs/signoff.csv, which held r34's,
unchanged. The report gives cells_added 28, cells_removed 9, cells_resized
0, cells_moved 0 and nets_rerouted 79, and the figures below, each equal to
r34's:

=========================  ==================  ==================
Figure                     r34                 r35
=========================  ==================  ==================
setup, func_1g at SS       +67.5 ps            +67.5 ps
hold at FF                 +12.0 ps            +12.0 ps
power_mw, func_1g          84.018              84.018
power check alone, func    80.071              80.071
IR drop                    1.40%               1.40%
placed cells               69,956              69,956
clk_core skew, insertion   70.1, 323.0 ps      70.1, 323.0 ps
clk_link, clk_px skew      18.5, 39.6 ps       18.5, 39.6 ps
tx_clk spread, SS and FF   2.2, 3.3 ps         2.2, 3.3 ps
SLVT share                 22.46%              22.46%
chain 7                    95 flops, inverted  95 flops, inverted
ECO ends, setup at SS      +5,247.6 ps         +5,247.6 ps
ECO ends, hold at FF       +19.6 ps            +19.6 ps
=========================  ==================  ==================

After it, in the same clone: ``signoff run signoff/vdcm_decoder.toml
--release --out build/signoff/release`` gave ``SIGNOFF PASS vdcm_decoder: 30
passed; not applicable: lock, antenna, rebuilt, levels``; ``make views -j4``
gave ``views: PASS, 19 views in build/vdcm_decoder/views, each read back``;
the power check alone in ``func`` gave 80.071 mW. ``signoff run
signoff/vdcm_decoder.toml --only lock`` in the project's checkout gave 2 of
2 items passed.

The power row again
-------------------

``make power-breakdown`` on r35's two power check folders, both written by
signoff 1.6d, finds the power check still counting no internal power on the
macros' address and data pins: its macro figures match the clock, enable
and output pins and leakage within 1e-5 of each macro's power, and the same
Liberty and activity give the bus pins 0.7827 mW in func_1g and 0.7820 mW in
func. The row power_macro_bus_pins stays open as release 1.2 left it, and
with that part added the power is 84.80 mW in func_1g and 80.85 mW in func.

What was not checked
--------------------

The base was not compared with r32 stage by stage, as said above; that it
is r32's layout rests on r33's comparison of the same commit and on the
ECO's outputs giving r34's figures. The ECO's databases were not compared
byte for byte with r34's, whose build folder is also gone; the sign-off's
figures, the change list and the picture were. The GDS was not compared
with r34's. The DRC deck ran on 96 of 476 windows, as in every earlier
sign-off.
