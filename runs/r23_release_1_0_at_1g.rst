r23: release 1.0 timed at 1,000 ps, and its ECO's routing stop
===============================================================

r23 is release 1.0's flow (commit eed0b28) run again in a clone of its own
with an empty build folder, to time its layout at 1,000 ps before any flow
change and to read the ECO's routing stop on a database. Where its figures
were read they are release 1.0's: 341.7 ps of routed clk_core insertion
before the ECO, as in r18, and the ECO's stop at the same pin as in r19, r20
and r22.

Where the time is missing
-------------------------

flow/grade_timing.tcl timed release 1.0's routed database (5_route.odb, the
layout before its ECO, with the ECO's own extraction) in mode ``func_1g`` at
SS, one corner in the session, and sorted the setup endpoints by class
(report excerpt). The final database was not timed: the clone's ECO was in
its full reroute, the cause of which is below, when r25 needed the machine,
and it was stopped there. At 1,176 ps the routed database read 119.0 ps of
setup and the final one 110.2 ps (r19, r20), so the final layout misses
1,000 ps by about 9 ps more than these figures::

   class                                        endpoints     worst ps
   other: slice[*].decoder.recon                       40        -57.0
   prediction loop                                    102        -50.3
   other: writer                                       18        -21.1
   bitstream pointer advance                            8        -19.9
   all                                                168

The worst path of each class:

* the residual staging of the reconstruction unit, stream_index[0] to
  split.held[0][38], 20 stages: the flop, four SLVT cells of the select
  fan-out and 15 LVT cells;
* the prediction loop, predict_select[0] to lines.pix_data[6] through the
  add and clamp, 22 stages: the flop, 11 SLVT cells and the last 10 LVT
  (among them three MAJx2 carry cells of 37 to 39 ps each);
* the lane writer's phase into a lane FIFO word, 19 stages, 10 of them
  SLVT;
* the bitstream pointer advance, component[1].pointer[5] to a group entry,
  19 stages, all LVT but one buffer.

No line buffer read, balance FIFO read, clock gating check or crossing
bound missed at 1,000 ps. With the threshold raised to 100 ps the same run
lists every class within 100 ps of the limit::

   class                                        endpoints     worst ps
   other: slice[*].decoder.recon                      914        -57.0
   prediction loop                                    842        -50.3
   other: writer                                      101        -21.1
   bitstream pointer advance                          647        -19.9
   other: slice[*].decoder.demux                       17          9.1
   other: pointers                                     25         56.7
   clock gating checks                                  5         60.4
   all                                               2551

so the line buffer reads, the balance FIFO reads and the crossing bounds
keep more than 100 ps at 1,000 ps. Every miss is a long chain of
LVT logic cells that the SLVT rule left alone because, at 1,176 ps, they
had more than 235 ps of slack. The missing time, at most 57 ps, is
therefore expected from the SLVT rule applied at the new period, which
swaps the cells of every path within 235 ps of 1,000 ps, and from repair at
the new period; no RTL change and no clock offset is called for. r24 and
r25 test that.

The ECO's routing stop
----------------------

The clone's ECO stopped on DRT-1231 at the same pin as r19, r20 and r22::

   [ERROR DRT-1231] Pin slice\[1\].decoder.component\[1\].decoder.component.groups.entry\[201\]_reg/D does not have access point

in the first iteration of detailed routing, after pin access had completed.
Reading the ECO's placed database against the routed one
(5_2_eco_placed.odb against 5_route.odb, runs/tools/neighbors.tcl with a
2 um margin): the flop, its orientation and
every instance within 2 um of it, fill and decap cells included, are the
same; its data net (write_data[9]) kept its wire and its driver. What
changed is its clock: the ECO sized its clock gate
(slot[3].gated.gate.icg) from ICGx2 to ICGx3 for clock slew at TT, and
cleared the wires of every net on a resized cell, so the gate's whole clock
net, 24 flop clock pins, was routed again, this flop's among them. The
stop is thus not caused by the ECO's placement but by a relaid net beside
a pin whose own net kept its old wire. The fix (flow/eco_route.tcl, from
r25 on) clears the nets of the stopping pin's instance too and routes
again incrementally, in up to three more attempts, before the fifth routes
every net. Gate clones of at most 12 flops (r25) also leave fewer clock gates for
the ECO to size.

The drop-in reference
---------------------

tests/dropin/ holds release 1.0's abstract outline, pin shapes and M7
obstructions and its pin order table, written by ``make dropin-reference``
from views that release 1.0's flow/views_physical.tcl (commit eed0b28) made
from this run's routed database. The floorplan and power grid set every
pin, supply strap and reserved stripe, and no later stage moves them. On
those views ``make check-dropin`` passed, and on a copy with rst_link_n
moved by 0.096 um (tests/faults/move_pin.py) it failed on both files::

   DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions around the reserved stripes and 303 rows of the pin order equal release 1.0's
   DROPIN FAIL: the abstract's outline, pins and M7 obstructions (...) differs from release 1.0's (2 lines):
     -pin rst_link_n input signal M4 0.0000 64.3200 0.2400 64.3440
     +pin rst_link_n input signal M4 0.0000 64.4160 0.2400 64.4400
