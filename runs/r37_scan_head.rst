r37: scan head stage on r36's layout
====================================

r37 is the flow's new scan head stage (``make scan-head`` at 8 threads, stage
5_7_scan_head) on run r36's routed layout, in the project's checkout with
r36's build folder, then ``make finish`` and
``make signoff SIGNOFF_ARGS=--record`` at commit 34e4b2f, and the sign-off
again at 3910b32. The RTL,
the synthesized netlist and every stage up to the hold threshold stage are
r36's; no stage before 5_7 was run again (their stamps were unchanged).

.. image:: r37_route.png

Cause
-----

r36's sign-off failed one item, ``port_skew/func_1g/FF/clk_core: 0.052146 ns
(at most 0.05), slice[0].decoder.recon.current[293]_reg/CLK at 0.2438, mean
0.1916; 1 of 10 port registers over``. The ten clk_core port registers are
the heads and tails of scan chains 0 to 4. Stitching by location made
current[293]_reg the head of chain 0, and its clock passes the clock gate
current_slots[2].gate.icg_3 under clkbuf_8_93_0, whose input net reaches
back from the west edge to clkbuf_5_11_0 (102.7 ps of wire delay at FF in
r37's final timing). The gate and buffers are SLVT already.

Stage
-----

flow/scan_head_pick.tcl timed 5_6_hold_vt.odb at FF alone with the hold
round's extraction and printed::

  Port registers of clk_core at FF: mean 213.1 ps, largest distance 53.9 ps (limit 45 ps here)
  Chain 0: head slice\[0\].decoder.recon.current\[293\]_reg at 267.0 ps, new head
    slice\[0\].decoder.recon.left_inverted\[488\]_reg (flop 157 of the chain) at 241.4 ps; largest distance 40.8 ps
  After the moves: mean 210.6 ps, largest distance 40.8 ps

Its arrivals include the clock's source latency and read 1.8 ps above the
sign-off's distance for the old head (53.9 against 52.1 ps).
flow/eco_scan_head.tcl then swapped three scan-input nets, so that
left_inverted[488] is the head, current[293] follows it, and
left_inverted[473] follows mean[8]. The chain keeps its 4,224 flops, and no
functional pin moved. From its log::

  after the moves, hold at FF: ...left_inverted[488]_reg/SI 31.8 ps; ...current[293]_reg/SI -31.5 ps; ...left_inverted[473]_reg/SI 15.1 ps
  after hold repair, hold at FF: ... current[293]_reg/SI -25.1 ps ...
  after 1 delay cells, hold at FF: ... current[293]_reg/SI 22.4 ps ...

repair_timing found the one endpoint and added nothing (``RSZ-0064 Unable to
repair all hold checks within margin``), so the script puts HB4xp67 delay
cells ahead of a moved scan input one at a time until its hold at FF reaches
ECO_HOLD_MARGIN_PS (12 ps); one was enough. The route laid 704 of 83,064
nets again in its first attempt (the changed nets, their neighbours and the
clock trunks that every incremental attempt clears), with 0 violations, no
unrouted net and no antenna violation.

The first try of the stage is not the layout above. Its repair added no
cell; the script was changed to add the delay cells and the stage started
again while the first try was still routing, by mistake, so two routes ran
side by side on the same files. The first try's routed layout, without the
delay cell, read ``FF min clk_core WNS -28.3 ps`` on
left_inverted[488]/QN to current[293]/SI; the second try finished later and
wrote the layout that r37 finished, whose extraction reads:

==========================  ================  ================
5_7_scan_head.odb           SS                FF
==========================  ================  ================
setup, clk_core             +28.4 ps          +382.9 ps
hold, clk_core              +15.3 ps          +9.2 ps
slew, capacitance misses    0, 0              0, 0
==========================  ================  ================

The final stage's own timing (flow/final_timing.tcl, one corner a session)
read clk_core setup +28.4 ps in ``func_1g`` and +204.4 ps in ``func`` at SS,
and hold +4.2 ps at FF in both grades; the sign-off's figures are below.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit 34e4b2f ended ``SIGNOFF
FAIL vdcm_decoder (not signed off): 28 passed; failed: clocks`` (signoff
1.6d), on one item only: ``pending/port_skew/func_1g/FF/clk_core: nothing
fails under the pending row ...: remove the row``. The port skew itself
passed in every mode and corner, ``port_skew/func_1g/FF/clk_core: 0.038533 ns
(at most 0.05), slice[1].decoder.recon.left_inverted[473]_reg/CLK at 0.2317,
mean 0.1932; 0 of 10 port registers over``, and the faults check passed (4 of
4) with the regenerated patch. The project's checks after it all passed:
clock tree, lanes, SLVT share, routing layers, the floorplan check (the
utilization miss printed as OPEN under its signoff/pending row), the scan
shift simulation of the eight chains, the four-state reset simulation and the
drop-in check against release 1.0.

The row was removed (3910b32), and ``signoff run signoff/vdcm_decoder.toml
--record --out build/signoff/r37full`` at 3910b32 on the same layout ended
``SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``. Release 1.4 is signed off on this layout.

==========================================  ================  ===============
Figure                                      r36               r37
==========================================  ================  ===============
clk_core setup at SS, func_1g (1,000 ps)    +26.6 ps          +28.4 ps
clk_core setup at SS, func (1,176 ps)       +165.1 ps         +165.1 ps
Hold, worst corner                          +9.3 ps (FF)      +9.1 ps (FF)
port skew, clk_core, func_1g FF             52.1 ps           38.5 ps (limit 50)
Power on the workload, func_1g              88.53 mW          88.52 mW
Power on the workload, func                 84.02 mW          84.01 mW
clk_core skew (project check, SS)           77.1 ps           74.8 ps
clk_core insertion delay                    335.9 ps          335.3 ps
Clock slew at TT                            57.9 ps           57.9 ps
SLVT share                                  20.02%            20.02%
Static IR drop                              1.33%             1.32%
Placed cells                                81,682            81,683
Wire length                                 585,163 um        585,171 um
==========================================  ================  ===============

The power in ``func`` is the power check alone (``--only power -D
power_mode=func -D power_workload=test=workload``) on r37's layout.
``make power-breakdown`` on both power runs found the check's macro figures
equal to the clock and enable pins, outputs and leakage, leaving out
0.8167 mW (``func_1g``) and 0.8171 mW (``func``) on the macros' address and
data pins, as on release 1.1's layout; the 'tool:' row power_macro_bus_pins
stays. With that part the power is 89.33 and 84.83 mW (targets 94.0 and
87.5 mW).

``make views -j4`` at 90766b9 on r37's layout ended ``views: PASS, 19 views
in build/vdcm_decoder/views, each read back``. Not run: ``--release``, and a
rebuild end to end in a fresh clone. A local CI run of 34e4b2f (``.ci/run``, empty HOME, beside the final
stage) passed in 481 s.
