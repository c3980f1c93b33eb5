r28: a hold round after the ECO
===============================

r28 is r27's clone brought to commit 8cb042d. That commit adds a stage
between the ECO and the skew stage (``make hold``, flow/eco_hold.tcl,
5_2_hold.odb), lets CI place without the SLVT rule, and gives the ECO's
route script the name of its stage. The placement script had changed, so
``make place`` ran again at 8 threads in a copy of the clone with the new
script, and wrote r27's 3_place.odb byte for byte; its stamp and log went
into the clone, and the clock tree, global and detailed routing kept their
inputs and ran nothing. The ECO ran again, because its route script had
changed, and wrote r27's 5_2_eco.odb byte for byte. make then ran the hold
round, the skew stage, the finish stage and the sign-off.

.. image:: r28_route.png

Why
---

The ECO's repair of r27 ended at +12.0 ps of hold at FF, and its routed
layout read +3.7 ps. runs/tools/hold_paths.tcl timed the 40 worst hold
endpoints at FF on the routed layout before the ECO and after it, one
corner a session, and runs/tools/hold_compare.py set them side by side.
The data paths kept their delay. On most of the endpoints that lost margin,
the capture clock came later, by 6.0 to 6.3 ps on slice 0's line buffer
registers, because the ECO's route lays the 544 clock trunk nets again
(runs/r26_trunk_layers.rst): the stage from clkbuf_5_14_0 to clkbuf_8_119_0
read 87.6 ps before the ECO and 94.4 ps after it. The worst endpoint,
slice[0].decoder.lines.window_low_inverted[192]_reg/D, read +5.2 ps before
the ECO and +3.7 ps after it, and the ECO added nothing on its path, though
its repair ended with no endpoint under 12 ps. The ECO's two-corner session
read +5.2 ps there as well, before and after the ECO's clock gate sizes
(runs/tools/hold_repair_view.tcl), so the sizes do not explain it, and why the repair read that endpoint above its
margin was not found.

The hold round repairs hold once more on the ECO's extracted layout, to the
same 12 ps margin, where every net is timed as it was laid, and routes its
buffers as the ECO does.

The hold round
--------------

From hold_summary.txt::

   ECO's routed layout    setup SS    60.7 ps (0)  hold FF     3.7 ps (120)  hold SS    21.4 ps (0)
   hold repair            setup SS    56.0 ps (0)  hold FF    12.0 ps (0)  hold SS    21.4 ps (0)
   Cells added: 114
     HB4xp67_ASAP7_75t_R      114
   Nets laid again by this route (...): 850 of 71670 signal and clock nets
   Routing violations: 0
   SS max clk_core  WNS     60.8 ps
   SS min clk_core  WNS     25.8 ps
   FF min clk_core  WNS      7.4 ps

repair_design stopped with RSZ-0074 on the first try, so the round runs it
only where a slew or load misses; none did. Hold at FF came out of the
round's route at +7.4 ps, 4.6 ps under what its repair saw. The route laid
the trunks again, and hold_compare.py on the ECO's layout against the
round's shows the same cause as before: capture clocks of slice 1's
reconstruction registers and of the raster word registers 6.0 to 9.1 ps
later, and some launch clocks up to 6.3 ps later, with every data path
unchanged. Each route that lays the
trunks again moves clk_core's arrivals at FF by several picoseconds either
way, so no repair before such a route sees the routed margin.

A trial in a scratch copy repaired the round to 21 ps instead, to cover
that shift; it found 16,603 endpoints under 21 ps and was stopped before it
placed anything.

The skew stage then swapped 56 clock drivers (25 on r27), because the
relaid trunks had taken the latest sink from 322.8 to 326.6 ps::

   Skew before: earliest 241.7 ps, latest 326.6 ps, skew 85.0 ps; earliest wanted 249.6 ps
   Skew after 56 swaps: earliest 249.8 ps, latest 326.6 ps, skew 76.8 ps

Final timing (final_timing_MODE_CORNER.log)::

   func_1g SS max clk_core  WNS     60.8 ps
   func_1g SS min clk_core  WNS     15.5 ps
   func_1g FF min clk_core  WNS      6.3 ps
   func    SS max clk_core  WNS    236.8 ps

The routed hold margin at FF is +6.3 ps: the round's +7.4 ps less 1.1 ps
from the skew stage's delayed branches. It is 2.6 ps better than r27's, but
it is not the 12 ps that repair saw, because the trunks are laid again
after every repair. hold_margin stays in signoff/pending. The fix is for
the ECO's routes to keep the trunks as they are and hold the changed nets
off them at the trunk rule's spacing; that is not written yet.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clone at 8cb042d::

   figures: ... wire_length_um=5.4546e+05 power_mw=104.45 period_ns=1.176
            setup_slack_ns=0.060782 hold_slack_ns=0.006295 ...
   FAIL  faults       3 of 4 items passed, 194 s
           fail moved_pin: the command exited with 0 and did not print 'DROPIN FAIL'
   SIGNOFF FAIL vdcm_decoder (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed in ``func``, ``func_1g`` and ``shift`` at SS, TT
and FF, the lock, slack, clocks, routing (no marker), drc and lvs among
them. The drop-in check's fault moves a pin in the built abstract and pin
table and expects ``make check-dropin`` to fail, but the views of r28's new
final database had not been built yet, so make built them again over the
damage and the check passed. In r27 the views were already up to date. The
fault does not fail from a clean checkout either, so the sign-off target now
builds the abstract, netlists and pin table before the command runs
(Makefile, SIGNOFF_INPUTS). That fix has not been run yet.

The project's checks on the same layout, run by the same make, all passed::

     domain       sinks     min ps     max ps    skew ps     result
     clk_core     16710      249.8      326.6       76.8 pass
     clk_link      1066      115.5      146.7       31.2 pass
     clk_px         147      111.0      149.6       38.7 pass
     clk_ring        96       73.7       81.9        8.2 pass
   tx_clk spread at the pins: 4.5 ps at SS, 5.5 ps at FF
   lanes: PASS at SS
   lanes: PASS at FF
   slvt_share: PASS, SLVT 21.49% of cells, limit 35.0%
   routing_layers: PASS, every signal wire on M2 to M7 and no shape in the reserved M7 tracks
   check_floorplan: all targets met
   scan_shift: PASS
   XCHECK PASS
   DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions around
   the reserved stripes and 303 rows of the pin order equal release 1.0's

Power on the workload at TT in ``func_1g`` (the sign-off run): 104.45 mW.
The 850 MHz grade's, by ``signoff run --only power -D power_mode=func -D
power_workload=test=workload``: 97.26 mW. Hold buffers: 3,668 (r27's
3,554 and the round's 114). ``make views`` and the ``--release`` run were
not run on r28.

CI
--

A CI run of 8cb042d in a fresh clone with an empty HOME passed (lock,
design, bench, mutants, the early run and the floorplan check) in 1,995 s,
beside the hold round's detailed route at 14 threads. Its placement took
1,286 s there without the SLVT rule; alone at 8 threads the same script
took 790 s to legalization (``make place`` above). CI was not timed alone,
so ci_time stays in signoff/pending.
