r18: re-stitched scan chains, routed and judged whole
=====================================================

r18 is the flow of 2763cc0 under make, from the placement of r14 (the same
place stamp): the clock tree, global routing and finish at 8 threads and
detailed routing at 14. It is the first layout with the scan chains
stitched again along the tree (6945ff4) and the first with the clock trunk
rule on M5 to M7 only.

Clock tree
----------

Re-stitching joined each chain's neighbours on one tree net. The tree stage
logged, for chain 0::

   Scan restitching: 17692 scan pins reconnected, 281 nets left without loads
       between tree nets  58 (was 2772), rising   4 (was 1388), scan wire   9.9 mm (was  83.1)
   [INFO RSZ-0032] Inserted 1655 hold buffers.
   Scan restitching: 518 buffers removed with the freed scan nets

Hold repair after the tree inserted 1,655 buffers where r17 needed 3,212.
With placement estimates the project's check read clk_core arrivals of
265.6 to 330.8 ps (65.2 ps of skew) and clk_px 38.4 ps of skew at SS, and
every lane 157 ps or more of setup and hold at FF. The SLVT share was 6.6%
of 66,693 cells. The scan shift simulation passed on all eight chains of
4_cts.odb (chains 0 to 4 of 3,337 or 3,338 flops on clk_core).

Global and detailed routing
---------------------------

::

   Step global routing        clk_core WNS    61.9 ps at slice[1].decoder.component[2].decoder.component.groups.count[2]_reg/D  loop WNS    78.1 ps
   SLVT rule: 1343 cells with setup slack below 235 ps swapped to SLVT
   Step SLVT rule             clk_core WNS    95.5 ps  loop WNS   127.7 ps
   Before hold repair: hold slack below 8 ps at FF on 14 scan inputs and 96 other endpoints
   [INFO RSZ-0032] Inserted 103 hold buffers.
   Hold buffers: 66 feed scan inputs, 1692 feed other pins
   Step incremental routing   clk_core WNS    95.5 ps  loop WNS   127.7 ps

Global routing found no overflow with 663,747 um of wire, and clk_core kept
+95.5 ps after repair with +7.4 ps of hold at FF. Detailed routing ended
clean after seven iterations in 35 minutes::

   26,142  3,145  2,031  32  3  3  0

r17's router had 63,981 violations after its first iteration and had not
finished after 2 hours and 38 minutes. The re-stitched chains took most of
the scan wire away (the routed wire fell from 1,201,870 um in r08 to
530,990 um), and the trunk rule no longer widens M4.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` judged the routed layout in both
modes at SS, TT and FF: **SIGNOFF OPEN**, 26 checks passed, with slack,
clocks and electrical open::

   fail hold/func/FF: -0.009126 ns (at least 0), slice[0].decoder.lines.assembly_slots[3].value_inverted[3]_reg/QN to slice[0].decoder.lines.first_line.u_macro/wd_in[195]; 4 of 38583 endpoints miss
   fail slew/func/TT: 81.184 ps (at most 60), lane[2].pixel.entry_word[250]_reg/CLK; 263 of 17999 pins over
   fail slew/func/SS: 85 pins over; worst slice[0].decoder.recon.queued_gate.icg_2/SE 0.344 ns (at most 0.32)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[6]

DRC, LVS, routing, the power grid, IR drop, power, crossings, equivalence,
the bench, gate-level simulation, coverage and mutants passed. Setup at SS
was +119.0 ps. The causes of the four misses:

- Hold: four macro data inputs (wd_in of the line buffer RAMs, 50 ps of
  library hold) lost 16 ps from global routing estimates to extraction.
- Clock slew at TT: the leaf clock gate clones are ICGx1 for 8 flops and
  ICGx2 for 15 to 24, sized by the tree's delay balancing, which reads SS
  against the Liberty limit. 84 of them drive pins over 54 ps at TT. The
  flow had no clock slew target at TT.
- Signal slew at SS: the test enables of the clock gates and other long
  nets, 85 pins up to 344 ps against 320 ps.
- Port buffers: re-stitching connects a chain's new last flop straight to
  its scan_out port. That QN net also feeds logic, and the port buffer that
  r08 had was removed with the freed scan net.

The project's checks passed on the same layout: clk_core arrivals 275.2
to 341.7 ps (66.5 ps of skew), clk_px 132.5 to 169.5 ps (37.0 ps), clk_link
32.2 ps, clk_ring 8.2 ps; lanes 164.8 to 181.5 ps of setup and 126.6 to
128.4 ps of hold at SS, 168.5 to 173.2 ps and 154.2 to 158.3 ps at FF, with
a forwarded clock spread of 7.2 ps (SS) and 6.6 ps (FF); SLVT 8.63%; every
signal wire on M2 to M7 and none in the reserved M7 tracks; the floorplan
and scan check; the scan shift simulation on all eight chains; the
four-state reset simulation. ``make signoff`` printed that it passed,
because SIGNOFF OPEN ends with status 0; the target now fails unless the
verdict is SIGNOFF PASS.

The fix is the ECO stage, which now sizes up the clock drivers for a 54 ps
target at TT in a session of its own and buffers output ports that logic
drives, before its slew, setup and hold repair (run r19).

=======================================  ============  ============  ============
Figure                                   r08           r17           r18
=======================================  ============  ============  ============
clk_core setup at SS, routed             -97.2 ps      not routed    +119.0 ps
Hold at FF, routed                       -19.9 ps      not routed    -9.1 ps (4)
Hold buffers (tree + global routing)     12,061        3,212 + 295   1,655 + 103
Detailed routing                         18 iter.      stopped, 27   7 iter., 0
Routed wire                              1,201,870 um  not routed    530,990 um
clk_core skew / insertion, routed, SS    179 / 609 ps  not routed    66.5 / 341.7 ps
Clock pins over 60 ps at TT              171           not routed    263
=======================================  ============  ============  ============
