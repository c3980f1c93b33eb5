r36: pass queue and early link_ready, a new layout
==================================================

r36 is the whole flow on the RTL of commit 7ebd079, ``make hold-vt`` at 8
threads in the project's checkout with an empty build folder, then
``make signoff SIGNOFF_ARGS=--record`` at commit 2de848e. It lays out
release 1.3's RTL with two mends: the substream demultiplexer's pass queue
holds 228 passes in place of 8, so that a slice never stops at a block-row
end while it holds its next block's bits, and link_ready is cleared one link
edge before the link domain enters reset, from the link reset
synchronizer's early output. The RTL at 2de848e differs from 7ebd079's only in
a comment, and synthesizes to the same netlist byte for byte (checked). The
layout is new, because 4,560 flops and 456 clock gates cannot be added to a
routed layout as an ECO. Release 1.3's ECO scripts stay in the tree for its
commit 2455fb0.

.. image:: r36_route.png

The sign-off did not pass. One register's clock arrives 2.1 ps too late for
the port skew limit in ``func_1g`` at FF (see Sign-off), so release 1.4 is
not signed off by this run.

Flow
----

======================  ==============  ============================================
Stage                   Clock time      Result
======================  ==============  ============================================
synthesis               05:11 to 05:16  75,389 cells (63,879 for aecd07e's RTL)
floorplan, placement    05:16 to 05:31  75,213 cells, 59% utilization, +222.5 ps ideal
clock tree              to 05:46        79,624 cells, SLVT 18.6%, sinks 276.1 to 347.8 ps
global route            to 05:57        no overflow, clk_core +35.9 ps at SS
detailed route          to 06:43        0 violations, 582,571 um
timing ECO              to 07:46        1,729 cells added (1,710 hold buffers), route in 3 attempts
skew, hold round        to 08:56        146 hold buffers, route in 4 attempts, 8 skew swaps
hold threshold stage    to 09:00        78 swaps, setup +26.6 ps at SS, hold +12.0 ps at FF
======================  ==============  ============================================

The starting utilization in release 1.0's outline is 58.4% (13,421 um2 of
cells with scan flops and 12,296 um2 of macros in 44,044 um2), against the
53% at which the outline was sized. Setup, routing and skew still closed in
the same flow without a change to its settings. The timing ECO's route and
the hold round's route stopped on DRT-1231 twice and three times, on scan
enable, scan input and data pins of untouched flops
(slice[1].decoder.recon.coefficients[438]_reg/SE,
link.entry_word[138]_reg/D and others), and the stage's incremental retries
routed clean in attempts 3 and 4. The cause was not looked into in this run.

A second flow with 224 entries, the exact bound, was started at 3c0d9a1 and
stopped in detailed routing, because it could not have been signed off in
the session. Its placement gave +227.7 ps and 75,379 cells.

Judged before routing, ``make power-stage`` on the global route estimated
88.55 mW in ``func_1g`` and 84.01 mW in ``func`` (r32's estimate 83.80 and
79.85).

Sign-off
--------

``SIGNOFF FAIL vdcm_decoder (not signed off): 27 passed; failed: clocks,
faults`` (signoff 1.6d). The first attempt at 6b50f4c's configuration also
failed crossings, because synthesis names the second stage of a reset_sync
without delay ahead_reg after its new early output; the pixel and ring
entries name it since 2de848e, and crossings passed (19 of 19).

- clocks, 41 of 42: ``port_skew/func_1g/FF/clk_core: 0.052146 ns (at most
  0.05), slice[0].decoder.recon.current[293]_reg/CLK at 0.2438, mean
  0.1916; 1 of 10 port registers over``. The register is the first of a
  clk_core scan chain, so its scan input is a port path, and its clock
  passes the clock gate current_slots[2].gate.icg_3 under a leaf buffer
  whose net reaches back 45 um to its driver. In ``func`` the limit is
  58.8 ps and the item passes at 38.8 ps (SS) and 45.6 ps (TT). A threshold
  swap cannot help, since the gate and its buffers are SLVT already. The
  mend planned is a scripted ECO on the routed database that starts the
  chain at a register near the mean arrival, with the hold that this adds
  on the scan path repaired, then the final stage and the sign-off again.
- faults, 3 of 4: the patch of the fault unreset_link_pointer no longer
  applied to link_rx.sv. It is regenerated, and ``make xcheck_fault`` then
  ended with ``the reset simulation fails with
  tests/faults/unreset_link_pointer.patch, as it must``. The faults check
  itself was not run again.

Every other check passed: equivalence, gate-level simulation (24 of 24),
RTL, crossings, slack (63 of 63), DRC, LVS, IR, routing, power, the goals
and the rest. The project's clock tree, lane, SLVT and routed layer checks
passed. The lock passed in the checkout.

==========================================  ================  ===============
Figure                                      r35 (1.3)         r36
==========================================  ================  ===============
clk_core setup at SS, func_1g (1,000 ps)    +67.5 ps          +26.6 ps
clk_core setup at SS, func (1,176 ps)       +243.5 ps         +165.1 ps
Hold, worst corner                          +12.0 ps          +9.3 ps (FF)
Power on the workload, func_1g              84.02 mW          88.53 mW
clk_core skew (project check, SS)           70.1 ps           77.1 ps
clk_core insertion delay                    323.0 ps          335.9 ps
Clock slew at TT                            54.1 ps           57.9 ps
port skew, clk_core, func_1g FF             not recorded      52.1 ps (limit 50)
SLVT share                                  22.46%            20.02%
Static IR drop                              1.40%             1.33%
Placed cells                                69,956            81,682
Synthesized cells                           63,871            75,381
Wire length                                 546,953 um        585,163 um
Mutants caught, default draw                93.3%             90.0%
Coverage, lines and branches                99.50%, 98.27%    99.51%, 98.59%
==========================================  ================  ===============

``--record`` wrote these figures into runs/signoff.csv. The power
breakdown was not run, and neither
``--release`` nor ``make views`` was run, because the sign-off did not pass.
Of the project's checks, the scan shift simulation (eight chains), the
four-state reset simulation and the drop-in check passed. The floorplan
check failed on one item, ``MISS  utilization 58.39% (53% +/- 0.5)``: the
pass queues fill release 1.0's fixed outline beyond the requirements' 53%
starting utilization, which the locked die area and the drop-in check do not
let the outline follow. The miss is open in signoff/pending
(floorplan_utilization), and CI, which runs the same check on its own
placement, fails on it: ``.ci/run`` in a fresh clone of 0d0c2e7 with an
empty HOME ended with status 2 after 562 s, with every other job passing.

The power check alone in ``func`` gave 84.021 mW (target 87.5).
