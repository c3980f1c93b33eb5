Runs
====

Each row is one run of the flow or of the function checks. WNS and TNS are
clk_core setup at the SS corner unless the row says otherwise; hold is at
the FF corner. Figures before the clock tree use ideal clocks. The record of
each run is in the file of its name. runs/signoff.csv holds the main
figures of the last run recorded by ``signoff run --record``, which writes
it.

RTL freeze
----------

The RTL is frozen at ed913ff. The runs since then (r07, r08) asked for no
RTL change: the worst setup path of r08 is the prediction loop behind a hold
buffer, which comes from the clock tree, and the sign-off run of r08
measured coverage of 99.50% of lines and 98.26% of branches on this RTL. The
last RTL change was r07's copy of predict_select for each colour component,
asked for by the r03 path report (the select register's fanout cost 296 ps
at placement). From here, an RTL change needs a reason from a report, a
review or a failing test.

Table
-----

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 12 10 10 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold WNS ps
     - Overflow
     - DRC
     - Area
   * - r01
     - afc4d17
     - synthesis
     - +262 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 64,471 cells, 21,828 um2
   * - r02
     - afc4d17
     - placement
     - -52.0
     - -2,284.8
     - not run
     - not run
     - not run
     - 63,756 cells, 23,472 um2
   * - r03
     - 5b99b43
     - placement (CI)
     - -347.7
     - -173,985.8
     - not run
     - not run
     - not run
     - 63,584 cells, 23,547 um2
   * - r04
     - 5b99b43
     - clock tree
     - -10.1
     - -40.6
     - -47.6
     - not run
     - not run
     - 78,747 cells, 25,466 um2
   * - r05
     - 97c766c
     - global route
     - not reported
     - not reported
     - not reported
     - 28,525
     - not run
     - 78,747 cells
   * - r06
     - 97c766c
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench, coverage, mutants
   * - r07
     - ed913ff
     - placement
     - +15.7
     - 0
     - not run
     - not run
     - not run
     - 63,894 cells, 23,557 um2
   * - r08
     - 937a49b
     - GDS and whole sign-off
     - -97.2 (sign-off)
     - -9,348 (sign-off)
     - -19.9 (sign-off)
     - 0
     - 0
     - 83,561 cells, 13,566 um2
   * - r09
     - 080e6c6
     - clock tree (study)
     - +1.7
     - 0
     - +1.7
     - not run
     - not run
     - 68,603 cells
   * - r10
     - 080e6c6
     - global route
     - -115.6
     - -17,352.5
     - -34.6
     - 0
     - not run
     - 68,603 cells before routing repair
   * - r11
     - 92d8b22
     - global route
     - -143.6
     - -3,804.4
     - -13.2
     - 0
     - not run
     - 68,638 cells before routing repair
   * - r12
     - 3c82ed9
     - global route (stopped in hold repair)
     - -115.5
     - -6,923.0
     - -106.8
     - 0
     - not run
     - 65,636 cells before routing repair
   * - r13
     - b4863fd
     - bench, mutants and metastability runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 mutants caught (default draw)
   * - r14
     - b4b20ca
     - global route (stopped, EST-0104)
     - -39.0
     - -1,459.5
     - -20.2
     - 0
     - not run
     - 65,660 cells before routing repair
   * - r15
     - ed75dee
     - global route (stopped, RSZ-3006)
     - -114.7
     - -6,730.6
     - -24.2
     - 0
     - not run
     - 65,558 cells before routing repair
   * - r16
     - bb7d54c
     - global route (stopped in hold repair)
     - -114.7
     - -6,730.6
     - -24.2
     - 0
     - not run
     - 65,558 cells before routing repair
   * - r17
     - ffa5c10
     - detailed route (27 violations at iteration 20, ended with the session)
     - +108.0 (global route)
     - 0.0
     - +0.8
     - 0
     - not run
     - 68,770 cells after the tree; 3,507 hold buffers
   * - r18
     - 2763cc0
     - routed, sign-off OPEN (slack, clocks, electrical)
     - +119.0
     - 0.0
     - -9.1
     - 0
     - 0 router violations; deck passes
     - 66,801 placed cells (sign-off); 1,758 hold buffers
   * - r19
     - 47294a5
     - ECO of r18, routed, sign-off FAIL (stale pending rows for clocks and electrical, which passed) and hold open
     - +113.7
     - 0.0
     - -3.1
     - 0
     - 0 router violations; deck passes
     - 84 clock gates sized up, 2 inverters resized, 56 cells added
   * - r20
     - f5513b0
     - ECO of r18 at a 12 ps hold margin, routed; SIGNOFF PASS after its stale pending row went (release 1.0)
     - +110.2
     - 0.0
     - +3.6
     - 0
     - 0 router violations; deck passes
     - 67,851 placed cells; 2,769 hold buffers; SLVT 8.50%
   * - r21
     - d73c1b2
     - equivalence proofs of the ``--seed 1`` survivors (``make mutant-proofs``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 of 4 survivors proved equivalent, mutant 8 with a reset gap
   * - r22
     - 8b38dee
     - the whole flow from a clean checkout of c1cc426, r20's layout rebuilt exactly; SIGNOFF PASS, 30 checks with ``--release`` (release 1.0)
     - +110.2
     - 0.0
     - +3.6
     - 0
     - 0 router violations; deck passes
     - 67,851 placed cells; 2,769 hold buffers; SLVT 8.50%
   * - r23
     - eed0b28
     - release 1.0's flow rebuilt in a clone and its routed layout timed at 1,000 ps in ``func_1g`` (WNS at 1,000 ps); the ECO's DRT-1231 stop read on its database
     - -57.0 (168 endpoints)
     - n/a
     - n/a
     - 0
     - final database not timed (its reroute stopped)
     - 341.7 ps routed clk_core insertion, as r18
   * - r24
     - a64b3fe
     - the flow against ``func_1g`` to global routing (WNS at 1,000 ps); stopped for clk_core skew of 82.3 ps at the tree
     - +64.6 (global route)
     - 0.0
     - +6.9 (global route)
     - 0
     - not routed
     - SLVT 19.2% after the tree
   * - r25
     - 6fbffd3
     - r24's placement with the tree changes and the new ECO route, routed and signed off in func, func_1g and shift (WNS at 1,000 ps); SIGNOFF FAIL on lock (the func_1g lane entries) and routing (112 spacing markers at clock trunks), and clk_core insertion 350.4 ps (check)
     - +73.6
     - 0.0
     - +7.9
     - 0
     - 112 spacing markers (sign-off); 0 by the router
     - 70,227 placed cells; 1,232 hold buffers in the ECO; SLVT 21.66%
   * - r26
     - e8e70c4
     - make from a clean clone: clock trunks on M5 to M7, the ECO's route lays the trunks again; SIGNOFF PASS in func, func_1g and shift (28 checks, WNS at 1,000 ps); project checks pass but clk_core skew, 81.2 ps against 80 (check)
     - +60.7
     - 0.0
     - +3.7
     - 0
     - 0 (sign-off and router)
     - 70,175 placed cells; 1,229 hold buffers in the ECO; SLVT 21.60%; clk_core insertion 322.8 ps
   * - r27
     - 762845b
     - r26 with the skew stage after the ECO (25 clock drivers from SLVT to RVT, no wire change); SIGNOFF PASS in func, func_1g and shift (29 checks, WNS at 1,000 ps), every project check passes; the first layout signed off in both grades (hold +3.7 ps at FF)
     - +60.7
     - 0.0
     - +3.7
     - 0
     - 0 (sign-off and router)
     - 70,175 placed cells; SLVT 21.56%; clk_core insertion 322.8 ps, skew 76.9 ps
   * - r28
     - 8cb042d
     - r27 with a hold round after the ECO (114 hold buffers on the ECO's extraction, routed with the trunks laid again); SIGNOFF FAIL on faults only (the drop-in fault, the views rebuilt over it), every other check and every project check passes
     - +60.8
     - 0.0
     - +6.3
     - 0
     - 0 (sign-off and router)
     - 3,668 hold buffers; SLVT 21.49%; clk_core insertion 326.6 ps, skew 76.8 ps
   * - r29
     - 4f7c87e
     - r28's clone with the skew stage before the hold round and the round's route keeping the clock trunks (one trunk laid again after its first attempt stuck on five markers); hold at FF +8.0 ps against 12.0 in repair; SIGNOFF FAIL on routing (34 spacing markers beside kept trunks) and faults (drop-in); sign-off below in runs/r29_trunks_kept.rst
     - +60.2
     - 0.0
     - +8.0
     - 0
     - 0 (router), 34 (sign-off)
     - 114 hold buffers in the round; clk_core skew 76.9 ps before the round
   * - r30
     - 39c5256
     - fresh clone from 12b3783, brought to 39c5256 stage by stage; the hold round times changed nets from global routes (+7.4 ps routed against 12.0 in repair), then the skew stage again (31 swaps, 76.8 ps) and threshold swaps for hold after the last route (61 cells, 48 flops): SIGNOFF PASS in func, func_1g and shift (28 checks), every project check passes: release 1.1 (runs/r30_hold_margin_stage.rst)
     - +60.8
     - 0.0
     - +12.0
     - 0
     - 0 (sign-off and router)
     - 70,289 placed cells; SLVT 21.53%; clk_core insertion 326.6 ps, skew 76.8 ps
   * - r31
     - bb75671
     - release 1.1 rebuilt at its release commit in a fresh clone with an empty build folder: every database, DEF and netlist byte for byte r30's, GDS of the same geometry, 122 of 123 sign-off figures equal (the RTL simulation time differs); SIGNOFF PASS (28 checks), every project check passes; power breakdown of both grades (runs/r31_release_1_1_one_commit.rst)
     - +60.8
     - 0.0
     - +12.0
     - 0
     - 0 (sign-off and router)
     - 104.45 mW in func_1g, 97.26 mW in func; balance FIFO clock pins 21.52 and 18.30 mW
   * - r32
     - 9868b8a
     - fresh clone, end to end at one commit: balance FIFO write and read clocks gated by their registered enables, gates driving their macro pins alone, tree threshold passes for clk_core skew before routing (70.1 ps routed, no skew-stage swap), fixed outline; SIGNOFF PASS (28 checks, power goal met), every project check passes: release 1.2 (runs/r32_balance_fifo_clock_gates.rst)
     - +67.5
     - 0.0
     - +12.0
     - 0
     - 0 (sign-off and router)
     - 84.02 mW in func_1g, 80.07 mW in func; 69,937 placed cells; SLVT 22.47%; clk_core insertion 323.0 ps, skew 70.1 ps
   * - r33
     - 9a4934a
     - make base in a fresh clone: release 1.2's commit 9868b8a extracted and built in its own tree as the base of the functional ECO; every stage byte for byte r32's (runs/r33_base_of_release_1_3.rst)
     - +67.5
     - 0.0
     - +12.0
     - 0
     - 0 (router)
     - r32's layout
   * - r34
     - 1d2a1ff
     - functional ECO on r33's base: 28 cells added, 9 removed, 79 nets routed with every other net held; first attempt (6995e2d) five corner spacing violations against held wiring, second (360dc34) clean after the router's rule check and blockages; SIGNOFF PASS (29 checks, frozen included), every project check passes: release 1.3 (runs/r34_functional_eco.rst)
     - +67.5
     - 0.0
     - +12.0
     - 0
     - 0 (sign-off and router)
     - 84.02 mW in func_1g, 80.07 mW in func; 69,956 placed cells; nets_rerouted 79, cells_moved 0
   * - r35
     - 2455fb0
     - release 1.3 rebuilt end to end in a fresh clone with an empty build folder: release 1.2's commit extracted and built as the base (2 h 29 min), the ECO with r34's change list and r34's two route attempts; SIGNOFF PASS (29 checks, 30 with --release), every project check passes, 19 views; every recorded figure r34's (runs/r35_release_1_3_one_commit.rst)
     - +67.5
     - 0.0
     - +12.0
     - 0
     - 0 (sign-off and router)
     - 84.02 mW in func_1g, 80.07 mW in func; 69,956 placed cells; nets_rerouted 79, cells_moved 0
   * - r36
     - 2de848e
     - new layout of release 1.3's RTL with the pass queue at 228 entries and link_ready cleared one link edge early (RTL of 7ebd079): SIGNOFF FAIL, 27 passed; clocks fails on port skew (52.1 ps against 50 at one chain-start register, func_1g FF), faults on a fault patch that no longer applied (regenerated); every other check and the project's clock, lane, SLVT, layer, scan shift, reset and drop-in checks pass; the floorplan check misses 53% starting utilization (58.39%) (runs/r36_pass_queue_layout.rst)
     - +26.6
     - 0.0
     - +9.3
     - 0
     - 0 (sign-off and router)
     - 88.53 mW in func_1g; 81,682 placed cells; 58.4% starting utilization
   * - r37
     - 3910b32
     - r36's layout with the flow's scan head stage (5_7_scan_head): chain 0 starts at left_inverted[488] in place of current[293], one delay cell, 704 nets laid again in one route attempt; port skew 38.5 ps (limit 50) in func_1g at FF; make signoff at 34e4b2f failed only on the pending row that this stage made stale, and signoff run --record at 3910b32 gave SIGNOFF PASS, 29 passed; every project check passes (runs/r37_scan_head.rst)
     - +28.4
     - 0.0
     - +9.1
     - 0
     - 0 (sign-off and router)
     - 88.52 mW in func_1g, 84.02 mW in func; 81,683 placed cells; 58.4% starting utilization
   * - r38
     - c163761
     - new layout of release 1.4 with the request queue (224 entries of 2 bits in each demultiplexer) and synthesis without ABC's buffering (RTL and synthesis of 7968d4c), whole flow in an empty build folder; the first make signoff (de6a9ad) failed clocks on clock slew at TT (62.2 ps on four pins of one gate) and the project's clock tree check on clk_px skew (80.8 ps); the new clock trim stage swapped three clock drivers' thresholds, and make signoff at c163761 gave SIGNOFF PASS, 29 passed, with every project check passing (runs/r38_request_queue.rst)
     - +57.1
     - 0.0
     - +11.0
     - 0
     - 0 (sign-off and router)
     - 87.08 mW in func_1g, 82.78 mW in func; 73,496 placed cells; 53.48% starting utilization

Releases
--------

Release 1.0 (850 MHz, ``func``) took three routed layouts. r18 routed the
re-stitched scan chains clean in seven iterations and met setup by 119 ps,
but its sign-off left four hold endpoints, clock slew at TT over the limit on
263 pins, 85 pins over the signal slew limit and five scan_out ports without
a buffer. The ECO stage that followed sizes up clock gates for slew at TT,
buffers output ports driven by logic, and repairs slew, setup and hold on the
extracted layout. r19 ran it at a 4 ps hold margin and came out of its full
reroute at -3.1 ps on two endpoints, and r20 met every target at 12 ps. r22
rebuilt r20's layout exactly from a clean checkout in 2 h 30 min. Its
sign-off is release 1.0's, and the release commit is eed0b28.

Release 1.1 adds the 1.0 GHz grade (``func_1g``) on one layout with release
1.0's outline, pins, supply pins and M7 reservation. Release 1.0's layout
missed 1,000 ps by 57 ps on 168 endpoints, all on long chains of LVT cells
(r23), so from r24 on every stage from the floorplan reads the ``func_1g``
constraints. r25 to r27 closed 1,000 ps with the SLVT rule at the new
period, clock trunks on M5 to M7 and a skew stage that delays the earliest
clk_core branches by threshold swaps. r27 was the first layout signed off in
both grades, with hold at +3.7 ps at FF. r28 to r30 were three attempts at
keeping through routing the 12 ps hold margin that repair sees:

- r28 added a hold round after the ECO and reached +6.3 ps routed.
- r29 ran the skew stage before the round and kept the trunks through its
  route, which gave +8.0 ps and 34 spacing markers beside the kept trunks.
- r30's round times the changed nets from their global routes, which read
  10% more load than placement and still gave only +7.4 ps routed. Its last
  repair, after the last route, swaps cells of every endpoint under the
  margin to their RVT twins and moves no wire, so the routed margin is the
  +12.0 ps that this repair reads.

r30 is release 1.1's layout, and the release commit is bb75671. r31 built
it again end to end at that one commit and gave the same layout.

Release 1.2 brings the workload's power 10% under release 1.1's in both
grades on the same function, outline and pins. r31's breakdown put 21.52 mW
(func_1g) in the balance FIFO macros' eight clock pins, which take their
energy on every clk_core edge while each port is used on about 5% of
cycles. r32 gates each of those clock pins with the registered enable that
the macro samples, and draws 84.02 mW in ``func_1g`` and 80.07 mW in
``func``, against 104.45 and 97.26 mW. Its tree stage also delays the
earliest clk_core drivers by threshold swaps, so that the routed skew
(70.1 ps) is met without the post-route skew stage. r32 is release 1.2's
layout, and the release commit is 9868b8a.

Release 1.3 changes one rule of the configuration ring as an ECO on release
1.2's routed layout: an UPDATE with values outside the supported ranges
loads nothing and sets FLAGS bit 1. r33 built the base from release 1.2's
commit and matched r32 stage by stage. r34 copied the changed cones of the
new synthesis into it and routed only the changed nets; its first attempt
left five corner spacing violations against held wiring, and its second,
with the router's rule check and blockages, was clean. r35 built the base,
the ECO and the sign-off end to end at 2455fb0 in a fresh clone with an
empty build folder, with r34's figures. Release 1.3's release commit is
2455fb0, and its layout is r35's.

Release 1.4 mends two faults of release 1.3's RTL: a slice could stop for
good at a block-row end, because the demultiplexer's pass queue had eight
entries, and a word could transfer at the link edge at which the link domain
enters reset. The pass queue of 228 entries adds about 11,500 cells, so r36
is a new layout by the whole flow. It met setup, hold, routing, power and
the project's checks, but its sign-off failed on the port skew of one
chain-start register in ``func_1g`` at FF (52.1 ps against 50 ps), and the
floorplan check missed the 53% starting utilization at 58.39%. r37 runs the
flow's new scan head stage on r36's routed layout: chain 0 starts at a flop
of the same chain whose clock lies 25.6 ps earlier, and the port skew reads
38.5 ps. Its sign-off passed (SIGNOFF PASS, 29 checks), but the outline
stood at 58.39% starting utilization against 53%. r38 replaces the pass
queue with a queue of 2-bit word requests of the exact bound and leaves
ABC's buffering to placement, which brings the starting utilization to
53.48%, and lays the block out again. A new clock trim stage mends the clock
slew and clk_px skew that its first sign-off found by threshold swaps, and
its second sign-off passed with every project check, and ``--release``
passed too (30 checks), so release 1.4 is signed off on r38.

Release figures
---------------

The README gives the main figure of each target. These are the others, from
the sign-off of r22 and r30 and from the project's checks on the same
layouts. Lane, spread and skew figures are from the project's checks. SS is
0.63 V and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - r22 (release 1.0)
     - r30 (release 1.1)
   * - Sign-off checks
     - 29 passed, 30 with ``--release``
     - 28 passed, 29 with ``--release``, and the lock passed apart in the
       project's checkout
   * - clk_core setup at SS in ``shift``
     - +241.3 ps
     - not recorded
   * - Hold at SS
     - +15.5 ps
     - +22.7 ps
   * - Lane window at SS
     - setup 164.6 to 181.5 ps, hold 126.7 to 128.2 ps
     - setup 163.6 to 182.0 ps, hold 124.5 to 126.5 ps
   * - Lane window at FF
     - setup 168.3 to 173.0 ps, hold 154.3 to 158.6 ps
     - setup 165.8 to 172.5 ps, hold 155.5 to 157.1 ps
   * - Forwarded clock spread
     - 6.9 ps at SS, 6.5 ps at FF
     - 4.5 ps at SS, 5.5 ps at FF
   * - Skew at SS
     - clk_core 69.5, clk_px 36.9, clk_link 26.1 and clk_ring 8.4 ps, worst
       gated branch 10.7 ps
     - clk_core 76.8, clk_px 38.7, clk_link 31.2 and clk_ring 8.2 ps, worst
       gated branch 4.7 ps
   * - Hold buffers
     - 2,769, of them 1,655 after the tree, 103 at global routing and 1,011
       in the ECO
     - 3,443 hold buffer cells (HB) in the final database, 114 of them from
       the hold round, and 61 cells swapped to RVT for hold after the last
       route, 48 of them flops
   * - Utilization after routing
     - 55.06%
     - not recorded
   * - Reserved M7 tracks
     - 1,408 of 4,232, none used
     - the same, none used
   * - Routed wire
     - 532,062 um, 0 router violations
     - 545,464 um, 0 violations in the sign-off and the router
   * - Static IR drop
     - 1.43% on VDD
     - 1.70% on VSS and 1.58% on VDD, judged in ``func_1g``
   * - Workload power at TT
     - 92.55 mW, 72.55 mW of it in the macros
     - 97.26 mW at 1.176 ns in ``func``, 72.55 mW of it in the macros,
       12.61 mW in the clock and 1.33 mW leakage, from the power check alone
       (``-D power_mode=func -D power_workload=test=workload``). 104.45 mW
       at 1.0 ns in ``func_1g``, 77.38 mW in the macros, 14.61 mW in the
       clock and 1.33 mW leakage.
   * - Cells
     - 63,885 synthesized, 67,851 placed
     - 63,885 synthesized, 70,289 placed (fill, taps and macros aside)
   * - Hand-off views built and read back
     - 14
     - 19, both grades' Liberty and SDC among them

CI time
-------

CI aims at 20 minutes. At the time of r08, with its parts run one after
another, it took 29 minutes. A local clone below is a fresh clone with an
empty HOME on the project's machine.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Commit
     - Where
     - Time
     - Notes
   * - c1cc426
     - landing CI
     - 1,001 s
     - release 1.0's checkout
   * - 1e4e4cb
     - landing CI
     - 1,169 s
     - placement without the SLVT rule
   * - 12b3783
     - landing CI
     - 1,319 s
     - over the aim, with the same CI work as 1e4e4cb
   * - 39c5256
     - local clone
     - 635 s, 192 s and 64 s
     - the three branches of ``make ci``, side by side, for the flow through
       placement, the sign-off checks, and the metastability run with the
       mutant proofs. Global placement took 315 s of the placement's 418 s.
   * - 1a78574
     - local clone
     - 363 s
     - ``.ci/run`` with global placement neither timing nor routability
       driven (``PLACE_GP_DRIVEN=0``). Placement, the early run and the
       floorplan check took 235 s in place of 510 s, and every check passed.
   * - ba2ee6d
     - landing CI
     - 342 s
     - with ``PLACE_GP_DRIVEN=0``, release 1.1's records
   * - 48215c1
     - landing CI
     - 415 s
     - release 1.2's records
   * - 6995e2d
     - local clone
     - 521 s
     - ``.ci/run`` with an empty HOME, beside other runs, on release 1.3's RTL
   * - d8f316a
     - landing CI
     - 313 s
     - release 1.3's records
   * - aa527a3
     - local clone
     - 409 s
     - ``.ci/run`` with an empty HOME, alone on the machine, after r35
   * - 0d0c2e7
     - local clone
     - 562 s, failed
     - ``.ci/run`` with an empty HOME, beside r36's project checks: the
       floorplan check misses 53% starting utilization (58.39%), every
       other job passes
   * - 34e4b2f
     - local clone
     - 481 s
     - ``.ci/run`` with an empty HOME, beside r37's scan head route and
       final stage: every job passes, and the floorplan check prints the
       utilization miss as OPEN under its signoff/pending row
   * - 90766b9
     - local clone
     - 501 s
     - ``.ci/run`` with an empty HOME, beside ``make views``: every job
       passes, the utilization miss printed as OPEN
   * - 34858cb
     - landing CI
     - 502 s
     - release 1.4's records on r37
   * - 7968d4c
     - local clone
     - 668 s
     - ``.ci/run`` with an empty HOME at the lowest priority, beside r38's
       route: every job passes, and the floorplan check reads 53.48%
       starting utilization with no pending row
   * - 122ab95
     - local clone
     - 1,216 s
     - ``.ci/run`` with an empty HOME at lower priority, beside r38's
       ``--release`` sign-off: every job passes, the expansion wait run and
       its fault included; over the 20-minute target on a shared machine,
       not measured alone

Neither the early run, which judges constraints and taps, nor the floorplan
and scan check judges what those two placement modes change, and the flow's
own placement keeps them. The landing CI did not time 1a78574 itself, only
later commits with the same CI work.
