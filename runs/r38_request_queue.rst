r38: request queue, a new layout at 53% starting utilization
=============================================================

r38 is the whole flow on the RTL and synthesis script of commit 7968d4c,
``make finish`` at 8 threads in the project's checkout with an empty build
folder (r37's build folder was moved aside), ``make signoff
SIGNOFF_ARGS=--record`` at de6a9ad, the new clock trim stage and the final
stage again, and ``make signoff SIGNOFF_ARGS=--record`` at c163761. It lays out
release 1.4's RTL with the demultiplexer's pass queue replaced by a request
queue, and with synthesis leaving buffering and sizing to placement. The
bench change of edfbdca touches no RTL.

.. image:: r38_route.png

Cause
-----

Release 1.4's first layout (r36, finished as r37) filled release 1.0's fixed
outline to 58.39% at the floorplan, against the 53% at which the outline was
sized, because the two pass queues held 228 passes of 10 bits (4,560 flops,
456 clock gates and their read multiplexers, about 2,600 um2 with scan). A
hierarchical synthesis of that RTL put 1,053.5 um2 in each queue before
scan and clock gates.

Fix
---

Each pass is now expanded into word requests, one a cycle, and only the
2-bit substream of each request is queued, in 224 entries, the bound that
the specification's section *Request queue depth* derives. A block completes
once the pass before it is expanded. This took the synthesized area from
23,852 to 22,368 um2 with ABC's script unchanged, about 54.3% at the
floorplan. ABC's default script then buffered 4,326 nets and resized cells
for a single assumed load (315 um2 of BUFx2). The script now stops after
mapping, and placement's repair_design and the clock tree stage's
repair_timing buffer and size from placed wires, which gave 21,961 um2 and
53.48%. An enable multiplexer in place of the request queue's per-slot clock
gates was tried at synthesis and gave 20 um2 more, so the gates stay.

==============================  ==================  ==================
Figure                          r36 (release 1.4)   r38
==============================  ==================  ==================
cells after synthesis           75,389              62,145
ABC buffers                     5,121               16
flops                           22,430              18,764
cells at the floorplan          13,421.1 um2        11,258.1 um2
starting utilization            58.39%              53.48%
utilization after placement     59%                 55%
==============================  ==================  ==================

Flow
----

======================  ==============  ==================================================
Stage                   Clock time      Result
======================  ==============  ==================================================
synthesis               16:47           62,145 cells, 16 buffers (75,389 and 5,121 in r36)
floorplan, placement    16:48 to 16:58  53.48% starting utilization, 67,094 cells, 55%, +227.8 ps ideal
clock tree              to 17:12        71,690 cells, SLVT 21.9%, sinks 271.6 to 359.6 ps
global route            to 17:21        no overflow, clk_core +45.7 ps at SS
detailed route          to 17:58        0 violations, 548,746 um (r36 582,571 um)
timing ECO              to 19:18        1,586 cells added (1,565 hold buffers), route in 4 attempts
skew, hold round        to 19:40        3 skew swaps (74.3 ps), 154 cells, route in 1 attempt
hold threshold stage    19:40           57 swaps, setup +57.1 ps at SS, hold +12.0 ps at FF
scan head stage         19:42           no pick, largest distance 33.7 ps (limit 45)
final stage             to 19:50        setup +57.1 ps (func_1g) and +233.1 ps (func) at SS
clock trim stage        20:30           3 swaps, no wire moved (see Sign-off)
======================  ==============  ==================================================

Placement with ABC's buffering left out read +227.8 ps on ideal clocks, where
r36 read +222.5 ps with it, and the routed setup slack before the timing ECO
was +63.8 ps at SS. The timing ECO's route stopped on DRT-1231 three times, on
pins of untouched flops (``slice[0].decoder.component[1].decoder.component.groups.entry[157]_reg/SE``,
``lane[0].pixel.entry_word[351]_reg/D`` and ``entry_word[384]_reg/SE``), and
its fourth, incremental attempt routed clean. The cause of these stops was
not looked into in this run either.

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record`` (de6a9ad) ended ``SIGNOFF
FAIL vdcm_decoder (not signed off): 28 passed; failed: clocks`` (signoff
1.6d), on three items of one pin group::

  slew/func/TT 62.229 ps (at most 60), slice[1].decoder.recon.current[247]_reg/CLK; 4 of 18764 pins over

and the same in ``func_1g`` and ``shift``. The project's clock tree check
failed too, ``clk_px 147 105.0 185.8 80.8 FAIL skew``: the four pixel reset
synchronizer flops sit on two SLVT cluster buffers (clkbuf_cluster_177 and
178) and came 40 ps ahead of the next pixel flop. Every other project check
passed. The four slow pins hang on one RVT clock gate,
``slice[1].decoder.recon.current_slots[3].gate.icg_9``, which the timing ECO's
TT sizing had not listed. Both faults are mended without moving a wire by a
new stage, flow/clock_trim.tcl (5_8_clock_trim, read by make finish): the
gate goes to SLVT, and the two cluster buffers to RVT::

  Clock slew at TT after 1 swaps: worst 54.1 ps at slice[1].decoder.balance[0].ram.write_data[46]_reg/CLK (target 57.0 ps)
  After the swaps to R: clk_px: earliest 112.8 ps at px_reset.delayed_reg/CLK, latest 185.8 ps, skew 73.0 ps

The second ``make signoff SIGNOFF_ARGS=--record`` (c163761) ended ``SIGNOFF
PASS vdcm_decoder: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record`` and ``signoff: SIGNOFF PASS, and the project's checks
passed``: clock tree, lanes, SLVT share, routing layers, the floorplan check
(53.48% starting utilization, no pending row), the scan shift simulation of
the eight chains, the four-state reset simulation and the drop-in check
against release 1.0.

==========================================  ================  ===============
Figure                                      r37               r38
==========================================  ================  ===============
starting utilization                        58.39%            53.48%
clk_core setup at SS, func_1g (1,000 ps)    +28.4 ps          +57.1 ps
clk_core setup at SS, func (1,176 ps)       +165.1 ps         +233.1 ps
Hold, worst corner                          +9.1 ps (FF)      +11.0 ps (FF)
port skew, clk_core, func_1g FF             38.5 ps           29.0 ps (limit 50)
Power on the workload, func_1g              88.52 mW          87.08 mW
Power on the workload, func                 84.01 mW          82.78 mW
clk_core skew (project check, SS)           74.8 ps           73.8 ps
clk_core insertion delay                    335.3 ps          327.7 ps
clk_px skew and insertion delay             50.1, 151.1 ps    73.0, 185.8 ps
Clock slew at TT                            57.9 ps           54.1 ps
SLVT share                                  20.02%            23.39%
Static IR drop                              1.32%             1.22%
Lane margins, worst of SS and FF            164.4 / 124.1 ps  145.4 / 116.0 ps
Placed cells                                81,683            73,496
Wire length                                 585,171 um        550,703 um
Coverage, lines and branches                99.51%, 98.59%    99.51%, 98.60%
Mutants caught (all, control)               90%, 100%         93.3%, 100%
==========================================  ================  ===============

The power in ``func`` is the power check alone (``--only power -D
power_mode=func -D power_workload=test=workload``) on the trimmed layout.
``make power-breakdown`` on both power runs found the check's macro figures
equal to the clock and enable pins, outputs and leakage, leaving out
0.8167 mW (``func_1g``) and 0.8171 mW (``func``) on the macros' address and
data pins; the 'tool:' row power_macro_bus_pins stays. With that part the
power is 87.90 and 83.59 mW (targets 94.0 and 87.5 mW).

``make views -j4`` at c163761 on r38's layout ended ``views: PASS, 19 views
in build/vdcm_decoder/views, each read back``, and ``signoff run
signoff/vdcm_decoder.toml --release --out build/signoff/release14`` on the
same layout ended ``SIGNOFF PASS vdcm_decoder: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``. Not run: a rebuild end to end
in a fresh clone, so release 1.4 has no release commit yet. r38 was built
in the project's checkout.
