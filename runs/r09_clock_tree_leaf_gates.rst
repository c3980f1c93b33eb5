r09: clock tree with clock gates at leaf-cluster level
======================================================

The clock tree stage was rebuilt on a copy of the r08 placement at 4
threads, in its own build folder, and judged right after the tree with
placement parasitics at SS before each repair. The final script is
flow/cts.tcl of 080e6c6, run once end to end (f7 below).

Causes in the r08 tree
----------------------

The tree builder put the clock gates and macros on one tree and the free
flops on a second one behind clkbuf_regs_0, built a third tree below every
clock gate, and then delayed every branch to match the latest::

   [INFO CTS-0036] inserted 118 delay buffers
   [WARNING CTS-0132] -balance_levels is obsolete.
   clk_core: register tree 361.8 to 406.3 ps, gated 322.6 to 418.7 ps, 0 of 10 chain buffers removed (17.7 ps each)

Gate clock pins arrived at 243 to 431 ps, gated flops at 414 to 516 ps and
free flops at 469 to 521 ps. The macro buffers hung after the delay chain,
up to 33.9 um from their pins, so the macros were the latest sinks at 505
to 535 ps. Each LVT tree stage cost 30 to 46 ps at SS. The tree builder's
last buffers stood below the north macro row, up to 85 um from the loads in
the channels between the line-buffer macros. Each lane's data flops arrived
72 ps after their leaf.

Changes
-------

Each change was judged on the tree alone. Skew and latest arrival are for
clk_core at SS.

=====  ======================================================  ==============  ======
Step   Change                                                  Skew / latest   clk_px
=====  ======================================================  ==============  ======
r08    the r08 script                                          120.5 / 535     84.0
e1     gates cloned to 24 flops within 40 um, one flat tree    115.1 / 386     113.7
e2     free flops behind cluster buffers                       89.6 / 391      117.5
e3     25 um clusters, gates sized x2 to x5                    86.2 / 388      118.2
e11    SLVT clock cells                                        108.4 / 364     105.7
e12    macro buffers, last nets split to 16 loads in 30 um     90.3 / 339      37.4
e13    BUFx12f at the macros, last nets split to 12 in 20 um   78.5 / 330      37.4
e14    cluster drivers sized toward the median arrival         74.1 / 325      37.4
e17    the e14 structure in LVT                                83.5 / 376      43.8
=====  ======================================================  ==============  ======

Moving the gates one tree level up after the tree overloaded the parent
nets (214 ps of skew). The tree builder's own sink clustering, its
unbalance ratio and centring its last buffers on their loads brought
nothing, because the spread comes from the channels beside the macro row. A
root buffer at the die centre added 26 to 31 ps of insertion, since one
BUFx24 at the west pin drives the 134 um trunk in about 59 ps.

Result after repair
-------------------

Timing with one corner loaded, placement parasitics:

=====================================  ===============  =============
Figure                                 r08              f7
=====================================  ===============  =============
clk_core arrivals at SS                412 to 534 ps    249 to 325 ps
clk_core skew at SS                    122.3 ps         75.6 ps
clk_px, clk_link, clk_ring skew        83.5, 13.6, 5.3  38.6, 20.3, 7.2
clock gates, worst within one branch   289, 59.2 ps     1,238, 2.5 ps
macro clock pins                       505 to 535 ps    280 to 322 ps
lane setup at SS                       -35.2 to -23.6   +23.0 to +63.9
tx_clk leaf spread SS / FF             1.2 / 1.3 ps     6.2 / 5.2 ps
hold buffers                           11,960           3,010
clk_core setup SS / hold FF            -35.3 / -23.3    +1.7 / +1.7
worst clock pin slew at TT             89.6 ps          58.1 ps
cells                                  79,553           68,603
minutes                                14 at 8 threads  18 at 4
=====================================  ===============  =============

The hold margin sets the hold buffer count, because most scan shift paths
between neighbouring flops have under 15 ps of hold slack: 15 ps gave 7,125
buffers and 8 ps gave 3,010, of which the routed sign-off still has to
judge the smaller margin. Clock cells are now SLVT (1,864 cells, 2.7%),
which the specification's clocking section still gives as LVT.

Not run in this study: routing, extraction, the sign-off command and the
scan shift simulation on the new tree. Those follow in the next routed run.
