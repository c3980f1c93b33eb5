r03: placement from a clean checkout, as CI runs it
===================================================

``.ci/run`` ran on a clean clone of commit 5b99b43 with an empty HOME and
build/ linked to an empty folder. It took about 40 minutes: sign-off lock,
design, bench and mutants (5 minutes), synthesis, floorplan and power grid
(8 minutes), placement (about 20 minutes), the early sign-off on the placed
database (4 minutes), the floorplan check and the metastability run.

::

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 214 s
   PASS  constrained  19 of 19 items passed, 215 s
   PASS  sdc          25 of 25 items passed, 215 s
   check_floorplan: all targets met
     clk_core   WNS   -347.7 ps  TNS  -173985.8 ps  failing endpoints 1483
     tx_clk2    WNS    -35.7 ps
   Placed cells (taps and macros excluded): 63584

The lock check reads N/A in the clone only because the clone had no
neighbouring lock folder.

The placed clk_core slack is 296 ps worse than in r02. Two things had
changed. The placement script at 5b99b43 took one timing-driven pass at 64%
overflow instead of the default two, to save placement time, and the RTL's
prediction loop selects its neighbour with a 3-bit register per pixel,
predict_select, which fans out to every bit of both 16-pixel neighbour
multiplexers, about 200 loads. repair_design buffered it in four stages (550
ps before the first multiplexer gate)::

   slice[1].decoder.recon.predict_select[2]_reg/QN   137.5
   _070560_/Y (INVx1)        fanout 12               254.7
   place1239/Y (BUFx8)       fanout 88               353.0
   place1238/Y (BUFx10)      fanout 29               489.9
   load_slew2428/Y (BUFx24)  fanout 39               547.8
   wire2427/Y (BUFx24)       fanout 56               686.9
   ...
   slice[1].decoder.recon.current[382]_reg/D        1464.9   slack -347.7

On the netlist of r01, the same placement gave -316 ps with one pass at 64%
overflow, -151 ps with one pass at 30%, and -54.5 ps with the default two
passes, so the single pass caused most of the loss. Both causes were taken
out together: the placement script is back to two passes (ed913ff), and the
reconstruction keeps one copy of the select register for each colour
component, kept apart in synthesis (run r07). CI took twice its aim of 20
minutes, most of it in placement, and is listed as open.
