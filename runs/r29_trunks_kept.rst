r29: the hold round after the skew stage, with the clock trunks kept
====================================================================

r29 is r28's clone brought to commit 4f7c87e. Two changes of order and
routing (commits d535ee7 and 4f7c87e), both aimed at the hold margin that repair sees (signoff/pending,
hold_margin):

* The skew stage (flow/skew_vt.tcl) now runs on the ECO's routed layout,
  before the hold round, so that the round repairs against the clock
  arrivals of the final layout. In r28 it followed the round and took
  1.1 ps of its margin.
* The hold round's route (flow/hold_route.tcl) keeps the wires of the 544
  clock trunk nets. It is the ECO's route script without the step that
  clears the trunks. In r28 that step let the route lay every trunk again,
  which moved clk_core arrivals at FF by up to 9.1 ps after repair had
  timed them, and hold fell from +12.0 ps in repair to +7.4 ps routed. The
  ECO's own route still clears and lays the trunks again, as in r26 to r28,
  because in r25 its router left signal wires closer to kept trunks than
  the technology LEF's spacing table allows; the hold round then repairs on
  the ECO's extraction, where the relaid trunks are timed as laid.

The ECO's stage did not run again: its inputs, the route script among them,
are unchanged, so 5_2_eco.odb is r27's and r28's.

.. image:: r29_route.png

How it ran
----------

The skew stage on the ECO's layout swapped the same 25 clock drivers as in
r27 (r28's stage, after the relaid trunks of its hold round, swapped 56)::

   Skew before: earliest 241.5 ps, latest 322.8 ps, skew 81.2 ps; earliest wanted 245.8 ps
   Skew after 25 swaps: earliest 245.8 ps, latest 322.8 ps, skew 76.9 ps

The hold round's repair then did what it did in r28, on the same timing::

   ECO and skew swaps     setup SS    60.7 ps (0)  hold FF     3.7 ps (120)  hold SS    21.4 ps (0)
   hold repair            setup SS    56.0 ps (0)  hold FF    12.0 ps (0)  hold SS    21.4 ps (0)
   Cells added: 114
     HB4xp67_ASAP7_75t_R      114

Its route's first attempt, with the trunks kept, reached five violations
at the 5th iteration and held them to the 49th, where it was stopped by
hand: Min Width and Rect Only markers on the M6 wire of the trunk
clknet_5_27_0_clk_core_root at x = 184.94 um, y = 142.40 to 142.56 um (the
router's report of the 50th iteration). The route script now ends such an
attempt by naming the nets of its violations, and the next attempt clears
those nets' wires (commit 4f7c87e). That second attempt was started by hand
with the command of make's loop, as attempt 2 of 5 with the trunk named in
the stop file, and the rest of the stage's recipe (extraction, timing at SS
and at FF, the summary) by hand as well; make then took the stage as built.
From a clean build, make would run the first attempt to its end before the
second; that was not run. The second attempt routed clean in six
iterations::

   Incremental detailed routing in attempt 2 of 5, with the nets of the instances where
   the earlier attempts stopped on DRT-1231, and the nets (net:) where they ended with violations,
   cleared too:
     net:clknet_5_27_0_clk_core_root
   Nets laid again by this route (...): 824 of 71670 signal and clock nets
   Clock trunk nets among them: 543 of 543 on the wide rule
   Routing violations: 0

The count of trunks is wrong in the trunks' favour: runs/tools/trunk_wires.tcl
read each trunk net's count of wire entries and of shapes in 5_3_skew.odb
and in 5_4_hold.odb. All 544 kept their count of shapes, and their entries
grew by 3.9% on average: the router wrote the kept wires back in another
encoding, which the route's signature (entries and shapes) counts as laid
again. So about 281 signal nets were laid again, and the trunks kept their
shapes, clknet_5_27_0_clk_core_root aside. (Between 5_2_eco.odb and
5_3_skew.odb all 544 are equal in both counts.)

Hold after the round (hold_summary.txt, one corner a session)::

   SS max clk_core  WNS     60.2 ps
   SS min clk_core  WNS     25.8 ps
   FF min clk_core  WNS      8.0 ps
   FF min clk_px    WNS     12.1 ps
   FF min clk_link  WNS     12.0 ps
   FF min clk_ring  WNS     12.8 ps

Where the 4.0 ps went
---------------------

runs/tools/hold_paths.tcl listed the 40 worst clk_core hold endpoints at FF
on 5_4_hold.odb and timed the same endpoints on 5_3_skew.odb with the
ECO's extraction, the layout that the round's repair read; hold_compare.py
set them side by side (launch and capture clock arrival, data delay, slack,
in ps; before the round on the left)::

   slice[0].decoder.recon.left_inverted[169]_reg    191.4 228.8 40.2  8.0 | 191.5 228.8 40.2  8.0
   slice[1].decoder.lines.pix_data[3]_reg           155.4 237.1 94.0 12.2 | 155.4 239.4 93.9  9.8
   slice[1].decoder.recon.left_inverted[101]_reg    173.7 237.4 74.8 12.4 | 173.7 239.8 74.8  9.9
   slice[1].decoder.recon.left_inverted[165]_reg    173.4 237.3 75.5 12.9 | 173.4 239.8 75.5 10.5
   slice[1].decoder.recon.left_inverted[92]_reg     175.1 238.3 75.3 13.5 | 175.1 240.7 75.3 11.0

Two causes, neither of them the kept trunks:

* The worst endpoint read +8.0 ps on the layout before the round, got no
  buffer, and reads +8.0 ps after it, yet the round's repair ended with no
  endpoint under 12 ps. This is r28's unexplained case again (there the
  ECO's repair left window_low_inverted[192]_reg at +5.2 ps). A copy of the
  round's script in a scratch folder, which stops before placement and
  writes nothing, reported that endpoint at FF before and after
  repair_timing (report_checks -path_delay min, full clock)::

     before repair: current[297]_reg/QN  cap 5.43 fF  slew 34.74  delay 40.07  arrival 231.63  slack  7.96
     after repair:  current[297]_reg/QN  cap 7.36 fF  slew 43.74  delay 44.11  arrival 235.80  slack 12.76

  The clocks are the same. Repair buffered another load of the launching
  net _057124_, so that net became a changed net, timed from placement
  estimates instead of its extraction: 1.9 fF more, 4.2 ps more data delay,
  and 0.6 ps less library hold time at the slower slew. Routed and
  extracted, the net read its old delay again (hold_compare above: data
  40.2 ps before and after), and the endpoint its +8.0 ps. The placement
  estimate of a changed net overstates its load, and a sibling endpoint
  that repair did not buffer then reads hold that the routed net does not
  give.
* Capture clocks of slice 1's reconstruction and line buffer registers
  came 2.0 to 2.5 ps later, with their data unchanged. The second attempt
  laid one trunk again, clknet_5_27_0_clk_core_root; whether these sinks
  hang below it was not checked.

Every other endpoint of the 40 moved by 0.4 ps or less, so the kept trunks
held their timing through the route.

Result for the hold margin
--------------------------

The routed hold margin at FF is +8.0 ps (r28 +6.3, r27 +3.7), against the
12.0 ps that repair saw. The skew stage no longer costs any of it, and the
trunks stay as laid but for the one that the router could not patch. The
margin is still not kept, for the two causes above, so hold_margin stays in
signoff/pending. The next attempt: after repair, route the changed nets
globally and time them from those routes rather than from placement, and
repair hold again there, so that an endpoint beside a buffered one is read
at its own load; and read which sinks the relaid trunk drives.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clone at 4f7c87e (the sign-off
target built the physical views first)::

   FAIL  routing      5 of 7 items passed, 1625 s
           fail rules/Metal_Spacing/M5: 28 ...: _001957_ and clknet_8_69_0_clk_core_root at 31.908 106.692 um, ...
           fail rules/Metal_Spacing/M6: 6 ...: clknet_8_112_0_clk_core_root and net10128 at 79.974 133.104 um, ...
   FAIL  faults       3 of 4 items passed, 123 s
           fail moved_pin: the command exited with 0 and did not print 'DROPIN FAIL'
           note: the project is over 3 GB, so its copies lack 87 built files of over 1 MB; a fault's needs = [paths] adds some
   figures: ... wire_length_um=5.4544e+05 power_mw=104.46 ... setup_slack_ns=0.060248 hold_slack_ns=0.007989 ...
   SIGNOFF FAIL vdcm_decoder (not signed off): 27 passed; failed: routing, faults

Every other check passed, slack, clocks, drc, lvs, ir and power among them.

* routing: 34 spacing markers on M5 and M6, each between a kept clock
  trunk and a signal net that the round's route laid beside it, which is
  r25's fault again (runs/r26_trunk_layers.rst): the router holds new wires
  to less than the wide shapes' spacing where it did not lay those shapes
  itself, and counted no violation. Keeping the trunks as they are is
  therefore not enough: the changed nets must be held off them at the
  spacing table's 0.072 um, which the flow does not do yet. r29 is not a
  signed-off layout; r27 stays the signed-off one.
* faults: the drop-in fault failed again although the sign-off target now
  builds the views first. The command's note gives the cause: the fault
  runs in a copy of the project that leaves out built files over 1 MB, the
  abstract and netlists among them, so make check-dropin built them again
  in the copy over the damage. The fault entry must name those files in
  its needs list. This was read from the note and not yet tried.

runs/signoff.csv was not taken from this run. make views and the
``--release`` run were not run on r29.

After the run
-------------

The committed flow no longer keeps the trunks: the hold round routes with
the ECO's route script again, which clears and lays the trunks, as in r28,
whose sign-off found no routing marker, and flow/hold_route.tcl (commits
d535ee7 and 4f7c87e) is removed. The skew stage stays before the round.
That combination has not been run.
