r25: the clock tree for the faster grade, and the routed layout at 1.0 GHz
========================================================================

.. image:: r25_route.png

The routed block after the ECO (M3 to M7 without the supply mesh), in the
outline and pins of release 1.0.

r25 runs the flow from r24's placement (the placement is unchanged, so the
stages before the tree were not run again) with three changes to the tree,
each found on the clock path of the latest sink, and the ECO's new routing
attempts.

The tree
--------

Three trees were built from r24's placement, and each was read with
placement estimates (clock wires on M5) by runs/tools/late_sinks.tcl and
runs/tools/clock_path.tcl before the next change. Only the
third went on to repair and routing.

#. The last tree nets are split into clusters of at most 12 loads, and a
   clock gate now counts as two, since its clock pin takes 2.2 fF at SS,
   twice a cluster buffer's. The latest sink rose to 346 ps: the later move
   of outlying drivers, which allowed up to 14 pins on a net, put 12 gates
   back on one net over the prediction loop of slice 0.
#. The move of outlying drivers now keeps every net at 12 loads or fewer,
   gates counted twice. The latest sink fell to 338.2 ps, behind
   clkbuf_7_44__f_clk_core_root, and 32 sinks stood over 335 ps. The
   prediction loop's gates were ICGx5, the largest of the ladder, with 17 or
   18 flops each, where a free flop's cluster buffer can grow to BUFx16f.
#. Each clock gate clone now drives at most 12 flops (24 before); free flops
   stay 24 to a cluster buffer. The clones rose from 955 to 1,646, and the
   latest flop fell to 333 ps with no sink over 335 ps.

Two other changes were tried on the second tree and dropped: BUFx24 in
place of BUFx16f on the 24 tree nets of more than 8 loads changed nothing
(339.3 ps; the slow stage, 64 ps from clkbuf_5_11_0 to the last buffers, is
wire on a net spread over the region), and a tree of BUFx24 alone raised the
median driver arrival from 289 to 315 ps.

The third tree after repair, from the project's check on 4_cts.odb::

   clk_core  16710  265.8  332.6  66.8 pass   latest slice[1].decoder.lines.first_line.u_macro/clk
   clk_px      147  123.1  168.8  45.7 pass
   clk_link   1066  126.0  146.5  20.5 pass
   clk_ring     96   79.5   88.5   9.0 pass

Release 1.0's tree read 330.8 ps at the same stage and 341.7 ps routed
(r18), so the routed insertion of r25 is expected near 343 ps, over the plan
of about 335 ps.

From cts.log, at 1,000 ps::

   slow max clk_core  WNS  111.6 ps    fast min clk_core  WNS  -5.6 ps (11 endpoints)
   Cells after tree and repair: 68852, SLVT 13924 (20.2%)

Global and detailed routing
---------------------------

From global_route.log and detail_route.log, at 1,000 ps::

   slow max clk_core  WNS  78.4 ps    fast min clk_core  WNS  8.0 ps
   SLVT rule: 1287 cells with setup slack below 235 ps swapped to SLVT
   overflow 0, 679,176 um of wire in the global route
   clk_core setup WNS after global routing 78.4 ps, limit -20.0 ps
   detailed routing: 27115, 3767, 2487, 50, 4, 4, 0 violations

The clock tree of the routed layout before the ECO, timed by
runs/tools/late_sinks.tcl on 5_route.odb with the ECO's extraction (nets
renamed as the extraction names them; the project's check gave 287.1 ps on
this database, because on a database before the finish stage its own
extraction and the database disagree on the names of nets that share an
instance's name, such as clk_core_root, and those nets went unannotated; on
the final database, whose nets the finish stage renames, it agrees)::

   latest clk_core sink 346.8 ps  (slice[0].decoder.recon.sum[0][8]_reg, behind sum_gate.icg)
   sinks over 335 ps: 641, over 340 ps: 107

So routing added 14 ps to the tree stage's 332.6 ps, against 11 ps in
release 1.0, and the plan of about 335 ps routed was not met: the routed
insertion is 3.2 ps under the limit before the ECO.

ECO
---

From eco_summary.txt (every slack at 1,000 ps, flow/eco.tcl's session with
extracted parasitics on unchanged nets)::

   routed layout          setup SS    89.1 ps (0)  hold FF   -20.4 ps (65)  hold SS     6.2 ps (0)  slew 64
   hold repair            setup SS    73.3 ps (0)  hold FF    12.0 ps (0)  hold SS    20.9 ps (0)  slew 0
   Cells added: 1257 (1,232 HB4xp67 hold buffers), resized: 24 (ICGx1 to ICGx2 for clock slew at TT)
   Nets left without wires for detailed routing: 2572

Clock slew at TT asked for 24 clock gates to be sized up, against 84 in
release 1.0's ECO: the gate clones of 12 flops drive less. The route of the
changes stopped on no pin: the first, incremental attempt routed them clean
in six iterations (3347, 187, 127, 8, ..., 0 violations), and laid again
3,201 of 71,608 signal and clock nets (flow/eco_route.tcl's count, a lower
bound), the 2,572 without wires and 629 beside them, where release 1.0's
ECO laid every net again. Extracted and timed one corner a session after
the route::

   SS max clk_core  WNS     73.6 ps        FF min clk_core  WNS      7.9 ps
   SS min clk_core  WNS     21.5 ps        SS max tx_clk1   WNS    168.1 ps

Hold at FF came out of routing 4.1 ps under the 12.0 ps that repair saw,
where r20's full reroute lost 8.4 ps: the nets that repair timed with
placement estimates, the new buffers' own, get their routed parasitics,
and the 629 neighbours that the router moved change a little.

Sign-off
--------

``signoff run signoff/vdcm_decoder.toml --record`` on r25's final database
(the project's checks ran beside it, by ``make -k checks check-floorplan
scan_shift xcheck check-dropin``, rather than after it as ``make signoff``
runs them, to save the time)::

   PASS  slack        63 of 63 items passed
   PASS  clocks       42 of 42 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  lock         3 of 4 items passed
           fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/vdcm_decoder.toml
   FAIL  routing      5 of 9 items passed
           fail rules/Metal_Spacing/M5: 108 ..., Metal_Spacing/M6: 2, Corner_Spacing/M5: 1, Lef58SpacingEndOfLine/M5: 1
   SIGNOFF FAIL vdcm_decoder (not signed off): 27 passed; failed: lock, routing; not applicable: frozen, antenna, rebuilt, levels, record

Timing passes in ``func``, ``func_1g`` and ``shift`` at SS, TT and FF
(report.json)::

   setup  func_1g  SS  +73.6 ps   TT +170.1 ps   FF +170.5 ps
   setup  func     SS +168.1 ps (a lane port; clk_core +249.6 ps in final_timing)
   setup  shift    SS +384.1 ps
   hold   every mode  SS +21.4 ps   TT +16.5 ps   FF +7.9 ps
   clock slew at TT 54.1 ps, clk_core skew 67.1 ps (sign-off's figure)
   power on the workload in func_1g at 1.0 ns, TT: 104.67 mW (77.38 mW in the macros,
     14.82 mW clock, 1.34 mW leakage); static IR drop 1.60%
   70,227 placed cells, 544,948 um of wire

The two failures:

* lock: the ``func_1g`` entries of tx_data* and tx_valid* set
  ``against = "pin"``, as the specification's lane window and the locked
  ``func`` entries have it, and the lock lets no unlocked file set it. A
  pending row for it was tried and refused (``SIGNOFF ERROR:
  signoff/pending: vdcm_decoder:lock:against: the lock can't be left
  open``, with and without a 'tool:' reason), so it stands in the README
  and this record. The lane window is timed on clk_px and tx_clk alone,
  the same in both modes, and the project's lane check passes.
* routing: 112 spacing markers of the sign-off's own router check, every
  one between a clk_core trunk net (clknet_8_*, routed wide on M5 and M6)
  and a neighbour, where the ECO's router had counted 0. Release 1.0's
  trunks, relaid with every net in its ECO, had none. It is not yet read
  whether the route stage or the ECO's incremental route left them: the
  next step is the same check on 5_route.odb.

The project's checks on the same layout::

   clock_tree   clk_core 277.7 to 350.4 ps, skew 72.7 ps: FAIL insertion (limit 350 ps),
                latest slice[0].decoder.lines.first_line.u_macro/clk; clk_px 133.4 to 173.2,
                clk_link 120.2 to 135.2, clk_ring 73.8 to 82.3 ps
   lanes        SS setup 168.1 to 185.4 ps, hold 121.4 to 123.7 ps; FF setup 170.5 to 177.1 ps,
                hold 150.8 to 152.7 ps; tx_clk spread 5.6 ps at SS, 6.0 ps at FF: PASS
   slvt_share   21.66% of cells: PASS
   routing_layers, check_floorplan, scan_shift (8 chains), xcheck: PASS
   check-dropin DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions and 303 rows
                of the pin order equal release 1.0's

clk_core's insertion delay is 0.4 ps over its limit: 346.8 ps after routing
and 350.4 ps after the ECO, its latest sink now the clock pin of a line
buffer macro of slice 0 behind its clock buffer. r25 is therefore not
signed off. What it settles: 1,000 ps is met with 73.6 ps to spare at SS
in the same outline and pins, by the SLVT rule (21.66% of cells) and repair
alone, with no RTL change, and the ECO no longer reroutes every net.

Not yet done for release 1.1: the routing markers, the insertion delay of
the macro branch (the tree stage's macro clock buffers are balanced to the
median with BUFx12f to BUFx24, and the ECO's 24 resized clock gates and
their relaid trunk nets added 3.6 ps), the views of both grades, the
release run, the power of the 850 MHz grade on this layout, and the rebuild
from a clean checkout.
