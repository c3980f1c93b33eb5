r10: leaf-cluster clock tree through global routing
===================================================

The clock tree of 080e6c6 ran on the r08 placement at 8 threads, followed by
global routing. It gave the same tree as the study (r09, run f7 at 4
threads): 68,603 cells and 3,010 hold buffers. The gate ahead of detailed
routing stopped the run.

Clock tree
----------

::

   Clock gates: 289, clones added: 949
   Clock gate sizes: ICGx2 395 ICGx4 271 ICGx3 572
   Free flop clusters: 195
   Macro clock buffers: 8
   Tree buffers added by splitting: 140
   [INFO RSZ-0032] Inserted 3010 hold buffers.
   Cells after tree and repair: 68603, SLVT 1864 (2.7%)

The project checks on 4_cts.odb, at SS with placement parasitics, pass
both. clk_core arrives at 249.2 to 324.9 ps (75.6 ps of skew), clk_px has
38.6 ps, clk_link 20.3 ps and clk_ring 7.2 ps, and 1,238 gated branches
are each within a few picoseconds. The lanes have +23.0 to +63.9 ps of
setup at SS and +84.4 ps or more at FF, with the tx_clk pins 7.0 ps apart at
SS. The scan shift simulation passed on every chain of this database.

Global routing
--------------

Global routing ended with no overflow (33.15% of the resources used)::

   Timing after global routing
     slow max clk_core  WNS   -158.1 ps  TNS   -24264.1 ps  failing 645
     fast min clk_core  WNS    -63.9 ps  TNS    -7397.4 ps  failing 498
   Timing after repair at global routing
     slow max clk_core  WNS   -115.6 ps  TNS   -17352.5 ps  failing 462
     fast min clk_core  WNS    -34.6 ps  TNS      -94.8 ps  failing 5
   clk_core setup WNS after global routing -115.6 ps, limit -50.0 ps
   Error: clk_core misses the limit for detailed routing

Setup is worse than r08's -67.0 ps, although the clock tree is far better.
The worst path runs from predict_source[0] through the prediction loop into
current[70], and its last stage is a 131 ps hold buffer (HB4xp67) that the
clock tree stage put on the D pin, where setup had slack under placement
parasitics. At FF that endpoint keeps 118.7 ps of hold slack with the
buffer, and about 58 ps without it. On the same database, placement
parasitics read the path at -35.0 ps and global routing parasitics at
-115.6 ps, and on r08 global routing read setup 30 ps better than the
sign-off.

Hold repair at global routing also left 236 scan inputs over the 320 ps
slew limit (up to 577 ps), behind hold buffers.

Fixes for the next run
----------------------

=================================  ==================  ==================
Setting                            r10                 next run
=================================  ==================  ==================
setup margin after the tree        0 ps                50 ps
setup kept by hold buffers (tree)  0 ps                120 ps
setup margin at global routing     0 ps                30 ps
setup kept by hold buffers (GRT)   0 ps                30 ps
slew repair after hold repair      no                  yes
=================================  ==================  ==================

Not run on this tree: detailed routing, extraction and the sign-off.
