r08: first routed layout and GDS
================================

The RTL of ed913ff went through every stage of the flow with make at 8
threads (synthesis, floorplan, power grid, placement, clock tree, global
routing, detailed routing, finish and GDS), with the scripts of 937a49b.
This is the first routed layout of the full design.

.. image:: r08_route.png
   :width: 100%

The picture shows M3 to M7 without the supply mesh: the four line-buffer
macros on the north edge, the four balance FIFO macros on the south edge,
the link pins west, the ring pins north-west and the lane pins east.

Stages
------

=================  ========  ===========================================================
Stage              Minutes   Result
=================  ========  ===========================================================
synthesis          1         63,893 cells, 0% SLVT
floorplan to place 9         63,894 placed cells, clk_core +15.7 ps at SS (ideal clocks)
clock tree         14        79,553 cells, 11,960 hold buffers, 1.1% SLVT
global route       46        no overflow, clk_core -67.0 ps at SS after repair
detailed route     75        0 violations after 18 iterations (53,914 after the first)
finish and GDS     3         0 unrouted nets, 0 antenna violations, 26,048 um2, 59%
=================  ========  ===========================================================

Placement repeated r07 exactly at 8 threads, in 9 minutes instead of 18. The
clock tree stage took 14 minutes instead of 34 on r04, since each SDC reading
now finds each clock's port reference once.

Clock tree
----------

The project's clock tree and lane checks on 4_cts.odb, at SS with placement
parasitics::

   clk_core     16710      412.1      534.3      122.3 FAIL skew, insertion
   clk_link      1066      169.4      183.0       13.6 pass
   clk_px         147       83.2      166.6       83.5 FAIL skew
   clk_ring        96      135.9      141.2        5.3 pass
   289 gated branches, worst 59.2 ps (slice[1].decoder.recon.left_gate.icg)

   lane   SS setup  SS hold  FF setup  FF hold
      0      -35.2    280.0      55.5    239.7
      1      -23.6    262.1      61.3    232.1
      2      -23.8    271.0      61.2    236.2
      3      -32.3    266.7      53.9    234.2
   tx_clk spread 1.7 ps at the pins and 1.2 ps at the leaves at SS

The register tree is 185 to 229 ps deep, and the tree builder put a chain of
ten delay buffers (17.7 ps each) ahead of it to match its estimate of the
clock gate branches. Every clock gate sits at the top of its branch with a
two-level tree below it, so gated flops see the gate delay on top of the
register tree's depth. The clock gates' own clock pins arrive 200 to 270 ps
before the flops that launch their enables, which reads as 302 ps of setup
skew into the gates. The line-buffer macros hang on a leaf buffer each and
are the latest sinks (535 ps). Hold repair then added 11,960 buffers, more
than twice the 5,000 that the specification allows for.

The lanes miss their window at SS by up to 35 ps. The tx_data flops sit
behind the output clock gate and its own two buffer levels, so they launch
74 ps after tx_valid and the forwarding inverter, and the QN inverters that
drive the pins are INVx1, with 82 ps of slew into the pin load. tx_valid
meets its window with 48.9 ps to spare.

Global routing
--------------

Global routing with a layer adjustment of 0.10 on M2 to M7 ended with no
overflow (33.75% of the resources used). Repair at global routing::

   Timing after global routing
     slow max clk_core  WNS   -164.3 ps  TNS   -60989.7 ps  failing 1168
     fast min clk_core  WNS    -84.2 ps  TNS   -28904.4 ps  failing 1420
   Timing after repair at global routing
     slow max clk_core  WNS    -67.0 ps  TNS    -3884.0 ps  failing 164
     fast min clk_core  WNS    -24.3 ps  TNS     -132.2 ps  failing 16

The worst path is the prediction loop, from a predict_select copy through
the component adders into current, and it carries a 119 ps hold buffer
(HB4xp67) that hold repair put there because the launching clock gate branch
arrives 60 ps later than the capturing one. The causes are the clock tree's,
not the RTL's. Hold repair at global routing also left 155 slew violations
on scan inputs, whose hold buffers drive long scan wires.

The gate ahead of detailed routing (-50 ps on the register clocks) stopped
the first run. Detailed routing then ran from the saved global routing at
ROUTE_SETUP_LIMIT_PS=-100, because this pass is to see every sign-off check
on a routed layout. The global routing database was written by the routing
script before it was split into global_route.tcl and detail_route.tcl, with
the same commands; its SDC and slack file were written from it by hand.

Detailed routing and finish
---------------------------

::

   [INFO DRT-0199]   Number of violations = 53914.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 15972.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 1749.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 18)
   Total wire length = 1202515 um, 1,114,233 vias, peak memory 18.8 GB
   Nets without wires: 0
   Design area 26048 um^2 59% utilization.

The finish stage's own timing read clk_core setup +135.3 ps at SS and hold
-131.5 ps at SS. These figures are wrong: the parasitics that
extract_parasitics left in memory never reached the timer. Written to a SPEF
and read back, one corner a session, the same layout reads setup -97.2 ps
at SS and hold -19.9 ps at FF, the sign-off's figures, and the finish stage
does so since 8ce2892.

Sign-off
--------

``signoff run signoff/vdcm_decoder.toml --record`` ran whole on this layout
in both modes at SS, TT and FF, in 22 minutes, and wrote runs/signoff.csv::

   SIGNOFF FAIL vdcm_decoder (not signed off): 16 passed; failed: placement,
   macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   record

Each of the eleven failed checks failed only on its own pending row, which
had been written before the run and which nothing under it failed any more.
Their items all passed: DRC (258 rules on 96 of the die's 476 windows of
10 um, as the command samples a die of this size, with 0 violations and
75,005 markers in 16 rules that stock blocks break too; the SRAM macros are
black boxes), LVS (0 opens of 83,631 nets, 0 shorts, every port labelled),
routing (0 violations, no net above M7), IR drop (1.42% on VDD and 1.35% on
VSS against 2.5%), power (92.2 mW on the workload at TT, 72.6 mW of it in
the macros), placement, macros, grid, corners and parasitics. The rows are
gone from signoff/pending. The open items:

============  =====================================================================
Check         Failing items
============  =====================================================================
slack         setup -97.2 ps at SS in func (354 endpoints), the prediction loop
              behind a hold buffer; lane 3 output setup -17.5 ps at SS; hold -19.9
              ps at FF (39 endpoints) and -5.9 ps at SS, on scan inputs
clocks        clock slew 153.6 ps at TT against 60 ps on 171 clock pins
electrical    slew over 320 ps on 1,831 pins at SS (scan inputs behind hold
              buffers, worst 514 ps); 11 input ports reach logic without a
              buffer (link_valid, ring_in, ring_in_valid)
============  =====================================================================

Passing as well: lock, size, design, structure, bench, coverage, equiv, rtl,
gatesim, mutants, crossings, sdc, constrained, exceptions, goals and faults.
The figures include 75,638 timed endpoints, 32 exceptions and a clk_core
arrival of 462 ps at SS.

Project checks
--------------

The project checks first ran on 6_final.odb with OpenROAD's extraction left
in memory, which the timer does not read. They reported clk_core at 240.5
to 407.9 ps, the same latency at all four tx_clk pins, and lane setup 11 to
19 ps better than the sign-off's. Run again with the extraction read back
from a SPEF (8ce2892), at SS::

   clk_core     16710      429.5      608.5      179.0 FAIL skew, insertion
   clk_link      1066      169.7      186.6       16.9 pass
   clk_px         147       84.1      177.6       93.5 FAIL skew
   clk_ring        96      129.0      136.3        7.3 pass

   lane   SS setup  SS hold  FF setup  FF hold
      0       22.3    255.1      81.2    228.3
      1       17.4    264.2      79.2    233.1
      2       18.3    255.3      80.0    228.7
      3      -17.5    253.5      55.6    227.6
   tx_clk spread 2.8 ps at the pins at SS, 2.4 ps at FF

Lane 3 misses at SS by the same 17.5 ps as in the sign-off. SLVT is 1.25%
of the cells, and every signal wire is on M2 to M7 with none in the 1,408
reserved M7 tracks. The scan shift simulation passed on every chain of
4_cts.odb and 6_final.odb.

Next
----

The clock tree is the cause of most misses: the setup path behind the hold
buffer, the hold buffer count, the clock slew and the scan input slew. It is
replaced in r09. The routed ECO for the lanes (flow/eco.tcl, not in the
flow yet) has not been run.
