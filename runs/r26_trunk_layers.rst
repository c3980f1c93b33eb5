r26: clock trunks on M5 to M7, the ECO's trunks laid again, from a clean checkout
=================================================================================

.. image:: r26_route.png

The routed block after the ECO (M3 to M7 without the supply mesh), in the
outline and pins of release 1.0.

r26 is `make` from a fresh clone with an empty build folder. The clone
started at commit 5866ef4 and was brought to commit b1d9698 while it
placed, before the stages whose scripts the later commits changed (global
routing, detailed routing and the ECO), and to e8e70c4 (the pending list
and the CI's make rule) before the sign-off; synthesis, floorplan,
placement and the tree ran from files that no later commit changed. make
in the clone at e8e70c4 then found every stage's inputs unchanged (each
stage keeps a hash of its inputs and settings) and ran nothing.

Its placement and tree equal r24's and r25's: the placed DEF is the same
file, byte for byte, and the tree's log differs only in its run time. Four
changes follow from r25's sign-off and CI.

The lock and the faster grade's lane entries
--------------------------------------------

The project's CI failed on commit bd8224a (exit status 2) because the lock
check failed::

   FAIL  lock         3 of 4 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against,
           which moves the locked budgets: signoff/vdcm_decoder.toml

Only the locked limits may set a port's budget against the pins, and they
carry the lane window for ``func`` and ``shift`` alone. With the ``func_1g``
lane entries taken out, the early run failed ``sdc`` instead: every port
needs an output budget, a driver and a load in every mode. The ``func_1g``
lane entries now give the window of 700 ps each side counted from the mean
clock arrival (the default), and every other ``func_1g`` entry names the
driver and load of the locked ``*`` entry. The early run on r24's placement
then passed lock, placement, exceptions, constrained and sdc, and ``clocks``
and ``sdc`` passed on r25's final database (1,261 s). The lanes are
launched in clk_px and timed against tx_clk, which the faster grade does not
change, and both modes read the same lane constraints; the locked ``func``
entries judge them against the pins, and the project's lane check measures
the window at the pins in the routed layout (on r26: setup 163.7 to
182.1 ps and hold 124.4 to 126.4 ps at SS, setup 166.0 to 172.7 ps and hold
155.2 to 156.9 ps at FF).

The ECO's spacing markers
-------------------------

r25's sign-off found 112 spacing markers, each between a wide clk_core trunk
net (the non-default rule ``clock_trunk``: 0.12 um on M5, 0.16 um on M6
and M7) and a neighbour, where the ECO's router counted none. The routing
check on r25's routed database before the ECO (``signoff run --only routing
-D stage=5_route``) passed: the markers come from the ECO's incremental
route. One of them, read in both databases (M5 at x = 183.9 um, y = 134.5
um): in 5_route.odb the signal net _000883_ has no wire on M4 to M6 there;
after the ECO it runs on M5 at x = 183.948 um, 0.024 um from the 0.12 um
landing of the trunk clknet_8_198_0_clk_core_root on M5, where the
technology LEF's spacing table asks 0.072 um beside a shape wider than
0.025 um. Of the 86 marker nets whose names matched in both databases, all
changed in the ECO: 32 signal nets and 54 trunks.

The ECO's route now clears every net on the trunk rule (544) with the
changed nets in each incremental attempt, and the router lays them again
along their guides. Run again on r25's placed ECO database (5_2_eco_placed.odb,
7 threads beside other runs), the route took four iterations (4,927, 321,
201, 12 and 0 violations, against 3,347, 187, 127, 8 and 0 in r25), laid
again 3,220 of 71,608 nets, and the sign-off's routing check passed on the
result with no marker (``--only routing``, 6 of 7 items passed, the 7th
being the r25 pending row, which had nothing left to fail under).

Clock trunks on M5 to M7
------------------------

r25's latest clk_core sink, the clock pin of slice 0's first line buffer, was
reached at 350.4 ps. runs/tools/clock_path.tcl, now with the routed SPEF,
gave its path stage by stage with each net's wire by layer::

     350.4  slice[0].decoder.lines.first_line.u_macro/clk
            driver out   347.2, net clknet_cluster_macro_2       wire {M4 1.4, M3 0.3, M2 1.3}
     320.7  clkbuf_cluster_macro_2/A
            driver out   319.4, net clknet_8_117_0_..._1         wire {M3 0.3, M4 2.5, M5 10.5}
     285.1  clkbuf_8_117_0_clk_core_root_1/A
            driver out   215.1, net clknet_5_14_0_clk_core_root  wire {M4 40.0, M3 7.5, M5 70.0, M2 1.7}
     193.5  clkbuf_5_14_0_clk_core_root/A
     ...
     114.3  clkbuf_1_0_0_clk_core_root/A
            driver out   108.8, net clknet_0_clk_core_root       wire {M3 1.1, M4 70.2, M5 1.3}
      74.6  clkbuf_0_clk_core_root/A
            driver out    28.7, net clk_core_root_net            wire {M4 137.1, M3 0.3, M5 4.0}
       4.7  clk_core_root/A

The trunk from the clk_core pin to the tree's root ran 137 um on M4, which
the trunk rule leaves at the default width (a wide M4 broke the rectangle
rule at vias in r17), and took 46 ps; the level-5 net took 70 ps, 40 um of
it on M4. The router's clock layers (``set_routing_layers -clock``) bind only
its non-leaf clock nets, those without a register clock pin, so M5 to M7 for
them leaves the leaf nets on the signal layers. runs/tools/grt_clock.tcl
routed r25's tree globally both ways and read the clk_core sinks with global
routing parasitics at SS::

   clock layers  latest   earliest  sinks over 320 ps
   M4 to M7      327.1    270.9     72
   M5 to M7      269.3    225.1      0

Global routing, detailed routing and the ECO now give the trunks M5 to M7.
The floorplan's setting, which placement's routability estimate reads, keeps
M4 to M7, so that the placement stays r24's.

The CI's placement time
-----------------------

Placement now prints the time of each step. r26's, at 8 threads alone on
the machine, took 1,738 s: global placement 727 s and the SLVT rule 754 s.
The rule swaps one cell at a time, and each slack query after a swap
updates timing; at 1,000 ps it swaps 8,369 cells, at 1,176 ps (release 1.0)
far fewer. A rule that reads every slack first would change the placement
and every stage after it, so it is left for the next layout, and the CI's
time stays open (signoff/pending). A CI run here at 4 threads found the
floorplan check placing again after the early run: the check ran at the
default thread count, which the stages' input hashes hold; it now runs at
the CI's count.

The layout
----------

Global routing (global_route.log), at 1,000 ps::

   Clock trunk nets on the wide rule: 544
   M5  5.34%   M6  12.23%   M7  0.14% of the resource used; overflow 0 on every layer
   Total wirelength: 679885 um
   Step global routing        clk_core WNS    71.7 ps
   After hold repair: hold slack below 8 ps at FF on 0 scan inputs and 0 other endpoints
   Step incremental routing   clk_core WNS    71.5 ps

r25 read +78.4 ps at the same step. Detailed routing ran seven iterations
(28,967, 4,340, 2,878, 72, 5, 5 and 0 violations) in 76 minutes, beside the
ECO experiment above for its first half.

The routed layout before the ECO, extracted (eco_report.txt)::

   SS max clk_core  WNS    106.9 ps
   SS min clk_core  WNS      7.4 ps
   FF min clk_core  WNS    -25.8 ps  TNS     -482.3 ps  failing 55

clk_core's latest sinks on the same database and parasitics
(runs/tools/late_sinks.tcl and macro_clocks.tcl): flops up to 314.8 ps
(slice 1's reconstruction sums, behind sum_gate), the line buffer macros at
291.5 to 320.2 ps, the latest slice 1's first line buffer; r25 read 346.8 ps
at the same stage. The plan of about 335 ps before the ECO is met.

The ECO sized 23 clock gates from ICGx1 to ICGx2 for slew at TT and added
1,259 cells, 1,229 of them hold buffers (HB4xp67). Its repair saw, with
extracted parasitics on unchanged nets and placement estimates on changed
ones, +61.6 ps of setup at SS and +12.0 ps of hold at FF. Its incremental
route, in its first attempt, laid again 3,281 of 71,556 nets (the 544
trunks among them) in seven iterations (5,873, 633, 331, 12, 2, 2 and 0).
Extracted after it::

   func_1g SS max clk_core  WNS     60.7 ps
   func_1g SS min clk_core  WNS     27.9 ps
   func_1g FF min clk_core  WNS      3.7 ps
   func    SS max clk_core  WNS    236.7 ps

Hold at FF ends at +3.7 ps, 8.3 ps under what the repair saw: the repair
timed the trunks by their extraction from before the ECO, and the route
then laid all 544 again. The worst path after it (final_timing_func_FF.log)
is a direct connection, slice[0].decoder.above_pixels[448]_reg to
slice[0].decoder.lines.window_low_inverted[192]_reg, with 4.4 ps of wire,
whose capture clock (209.5 ps) arrives 54.6 ps after its launch clock
(154.9 ps) at FF. The margin that the repair sees is therefore not kept
through this ECO's route; a route of
the trunks ahead of the repair, or a repair that times them as laid again,
is the next change.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clone at e8e70c4 (the record
check is written, not compared, in such a run; runs/signoff.csv is its
output)::

   figures: ... wire_length_um=5.4516e+05 power_mw=104.45 period_ns=1.176
            setup_slack_ns=0.060722 hold_slack_ns=0.003722 ...
   SIGNOFF PASS vdcm_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock was not judged there (the clone had no locked files beside it);
``signoff run --only lock`` in the project's checkout at the same files
passed (3 of 3). The routing check passed on 545,162 um of wire with no
marker. Power on the workload at TT: 104.45 mW in ``func_1g`` (the [power]
mode), 77.38 mW of it in the macros, 14.62 mW in the clock, 1.34 mW leakage;
static IR drop 1.67%. The 850 MHz grade's, by ``signoff run --only power
-D power_mode=func -D power_workload=test=workload``: 97.27 mW, 72.55 mW in
the macros, 12.62 mW in the clock, 1.33 mW leakage.

The project's checks on the same layout, run by the same make::

     domain       sinks     min ps     max ps    skew ps     result
     clk_core     16710      241.5      322.8       81.2 FAIL skew
     clk_link      1066      115.3      146.6       31.3 pass
     clk_px         147      111.0      150.6       39.6 pass
     clk_ring        96       73.7       82.0        8.2 pass
   lanes: PASS at SS
   lanes: PASS at FF
   slvt_share: PASS, SLVT 21.60% of cells, limit 35.0%
   routing_layers: PASS, every signal wire on M2 to M7 and no shape in the reserved M7 tracks
   check_floorplan: all targets met
   scan_shift: PASS
   XCHECK PASS
   DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions around
   the reserved stripes and 303 rows of the pin order equal release 1.0's

clk_core's insertion delay is 322.8 ps, 27.6 ps less than r25's, and its
latest sink is the clock pin of slice 1's first line buffer; the latest flop
is at 318.2 ps (runs/tools/late_sinks.tcl on 6_final with its SPEF) and the
earliest at 241.5 ps, behind clkbuf_cluster_27 in slice 0's substream
decoders. The skew, 81.2 ps, is 1.2 ps over its limit only through the line
buffer macros: with the trunks faster, the macros' own cluster buffers, one
stage below the tree like the flops' but each with a 25 fF pin on the far
end of the tree's north side, now end 4.6 ps after the latest flop. Next:
hang each line buffer's cluster buffer on an earlier tree net, or slow the
earliest branches by a threshold swap, which needs no new routing, with
hold at FF read on the flops that it delays. `make views` built and read
back all 19 views on this layout.

Release 1.1 is therefore not signed off on r26, and the `--release` run was
not made.
