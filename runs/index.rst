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
