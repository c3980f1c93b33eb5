==========================
vdcm_decoder design review
==========================

The plan of vdcm_decoder was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan was
changed for each. A second review of the changed plan found four more cases,
SR-1 to SR-4, which are fixed as well. The specification and the interface
document describe the design with every fix in place.

The last column says what the covering test or run showed, and names the run
record in runs/ where there is one. A check that has not run yet is marked
as such. The sign-off command itself has so far been run only for lock,
design, bench, coverage and mutants, and in its early form on the placed
database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With each slice sending a whole block row at a time (480 words at 8
       bits a pixel), the other slice draws only on its balance FIFOs
       meanwhile, and a component with 30% of the bits needs 72 of its 64 words. The
       slices then take turns and the output falls to 1.55 to 2.06 Gpixel/s.
     - serious
     - The slices alternate in 16-word packets, and each substream asks for
       words after every block up to a threshold that keeps at most 57 of its
       64 words in the balance FIFO.
     - +test=workload, which must print gpixels_per_s of at least 2.09 at 8
       bits a pixel with 40% of the bits in Y
     - passed: 2.2002 Gpixel/s (r06)
   * - DR-2
     - With consecutive pixels of the 3,840-pixel line on the four lanes,
       only one slice's line buffer is read at a time, and slice 1 cannot
       refill B until the reader has passed slice 0's half of the next line.
       The output reaches only 1.80 Gpixel/s.
     - serious
     - Lanes 0 and 1 carry slice 0 and lanes 2 and 3 carry slice 1, with the
       even pixels on the first lane of each pair.
     - lane order check in every bench run, +test=workload
     - passed (r06)
   * - DR-3
     - The core writes the lane FIFO on consecutive cycles, so two Gray bits
       can change 1.18 ns apart before one clk_px edge. A model that may delay
       either bit shows pointer 3 for 1, and the bench reads an unwritten
       slot, which silicon cannot do.
     - serious
     - Only a bit that changed within a window shorter than the launching
       clock's period may be captured a cycle late, each bit drawn on its
       own.
     - ``make meta``, and ``make meta_fault`` on a snapshot that
       reconverges with the update toggle and on a binary-coded lane FIFO
       pointer
     - make meta passes (r06, r13), and make meta_fault fails on both
       faults (r13). The binary copy fails only in +test=lane_full, which
       holds the lane FIFO full. It never reads an unwritten entry, because
       the window is shorter than the launching clock's period, so a late
       bit mixes only the values before and after the pointer's latest step,
       and each side compares for equality only. Such a mix can equal the
       reader's own pointer, however, so the pixel side saw 16 held entries
       as none and left 1 to 8 lane cycles empty in each of 12 seeds. The
       Gray-coded design kept the lanes busy in every cycle.
   * - DR-4
     - A link reset alone in mid-traffic moved the write pointer from 13 to
       0, three Gray bits at once, so the core read stale slots and misrouted
       every later packet. A core reset alone left link_ready high for
       several link cycles.
     - serious
     - One data-path reset request, asserted while any of rst_core_n,
       rst_link_n and rst_px_n is low, is synchronized into all three
       domains, and it forces link_ready to 0.
     - +test=reset_core, +test=reset_link, +test=reset_px, each with a
       transfer in the first cycle after the release, and the crossings check
       of the sign-off run
     - bench runs passed (r06); the crossings check has not run
   * - DR-5
     - The core took a new configuration a few cycles after the update
       toggle, in mid-picture. After a core reset that followed an even number
       of updates it never copied, and a ring reset changed the configuration
       or not depending on the toggle's value.
     - serious
     - A copy goes to a pending register and becomes active at the next
       picture start, the core waits for a forced copy after its reset, a
       valid bit cleared by rst_ring_n marks the snapshot, and the pixel
       domain takes no configuration.
     - +test=mixed (an update in mid-picture), +test=reset_core, +test=reset_ring
     - passed (r06)
   * - DR-6
     - Lane port delays set through at_mean_arrival pass the early check but
       fail the full sign-off run in both modes, because the limits time
       tx_data and tx_valid against the pin and tx_clk clocks no register.
     - serious
     - set_output_delay on each lane's generated clock, -max 700 and -min
       -700 ps, without at_mean_arrival.
     - lane port timing of the full sign-off run in func and shift, lane
       margin script
     - lane margin script passes at SS and FF after the clock tree
       (r04); the full sign-off run has not been made
   * - DR-7
     - The core cycle budget gave logic about 95 ps too much. Scan flop
       clock-to-Q and setup at SS take 100 to 125 ps, skew can reach its 80
       ps target, and the 5% derate also falls on the clock branches.
     - serious
     - About 870 ps of logic and wire between registers and about 770 ps
       into a clock gate enable, with the parse step and the prediction loop
       sized to these figures.
     - placed timing at the slow corner with scan flops, clock gates, derates
       and uncertainty, and the timing checks of the sign-off run
     - placed clk_core WNS +15.7 ps before timing repair (r07); -10 ps
       after the clock tree on the r02 database (r04)
   * - DR-8
     - With a hand-built trunk the tree builder leaves the gated branches
       unbalanced, and a tree with 72 clock gates on this kit gave 84 ps of
       skew against the 80 ps target.
     - serious
     - A placed root buffer drives one tree per clock whose only sinks are
       the clock gates, cloned to leaf clusters, and cluster buffers for the
       free flops and the macros.
     - skew script for every domain and every gated branch after clock tree
       synthesis
     - open: clk_core skew 122 ps after the r08 tree, whose gates sat at
       the top of their branches; the tree with gates cloned to leaf
       clusters gave 75.6 ps before routing (r09)
   * - DR-9
     - With bare word pointers, a writer in block row r+1 at block i and a
       raster reader in row r at a later word each wait for the other.
     - minor
     - Both line buffer pointers carry a row parity bit.
     - +test=workload and +test=stalls, in which writer and reader run a
       row apart
     - passed (r06)
   * - DR-10
     - At width 4 the previous block's last parse step ends the 8-cycle
       interval, and rate control needs one more cycle for the next block's
       QP.
     - minor
     - The QP of block n follows from the fullness after block n-2, in the
       model as in the RTL.
     - +test=workload with the bench built at RECON_WIDTH 4
     - make bench_width4 passes all nine runs (r06)
   * - DR-11
     - The header substream had no step budget, and a BP header with four
       vectors took more than the four steps available at width 4.
     - minor
     - Every substream, the header included, fits a block in interval / 2
       parse steps, and a header entry is one step.
     - step-count assertion of the reference model at both widths, bench
       assertion in every run, +test=mixed
     - the model asserts the step counts at both widths for every case;
       no bench assertion yet
   * - DR-12
     - In shift mode the reset bypass and the chains stitched by location
       reach the inputs of synchronizer and reset flops, which the crossing
       schemes do not allow.
     - minor
     - The reset and synchronizer crossing entries apply in func, shift has
       its own entry with its reason, and each synchronizer's first stage is
       followed in its chain by its own second stage.
     - crossings check in func and shift, floorplan check of the chains
     - floorplan check of the chains in CI (r02); crossings passes in
       func on the routed layout (r08), and the check does not search the
       shift mode, so the shift entry stands on its reason
   * - DR-13
     - The forwarded clocks had no spread budget, and a clk_px tree that
       meets 80 ps of skew can spread the four tx_clk pins by 95 to 100 ps.
     - minor
     - The four lane leaves are held within 50 ps at both corners, and the
       lane pin groups are adjacent.
     - spread script at SS and FF
     - tx_clk spread 0.8 ps at SS and 1.0 ps at FF after the clock tree
       (r04)
   * - DR-14
     - The estimates left out the hold buffers that the macros' 50 ps hold
       time adds, up to 5,000 on 1,384 inputs, which crowd the channels.
     - minor
     - They are counted in the cell and channel estimates, and RECON_WIDTH is
       chosen against the placed cell count.
     - placed cell count in the runs table, floorplan check of utilization
     - 63,756 placed cells before the clock tree and hold repair, 78,747
       after (r02, r04)
   * - SR-1
     - After a reset of one data-path domain in mid-picture, the rest of the
       old picture still arrives on the link and nothing marks where the next
       one begins, so the router cannot find it and misroutes every later
       word.
     - serious
     - link_start marks the first word of each picture, and after a
       data-path reset the router discards words until a start word.
     - +test=reset_core, +test=reset_link, +test=reset_px
     - passed (r06)
   * - SR-2
     - The reset synchronizers asserted their outputs asynchronously, so the
       reset reached link_ready and the synchronous-reset flops at any point
       in a cycle, on paths that no constraint times. The domains also
       entered reset in no fixed order, so a FIFO's write pointer could jump
       while its reader still ran.
     - serious
     - A sync_2ff after each reset_sync re-times the assertion, and DELAY
       flops (px 0, core 4, link 2) put every reader into reset before its
       writer's pointer moves.
     - +test=reset_core, +test=reset_link, +test=reset_px, ``make meta``,
       four-state reset simulation, crossings check of the sign-off run
     - bench, make meta and make xcheck pass (r06); the crossings check
       has not run
   * - SR-3
     - The forced copy after a core reset read the ring's registers directly,
       so a ring write in progress could give the core one new and one old
       value.
     - serious
     - The copy comes from a snapshot that only UPDATE loads, and the ring
       triggers it by inverting the update toggle once it sees the core's
       release.
     - +test=mixed, +test=reset_core and +test=reset_ring, each reconfiguring after the reset
     - passed (r06)
   * - SR-4
     - Each lane had its own FIFO and pointers, so one late synchronizer bit
       could put a lane a clk_px cycle behind the others, and nothing brought
       them back together.
     - serious
     - One lane FIFO with one Gray pointer pair serves all four lanes. The
       slices then move in step at the output. Equal substream thresholds and
       a fullness bound of -1,024 to 1,023 keep either slice from starving
       the other.
     - lane alignment check in every bench run, ``make meta``, +test=stalls
     - passed (r06)

Power recovery plan
===================

The plan of release 1.2, which gates the clocks of the balance FIFO macros
to bring the workload's power 10% under release 1.1's, was reviewed in the
same way against the released layout (run r30), the tree and floorplan
scripts and the macros' timing views. Each finding below was shown with a
failing case, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-15
     - The floorplan sized the die from the synthesized cell area at 53%,
       and one column of sites is 4.7 um2 of cells. A dozen clock gates, or a
       changed module that Yosys optimizes again, move the east edge and its
       pins by one site, 0.054 um, and the drop-in check fails.
     - serious
     - The die and core are fixed at release 1.0's figures in the floorplan
       script, which reports the starting utilization instead.
     - drop-in check on every run of the release
     - drop-in check passes on r32's layout (outline, 257 pins, M7 obstructions and pin order equal release 1.0's); the floorplan reports 52.98% starting utilization
   * - DR-16
     - The tree stage gave each macro one clock buffer on the net of its
       first clock pin and moved every clock pin of the macro onto it. With
       a gate per clock pin, the write and read clocks would share one gated
       net, and a read in a cycle without a write would return the old word.
     - serious
     - A gated macro clock pin keeps its gate as its only driver, no buffer
       stage is added under it, and the gate sizing reaches the sizes that
       drive a macro pin (ICGx4 to ICGx8DC).
     - bench on the final netlist and equivalence check of the sign-off run
     - bench on the final netlist (gatesim, 20 of 20) and equivalence (6 of 6) pass in r32's sign-off; each gate drives its own macro pin only
   * - DR-17
     - The line buffer macros are the latest sinks of clk_core (326.6 ps in
       r30, behind a 28.6 ps buffer). An ICGx5 there takes about 48 ps at
       SS and an ICGx2 about 79 ps with 102 ps of slew at TT, which would
       take insertion to 346 to 377 ps against 350 and skew to 96 to 127 ps
       against 80.
     - serious
     - Only the balance FIFO macros are gated. Their eight clock pins draw
       about 18.3 mW at 850 MHz, more than the 9.8 mW needed. The line
       buffers are gated only with a named cell and tree level shown within
       both limits after the tree stage.
     - project clock tree check after the tree stage and on the final
       layout
     - only the balance FIFO macros are gated in r32; clk_core insertion 323.0 ps and skew 70.1 ps on the final layout by the project's check
   * - DR-18
     - The macros need about 50 ps of hold on every input at every corner,
       and hold at FF ended at +12.0 ps in r30. A gate adds 10 to 24 ps at
       FF, so a later macro clock needs more hold buffers.
     - minor
     - The gates are sized toward the median arrival like every cluster
       driver, so each macro keeps its r30 clock arrival, and the hold
       buffer count is recorded against r30's.
     - hold at FF in the sign-off run, hold buffer count in the run record
     - r32: balance FIFO clock arrivals 189.4 to 194.2 ps at FF against a flop median of 195.8 ps, hold at FF +12.0 ps, 3,273 HB cells against r30's 3,443, hold buffers ending at macro inputs 82 against 369
   * - DR-19
     - Two levers of the plan were worth almost nothing. The twelve macro
       clock pins draw 27.45 mW and the macros leak 1.03 mW, which leaves
       about 0.07 mW for every other macro pin, and cell leakage is about
       0.3 mW. The plan had also counted the macro leakage twice.
     - minor
     - Holding macro address and data lines still, and moving SLVT cells
       back to LVT, left the plan. The 10% is planned from the macro clock
       pins, then the clock tree and ungated flops. The breakdown was
       corrected.
     - power breakdown in the release's first run record
     - r31's breakdown (runs/r31_release_1_1_one_commit.rst): macro clock pins 32.28 mW, other macro pins 0.07 mW counted, cell leakage 0.30 mW

Functional ECO plan
===================

The plan of release 1.3, an ECO on release 1.2's layout in which an UPDATE
with a shadow out of range loads nothing and sets REFUSED, was reviewed in
the same way against run r32's layout, the ring unit, the ECO and route
scripts, the make stages and the sign-off configuration. Each finding below
was shown with a failing case, and the plan was changed for each. Runs r33, r34 and r35 cover the rows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-20
     - The ECO's route step clears the wires of the 544 clock trunk nets on
       the wide rule before every attempt, and the router also lays again the
       neighbors of the nets that it routes, whatever their wire type. Its
       last attempt after DRT-1231 routes every net from its guide. In run
       r27 the relaid trunks moved clk_core capture clocks by up to 6.8 ps
       and took hold at FF from +12.0 to +3.7 ps.
     - serious
     - Only the changed nets are routed, and every other net is held. The
       route session reads the layout from DEF with those nets as special
       wiring, and the changed nets' wires are put back into the patched
       database. The DRT-1231 fallback is fixed at its cause or shown not to
       be reached.
     - frozen check of the sign-off run on the ECO's layout, with its
       nets_rerouted figure
     - r34: frozen check passed, nets_rerouted 79 of 79, no DRT-1231 (the ECO route has no fallback); its first attempt broke corner spacing against the held wiring, fixed by the router's rule check and blockages
   * - DR-21
     - make redoes a stage when the content of its inputs changes, and
       synthesis reads rtl/. With the new RTL in rtl/, ``make signoff`` in a
       clean checkout would synthesize, place and route a new layout from the
       start instead of applying the ECO.
     - serious
     - ``make base`` builds the base in a tree of its own from release 1.2's
       release commit, with that commit's RTL and flow, and the base is
       compared with r32 stage by stage. The ECO's stages start from the
       base's final database.
     - comparison of the base with r32, stage by stage, in the run record,
       ``make signoff`` at the release commit in a clean checkout
     - r33: the base equal to r32 stage by stage; r34 built on it in the same clone; r35: ``make signoff`` at the release commit 2455fb0 in a fresh clone with an empty build folder, end to end, SIGNOFF PASS with r34's change list and figures
   * - DR-22
     - The plan's own layout comparison repeated the sign-off's frozen check
       (cells added, removed, resized and moved, nets rerouted). With
       files.synth left at the base netlist, the equivalence check would
       compare the ECO's netlist with the old function.
     - serious
     - The ECO's sign-off configuration gets a [frozen] table that starts
       from the base's final database and keeps the ports, pins, pin order,
       outline, placement and clock tree. Each removed cell and added flop is
       listed under except with its reason, the goals hold cells_moved at 0
       and nets_rerouted within the change list's nets, and files.synth is
       the new RTL synthesized again.
     - frozen and equivalence checks of the sign-off run on the ECO's layout
     - r34: frozen, equiv against the new synthesis and rtl passed
   * - DR-23
     - The tree stage cloned snapshot_gate into two gates that share its
       enable net. A patch that drives only the gate of the new netlist lets
       half of the snapshot load on a refused UPDATE.
     - serious
     - The patch copies the fan-in cones of the changed registers from the
       new netlist, matched by register name because gate and net names
       differ. It drives the shared enable net, so both gates follow, and
       removes only cells left without loads. The new flop's neighbour in
       its scan chain is in the change list.
     - equivalence check against the new synthesis, the bench's
       refused-UPDATE cases on the final netlist
     - r34: equiv passed, the bench's refused-UPDATE runs passed on the final netlist (gatesim)
   * - DR-24
     - The proof of mutant 8 patches the write_update lines of the ring
       unit, which the change rewrites, and the sign-off's mutant draw follows
       the text of each expression. The draw, its survivors and the
       mutant_survivors row in signoff/pending then change with the RTL, and
       the draw cannot be steered onto the new logic.
     - minor
     - The draw is read again on the new RTL, and the proofs and the
       mutant_survivors row are rewritten from it. The plan no longer asks
       for the draw to reach the new logic, which the bench's new cases
       cover.
     - ``make mutant-proofs`` in CI, mutant scores of the sign-off run
     - draws read again on the new RTL: 28 of 30 (default) and 28 of 30 (seed 1); make mutant-proofs proves 6, 27, 28 and 102
   * - DR-25
     - The request queue lets a block complete only once the pass before
       it is expanded. Without that condition a block that completes early
       overwrites the pass being expanded, requests are lost and later words
       go to the wrong substream. No bench run reached the case: a monitor
       counted no cycle in which a block waited for the expansion, and a
       copy of the RTL without the condition passed the workload, stalls,
       row_end, mixed and fallback runs. The queue's last entry was reached
       only in the first pass.
     - minor
     - The expand_wait picture (runs of three 738-bit BP blocks from full
       balance FIFOs, and the link held 240 cycles after its start word)
       rides in the bench's row_end run. ``make expand_wait`` runs it with
       the monitor, fails unless a block waits and a request queue fills,
       and fails a copy without the condition.
     - ``make expand_wait`` in CI, the row_end run of the bench
     - passed: 122 and 115 cycles of waiting in 21 blocks a slice, queue
       peaks 223 and 224; the copy fails on a lane mismatch at entry 774
