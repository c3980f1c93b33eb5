r34: release 1.3's functional ECO on the base
==============================================

r34 is ``make signoff SIGNOFF_ARGS=--record`` in the clone of r33, whose
build folder held only the base, pulled to the commit under test. make
synthesized release 1.3's RTL and ran the ECO's stages on the base's final
database: the patch from the two netlists (flow/eco_patch.py), the netlist
patch and placement (flow/eco_netlist.tcl), the routing of the changed nets
with every other net held (flow/eco_route_held.tcl, flow/eco_lay_wires.tcl),
the final database, GDS and timing (flow/finish.tcl), the physical views,
the sign-off and the project's checks.

Change list
-----------

The patch copies 27 cells of the new synthesis and one new register. It
joins the copies to 38 nets of the database, found by cone or by function.
9 logic cells of the old cones were left without loads and removed, and no
cell moved or changed size. 79 nets changed, 68 of them routed again and 2
(net4272, net5845) kept with only the M1 access at a removed pin cut away.
The new flop went ahead of ring_out[1]_reg in chain 7 and onto the clock
net clknet_cluster_206. build/vdcm_decoder/6_1_eco_netlist_changes.txt
lists every cell and net, with the reason for each.

First attempt, at 6995e2d
-------------------------

The changed nets routed with no violation in the router's own count and no
DRT-1231, and the ECO route has no fallback that routes other nets. Timing
outside clk_ring was r32's to the tenth of a picosecond in every mode and
corner, and the changed endpoints met setup at SS and hold at FF with the
flow's margins (worst hold 19.6 ps against 12 ps; ``make eco-timing``
failed as it must with a margin of 25 ps). The sign-off::

   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 3 ... _052314_ and net3687 at 23.753 146.511 um,
         clknet_cluster_206 and ring.rows_clk at 18.061 153.459 um, eco_net_018114_ and net5852 ...
         fail rules/Corner_Spacing/M3: 2 ... _000697_ and eco_net_018117_ ..., _001772_ and ring.pictures_gate.enable ...
   FAIL  drc          3 of 4 items passed
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (23.75, 146.51)
   SIGNOFF FAIL vdcm_decoder (not signed off): 27 passed; failed: routing, drc

Everything else passed, frozen included (cells_moved 0, cells_removed 9,
cells_added 28, nets_rerouted 79), as did equiv, rtl, gatesim, power
(84.02 mW in func_1g, r32's 84.02) and IR drop (1.40%). The project's checks
passed: clk_core skew 70.1 ps and insertion 323.0 ps as in r32, clk_ring
skew 5.2 ps, tx_clk spread 2.2 ps, SLVT 22.46%, chain 7 of 95 flops with
its output now inverted, xcheck, drop-in and eco-timing.

Each violation lies between a changed net and a held one. The routing
session holds the other nets as special wiring, and the router keeps no
corner spacing to special wiring. The router's own rule check
(drt::check_drc_cmd) on the laid database, where every net is an ordinary
one, found the same five in 10 s. The route stage now runs that check after
laying the wires and routes again, up to four times, with a blockage one
track wider than each violation of a changed net (b99725e).

Development attempts on r32's layout
------------------------------------

Before the base was built, the ECO was developed on a copy of r32's
database, and the held route took four shapes, each for a cause read in
the router's report:

* Every changed net routed again, the nets that only lost a removed pin
  included: 4 violations left, EOL keep-out and spacing between net4272 and
  held nets at the pins that it keeps.
* Every changed net keeping its old wire, routed incrementally: 37
  violations, the old wires' branches to the moved pins.
* Nets that only lost a removed pin kept whole: minimum-area violations on
  their M1 access at the removed pin, and a short with a new cell placed
  under one of them.
* Those nets trimmed back to their pins: new line ends beside held wires.

The route that was kept cuts away only the M1 access at a removed pin,
fills removed cells' sites with fillers that have no M1, and places new
cells away from M1 and M2 wires. A first patch also copied the ring's reset
and test-mode gates, which reached test_mode's buffer tree across the die
and broke the slew limit on four pins. Matching nets by function (random
simulation for candidates, every input value for the proof) joined those
cones to the base's own nets, and the slew limits held.

Second attempt, at 360dc34 and 1d2a1ff
--------------------------------------

The route stage's first rule check found the five violations and blocked
them, with a blockage a track wider than each box. The second routing then
shorted a blockage with _052314_'s own pin access (the router's report,
``srcs: obstruction: net:_052314_``), and the stage stopped. A blockage now
covers only the violation's box, and violations against a blockage are left
to the rule check, since a blockage is no metal (360dc34)::

   eco_route_held: attempt 1 ... Violations after routing: 0
   Rule check around the changed nets: 5 violations with a changed net, 0 between held nets alone
   eco_route_held: attempt 2 ... Blockages from earlier attempts: 5
   Violations after routing: 0
   Rule check around the changed nets: 0 violations with a changed net, 0 between held nets alone

Its sign-off passed routing and drc, and failed only because the two
pending rows of the first attempt had nothing left under them. They were
removed (1d2a1ff), and ``make signoff SIGNOFF_ARGS=--record`` ran again in
the same clone, with every flow stage up to date.

.. image:: r34_route.png
   :width: 450

*Run r34, release 1.3's routed layout, drawn by the final stage.*

The netlist stage did not change between the attempts: the same 28 cells
added, 9 removed and 79 nets changed, the new flop ahead of ring_out[1]_reg
in chain 7 on clknet_cluster_206. The changed endpoints meet setup at SS by
5,247.6 ps and hold at FF by 19.6 ps in func_1g and shift.

Result
------

The sign-off of 1d2a1ff::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 9 changes
         note: clock_tree: frozen.except allows 1 changes
   PASS  routing  ...  PASS  drc  ...  PASS  equiv  ...  PASS  rtl  ...  PASS  goals
   SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

and then ``signoff: SIGNOFF PASS, and the project's checks passed``.

=========================  ==================  ==================
Figure                     r32 (release 1.2)   r34 (release 1.3)
=========================  ==================  ==================
cells_added / removed      -                   28 / 9
cells_moved / resized      -                   0 / 0
nets_rerouted              -                   79 (goal 79)
setup, func_1g at SS       +67.5 ps            +67.5 ps
hold at FF                 +12.0 ps            +12.0 ps
clk_ring hold at FF        +12.3 ps            +14.4 ps (flow)
power_mw, func_1g          84.018              84.018
power check alone, func    80.07               80.071
IR drop                    1.40%               1.40%
placed cells               69,937              69,956
clk_core skew, insertion   70.1, 323.0 ps      70.1, 323.0 ps
clk_ring skew (check)      4.7 ps              5.2 ps
lanes (worst SS and FF)    169.6 / 125.3 ps    169.6 / 125.3 ps
chain 7                    94 flops            95 flops, inverted
=========================  ==================  ==================

After it, in the same clone: ``signoff run signoff/vdcm_decoder.toml
--release`` gave ``SIGNOFF PASS vdcm_decoder: 30 passed; not applicable:
lock, antenna, rebuilt, levels``; ``make views`` built and read back 19
views; the power check alone in ``func`` gave 80.071 mW. ``signoff lock``
in the project's checkout gave LOCK PASS. ``.ci/run`` in a fresh clone of
6995e2d with an empty HOME passed in 521 s, beside r34. The run is not a clean checkout with an empty build folder end
to end at one commit: the base in its build folder was built by r33 at
9a4934a, whose flow/base.mk is the same as the release commit's, and the
ECO's stages ran at 6995e2d, 360dc34 and 1d2a1ff in turn, each make redoing
the stages whose inputs had changed.

