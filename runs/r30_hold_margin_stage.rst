r30: the hold margin kept by threshold swaps after the last route
===================================================================

r30 is ``make`` in a fresh clone of commit 12b3783 with an empty build
folder, on a new machine: synthesis to the ECO, then the skew stage, the
hold round, and the stages that commits 65e10be, c73421e and 39c5256 added
after it, each pulled into the clone before make reached it. It is the
third attempt at the hold margin that repair sees (signoff/pending,
hold_margin; r28 and r29 were the first two).

.. image:: r30_route.png

Synthesis to the ECO
--------------------

Every stage up to the ECO ran from committed files at 12b3783 and gave the
figures of r26 to r29 (placement 587 s at 8 threads, SLVT rule included;
detailed routing in seven iterations to 0 violations). The ECO's route
laid 3,281 of 71,556 nets again in its first attempt, with no DRT-1231 stop,
and ended at +60.7 ps of setup at SS and +3.7 ps of hold at FF
(eco_summary.txt). The skew stage swapped the same 25 clock drivers as in
r27 and r29 (81.2 to 76.9 ps).

Attempt 3, part 1: changed nets timed from their global routes
----------------------------------------------------------------

Commit 65e10be: after each repair the hold round legalizes the changed
cells, routes their nets globally and times them from those routes
(est::estimate_parasitic_net with global routes as the source), and
repairs again where hold still misses there, up to three passes. The aim
was r29's cause: a net that repair had changed was timed from its
placement estimate, 7.36 fF against 5.43 fF once extracted. Its record
(5_4_hold_changes.txt)::

   ECO and skew swaps     setup SS    60.7 ps (0)  hold FF     3.7 ps (120)  hold SS    21.4 ps (0)
   hold repair 1          setup SS    56.0 ps (0)  hold FF    12.0 ps (0)  hold SS    21.4 ps (0)
   nets on changed cells timed from global routes: 226, wire load 161.3 fF on placement estimates, 177.9 fF on global routes
   global routes 1        setup SS    56.0 ps (0)  hold FF    12.0 ps (0)  hold SS    21.4 ps (0)
   Cells added: 114
     HB4xp67_ASAP7_75t_R      114

The global routes read 10% more load than the placement estimates, not
less, so repair saw no new miss and stopped after one pass. The route laid
850 nets again (the 544 trunks among them) in nine iterations, clean, and
the routed layout read (hold_summary.txt, one corner a session)::

   SS max clk_core  WNS     60.8 ps
   SS min clk_core  WNS     25.8 ps
   FF min clk_core  WNS      7.4 ps

+7.4 ps against 12.0 in repair: estimates from global routes overstate the
routed load as placement estimates do, so timing changed nets from them
does not keep the margin. This part stays in the flow (its passes cost
one global route) but does not decide the result.

Attempt 3, part 2: threshold swaps after the last route
--------------------------------------------------------

Any repair that is followed by a route reads timing that the route then
changes: the changed nets' loads, and the clock trunks that the ECO's
route script clears and lays again (r29 showed that keeping them leaves
spacing markers). So the last repair now changes no wire. Commit c73421e
adds flow/hold_vt.tcl after the hold round: on the round's extracted
layout, every endpoint under the ECO's 12 ps margin at FF or SS gets cells
of its worst hold path swapped to their RVT twin (same footprint and pins),
hold buffers first, then the other cells from the endpoint back, the
launching flop last; a swap stays only if setup through the cell keeps
5 ps at SS and no slew limit breaks. Many of the short paths run from one
flop's QN straight into the next flop's D, where the launching flop is the
only cell to slow.

Its first run, on the round's layout, took hold at FF from 7.4 to 11.9 ps
with 41 swaps, and ``make signoff SIGNOFF_ARGS=--record`` on that layout
gave SIGNOFF PASS (28 checks; the lock is not judged in a clone, which has
no locked files beside it), and every project check passed but one: the
clock tree check read 80.7 ps of clk_core skew against 80. The round's
route had laid the trunks again and the latest sink, a line buffer macro's
clock, came at 326.6 ps instead of 322.8 ps (r28 had the same 326.6 ps).

Commit 39c5256 therefore runs the skew stage a second time on the round's
layout (5_5_skew.odb, no wire change) ahead of the hold stage, and the hold
stage sweeps until a sweep swaps nothing. The first skew stage's output
stayed byte for byte the same after the script change, so the round did
not run again. The stages' reports::

   Skew before: earliest 245.9 ps, latest 326.6 ps, skew 80.7 ps; earliest wanted 249.6 ps
   Skew after 31 swaps: earliest 249.8 ps, latest 326.6 ps, skew 76.8 ps

   hold round and skew swaps    setup SS    60.8 ps  hold FF     6.3 ps (60 under 12 ps)  hold SS    15.5 ps (0)  slew 0
   after 61 swaps               setup SS    60.8 ps  hold FF    12.0 ps (0 under 12 ps)  hold SS    22.2 ps (0)  slew 0
   Swaps tried 61, kept 61 (at most 2000):
     AO21x1 L to R                    2
     AO32x1 SL to R                   1
     BUFx2 L to R                     4
     BUFx3 L to R                     1
     BUFx4 L to R                     2
     INVx1 L to R                     3
     SDFHx1 L to R                    48
   Endpoints left under the margin: 0

The finish stage's timing of the final database, one corner a session::

   func_1g FF min clk_core  WNS     12.0 ps
   func_1g FF min clk_px    WNS     12.2 ps
   func_1g FF min clk_link  WNS     12.1 ps
   func_1g FF min clk_ring  WNS     12.7 ps
   func_1g SS max clk_core  WNS     60.8 ps
   func_1g SS min clk_core  WNS     22.7 ps
   func    SS max clk_core  WNS    236.8 ps

Result for the hold margin
--------------------------

The routed hold margin at FF is +12.0 ps, the margin that the last repair
read, because that repair is the last change to the layout and moves no
wire: what it times is the routed, extracted layout that the sign-off
times. The hold round still loses margin in its own route (12.0 ps in
repair, 7.4 ps routed, for the two causes of r29), and the second skew
stage takes some more (6.3 ps); both are repaired after them without a
route. 48 of the 61 swaps are flops, and each RVT flop adds clock-to-output
delay on its paths' setup side, which the 5 ps setup guard bounds; setup at
SS stayed at +60.8 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clone at 39c5256 (excerpt of
the command's verdict lines)::

   PASS  slack        63 of 63 items passed
   PASS  clocks       42 of 42 items passed
   PASS  power        6 of 6 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... wire_length_um=5.4546e+05 power_mw=104.45 period_ns=1.176 setup_slack_ns=0.060782 hold_slack_ns=0.012006 ...
   SIGNOFF PASS vdcm_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock is not judged in the clone, which has no locked files beside it;
``signoff run signoff/vdcm_decoder.toml --only lock`` in the project's
checkout at the same commit passed (3 of 3 items). The drop-in fault now
fails the drop-in check in the command's copy of the project: its entry
lists the final database and the views in its needs (commit 65e10be), and
the copy keeps them. The project's checks that follow in the same target
all passed::

   clk_core     16710      249.8      326.6       76.8 pass
   clk_link      1066      115.5      146.7       31.2 pass
   clk_px         147      111.0      149.6       38.7 pass
   clk_ring        96       73.7       81.9        8.2 pass
   lanes: PASS at SS
   lanes: PASS at FF
   slvt_share: PASS, SLVT 21.53% of cells, limit 35.0%
   routing_layers: PASS, every signal wire on M2 to M7 and no shape in the reserved M7 tracks
   check_floorplan: all targets met
   scan_shift: PASS
   xcheck: passed
   DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions around the reserved stripes and 303 rows of the pin order equal release 1.0's
   signoff: SIGNOFF PASS, and the project's checks passed

runs/signoff.csv is this run's. ``make views`` on the same layout built and
read back all 19 views (``views: PASS, 19 views in build/vdcm_decoder/views,
each read back``). ``signoff run signoff/vdcm_decoder.toml --release`` on
the same layout, with that runs/signoff.csv::

   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The power of the 850 MHz grade on the same layout came from the power
check alone in ``func``: 97.26 mW at 1.176 ns on the workload, 72.55 mW of
it in the macros, 12.61 mW in the clock and 1.33 mW leakage, against
104.45 mW at 1.0 ns in ``func_1g``.

At commit 1a78574 make in the clone placed again (the placement's input
stamp names a new CI setting), wrote the same 3_place.odb byte for byte,
and ran no later stage; make views had nothing to rebuild. At the release
commit bb75671, ``signoff run signoff/vdcm_decoder.toml --release`` in the
clone gave SIGNOFF PASS again (29 checks).

With this run the hold margin row leaves signoff/pending, and so does the
drop-in fault's row; r30 is release 1.1's layout.
