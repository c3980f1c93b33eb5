==============================
vdcm_decoder integration notes
==============================

vdcm_decoder is delivered as one flat ASAP7 hard block of 270.864 x 169.560
um with eight SRAM macros inside it. Its signals are routed on M2 to M7, and
VDD and VSS reach it on an M8 and M9 mesh whose M9 straps are the block's
supply pins. A third of the M7 tracks over the block carry none of its wires
and are left for your buses. Each interface has an edge of its own: the
compressed link on the west, the four pixel lanes on the east beside the TX
PHY, the configuration ring on the north and the scan ports on the south.
What the ports do is specified in the *vdcm_decoder interface*, and the
floorplan, clocking and margins are derived in the *vdcm_decoder
specification*.

The figures in these notes come from the closing layout, run r20, whose
database is the release, and each figure or table names its run. Run r18 is
the flow of commit 2763cc0 to a routed layout. Run r20 is the timing ECO of
commit f5513b0 on r18's routed database. It sized up 84 clock gates for 54 ps
of clock slew at TT, resized two inverters, buffered five scan_out ports and
repaired slew and hold to a hold margin of 12 ps, adding 1,050 cells (1,011
hold buffers, 5 port buffers and 34 slew buffers) and resizing 86. After the
ECO every net was routed again from its guides, so timing, clock latency and
skew, lane margins, slew, parasitics, cell count and power are r20's. The
outline, pins, supply pins, power grid and M7 reservation follow from the
floorplan and power grid scripts and the area of the frozen RTL, and the ECO
changed none of them.

Run r22 rebuilt the whole flow from a clean checkout and gave the same
layout: the same routed database, DEF and netlist, GDS of the same geometry,
and the same sign-off figures. The release and its hand-off views come from
r22, so every figure of r20 below holds for the release (see `Hand-off
views`_).

The block is signed off. The sign-off of r22 gave **SIGNOFF PASS** in
``make signoff``, whose project checks also passed on the same layout, and
**SIGNOFF PASS** again in the release run. `Sign-off status`_ gives the
figures.

The current release is 1.3, run r35 at release commit 2455fb0 (first
built as run r34, with the same change list and figures), a functional ECO
on release 1.2's layout (run r32, release commit 9868b8a) that refuses an
UPDATE with a value outside the supported ranges. `Release 1.3`_ gives the change, and `Power`_
gives release 1.2's power and the clocking of the macros. The other sections
still give the figures of r20 or of release 1.1 (r30) where they say so, and
the run records give r32's, r34's and r35's.


Outline and pins
================

The block is a rectangle with its origin at the lower left corner. The
figures below are from the sign-off of r20 and its floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Die
     - 270.864 x 169.560 um (45,927.7 um2), east-west aspect 1.597
   * - Core
     - x 2.160 to 268.704 um, y 2.160 to 167.400 um (266.544 x 165.240 um,
       612 rows)
   * - Utilization
     - 52.99% at the floorplan, 55.06% after routing and the ECO (r20)
   * - Cells
     - 67,851 standard cells without the physical-only cells (r20), 1,050
       more than r18
   * - Macros
     - four fakeram7_256x256 in a row along the north edge of the core, four
       fakeregfile_128x64 along its south edge
   * - Signal layers
     - M2 to M7

There are 255 signal pins. On the west and east edges they are M4 rectangles
of 0.240 x 0.024 um, and on the north and south edges M5 rectangles of 0.024 x
0.240 um, each touching the die edge, on a pitch of 0.288 um. The table lists
each edge in order, from south to north on the west and east edges and from
west to east on the north and south edges, with the centre of the first and
last pin of each group, as the pin order view of r20 gives them. That view
gives every pin. The 277 pin shapes of the final database of r20, supply pins
included, are exactly those of r18, because the ECO moved no pin.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Edge
     - Pins in order
     - First pin (um)
     - Last pin (um)
   * - West
     - rst_link_n, clk_link
     - y 64.332
     - y 64.620
   * - West
     - link_data[0] to link_data[63]
     - y 64.908
     - y 83.052
   * - West
     - link_start, link_valid, link_ready
     - y 83.340
     - y 83.916
   * - West
     - clk_core, rst_core_n
     - y 84.780
     - y 85.068
   * - East
     - lane 0: tx_data[0] to tx_data[14], tx_valid[0], tx_clk[0],
       tx_data[15] to tx_data[29]
     - y 66.060
     - y 74.988
   * - East
     - lane 1: tx_data[30] to tx_data[44], tx_valid[1], tx_clk[1],
       tx_data[45] to tx_data[59]
     - y 75.852
     - y 84.780
   * - East
     - clk_px
     - y 85.356
     -
   * - East
     - lane 2: tx_data[60] to tx_data[74], tx_valid[2], tx_clk[2],
       tx_data[75] to tx_data[89]
     - y 85.932
     - y 94.860
   * - East
     - lane 3: tx_data[90] to tx_data[104], tx_valid[3], tx_clk[3],
       tx_data[105] to tx_data[119]
     - y 95.724
     - y 104.652
   * - East
     - rst_px_n
     - y 105.516
     -
   * - North
     - clk_ring, rst_ring_n
     - x 3.180
     - x 3.468
   * - North
     - ring_in[0] to ring_in[15]
     - x 3.756
     - x 8.076
   * - North
     - ring_in_valid, ring_out_valid
     - x 8.364
     - x 8.652
   * - North
     - ring_out[0] to ring_out[15]
     - x 8.940
     - x 13.260
   * - South
     - scan_en, test_mode
     - x 132.828
     - x 133.116
   * - South
     - scan_in[0], scan_out[0], scan_in[1], scan_out[1] and so on to
       scan_out[7]
     - x 133.404
     - x 137.724

Each lane's tx_clk stands in the middle of its own group of 32 pins, at y
70.668, 80.460, 90.540 and 100.332 um for lanes 0 to 3, so that data and
forwarded clock leave the block side by side. The four groups are adjacent,
centred 0.58 um from the middle of the east edge.


Supplies
========

VDD and VSS enter the block on M9. It has 11 VDD and 11 VSS pins, each a
vertical M9 strap 1.600 um wide that runs from y 2.151 to y 167.409 um. They
stand in pairs, VSS to the west of VDD, on a pitch of 24.576 um.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Net
     - Pins
     - First pin (x, um)
     - Last pin (x, um)
   * - VSS
     - 11
     - 5.360 to 6.960
     - 251.120 to 252.720
   * - VDD
     - 11
     - 8.560 to 10.160
     - 254.320 to 255.920

Below the pins the block has its own grid, as the final database of r20
holds it. It is the grid of r18, which the ECO left unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Layer
     - Direction
     - Width (um)
     - Placement
   * - M9
     - vertical
     - 1.600
     - the pins above
   * - M8
     - horizontal
     - 1.600
     - 13 pairs on a pitch of 12.960 um, the first VSS at y 3.360 to 4.960
       and VDD at y 6.560 to 8.160, VSS from x 3.264 to 261.856 and VDD
       from x 2.304 to 260.896
   * - M7
     - vertical
     - 0.544
     - 22 pairs on a pitch of 12.288 um, in unreserved tracks only (see
       `Reserved M7 tracks`_)
   * - M6
     - horizontal
     - 0.288
     - pitch 5.4 um
   * - M5
     - vertical
     - 0.120
     - pitch 5.4 um, and pitch 2.7 um over the macros, whose M4 supply pins
       join it
   * - M1, M2
     - horizontal
     - 0.018
     - rails along the cell rows

The abstract gives the M8 straps as pin shapes of VDD and VSS too, beside
the M9 straps, and has no other obstruction on M8 or M9. The block uses M8
across its core, so your own M8 must stop at the outline. Run your M9 straps
across the block on the block's M9 pins, at the same x and width and on the
same net, and join them to your M8 outside the outline. The pins end 2.15 um
inside the north and south die edges, so a strap that crosses either edge
overlaps them. The block has no other M9 metal, and none of its signals is
routed above M7.

The sign-off measured the static drop with the 11 M9 pins of each net held
at the supply, at TT on the workload, which drew 92.55 mW (run r20). The
drop was 1.43% (10.0 mV) on VDD, at a clk_core buffer by the north edge, and
1.35% (9.47 mV) on VSS, at a balance FIFO macro of slice 0, against the
specification's 2.5% per rail. The drop of your grid at the pins adds to
these figures. If the chip holds its cells to the same 2.5%, your grid may
lose at most 1.07% on VDD and 1.15% on VSS at the block's pins. If you feed
fewer pins, the block's own drop rises, and that case has not been measured.


Reserved M7 tracks
==================

M7 is vertical, with 0.032 um wires on a pitch of 0.064 um. The block has the
kit's track grid from its own origin, so M7 track k lies at x = 0.016 + 0.064k
um, for k = 0 to 4,231. Tracks 16 to 31 of every 48 are reserved for your
buses, as M7 routing obstructions over the full height of the die.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - Reserved tracks
     - 48n + 16 to 48n + 31, for n = 0 to 87
   * - Count
     - 88 stripes of 16 tracks, 1,408 of 4,232 tracks (33.3%)
   * - Stripe n
     - x 1.024 + 3.072n to 2.016 + 3.072n um, y 0 to 169.560 um
   * - First and last stripe
     - x 1.024 to 2.016 um and x 268.288 to 269.280 um
   * - Opening in the abstract's M7 obstruction
     - x 0.992 + 3.072n to 2.048 + 3.072n um, the stripe and 0.032 um of
       spacing on either side
   * - Block wires in the stripes
     - none (routing layer check, run r20)
   * - Block supply straps on M7
     - VDD on track 48n + 40 and VSS on track 48n + 55 for every fourth n
       (n = 0, 4, 8 and so on), 0.544 um wide

Place the block at an x that is a multiple of 0.064 um on a chip whose M7
grid also starts at 0.016 um, as the kit's does, so that the reserved tracks
coincide with your own. A bus must cross the block on M7 alone, without a via
inside the outline, because M6 and M8 inside it belong to the block.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 18 34

   * - Clock
     - Pin edge
     - Source
     - Period in ``func``
     - Relation
   * - clk_core
     - west
     - chip PLL
     - 1.176 ns (850 MHz)
     - asynchronous to the other source clocks
   * - clk_link
     - west
     - link receiver
     - 3.333 ns (300 MHz)
     - asynchronous
   * - clk_px
     - east
     - TX PHY macro
     - 1.818 ns (550 MHz)
     - asynchronous
   * - tx_clk[3:0]
     - east, outputs
     - forwarded from clk_px, one per lane
     - 1.818 ns
     - generated from clk_px, inverted
   * - clk_ring
     - north
     - register ring
     - 10 ns (100 MHz)
     - asynchronous

In mode ``shift`` every clock runs at 10 ns. Every crossing between the four
source clocks lies inside the block, behind Gray-coded FIFOs and two-flop
synchronizers, so you need not align these clocks to each other.

The latency that the block adds is given two ways. The project's clock tree
check gives the earliest and latest late arrival at the flop and macro clock
pins of each domain at SS, with the 5% derate. The sign-off reports the mean
arrival at the registers, midway between early and late and without the
macros, at each corner. That mean is the reference from which the port
budgets count. Both include the BUFx4_ASAP7_75t_L that the constraints put
at each clock pin.

The figures are in ps, from release 1.3's routed layout with extracted
parasitics (run r35; the earliest and latest arrivals from the project's
clock tree check, the means from the sign-off's report). Release 1.3 moved
no clock wire outside clk_ring, whose tree gained the new flop.

.. list-table:: Clock latency in ps
   :header-rows: 1
   :widths: 12 9 17 9 11 11 11 10

   * - Clock
     - Sinks
     - Arrival at SS, earliest to latest
     - Skew at SS
     - Mean at SS
     - Mean at TT
     - Mean at FF
     - Run
   * - clk_core
     - 16,702
     - 252.9 to 323.0
     - 70.1
     - 254.0
     - 207.2
     - 184.1
     - r35
   * - clk_link
     - 1,066
     - 115.4 to 133.8
     - 18.5
     - 112.7
     - 85.7
     - 71.8
     - r35
   * - clk_px
     - 147
     - 105.3 to 144.9
     - 39.6
     - 126.3
     - 101.2
     - 88.6
     - r35
   * - clk_ring
     - 97
     - 76.2 to 81.4
     - 5.3
     - 72.2
     - 55.2
     - 46.1
     - r35

The specification's targets at SS are 350 ps of insertion delay on clk_core
and clk_px and 80 ps of skew in every domain, and r35 meets both in every
domain. No gated branch has more than 4.8 ps of skew (1,965 branches). The
clock pins must also see at most 60 ps of slew at TT, and the worst clock
pin sees 54.1 ps in r35 (the sign-off's clock check).

The forwarded clocks reach their pins 277.4 to 279.7 ps after the falling
clk_px edge at the clk_px pin at SS, and 177.8 to 181.1 ps after it at FF
(lane margin check, run r35). These figures include the matched delay that
each tx_clk passes after its inverter, which centres the lane window.


Speed grades
============

One layout serves two speed grades of clk_core, with the same outline, pins,
supply pins and M7 reservation (the drop-in check, ``make check-dropin``,
compares them with release 1.0's):

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Grade
     - Mode
     - clk_core
     - Hand-off files of the grade
   * - 850 MHz
     - ``func``
     - 1.176 ns
     - vdcm_decoder_SS.lib and vdcm_decoder_FF.lib;
       vdcm_decoder_func_SS.sdc, _TT.sdc and _FF.sdc
   * - 1.0 GHz
     - ``func_1g``
     - 1.000 ns
     - vdcm_decoder_func_1g_SS.lib and vdcm_decoder_func_1g_FF.lib;
       vdcm_decoder_func_1g_SS.sdc, _TT.sdc and _FF.sdc

Both grades share the GDS, the LEF abstract, the netlists, the SPEF, the pin
order and the ``shift`` constraints. Only clk_core's period differs between
the two modes, with every bound that counts it: the crossing bounds, the
reset and test pins and the scan ports of the chains on clk_core. Every
other clock, each port budget, the lane window and the clock targets are the
same. Choose the grade's Liberty and SDC by the clk_core frequency that the
chip runs.

Release 1.0 (runs r20 and r22) is signed off in ``func`` only. Release 1.1 is
implemented against ``func_1g``: r23 timed release 1.0's routed layout at
1,000 ps and found 168 setup misses of up to 57 ps, all on long chains of
LVT cells (runs/r23_release_1_0_at_1g.rst), and r25 to r27 close them by the
SLVT rule and repair at the new period, a clock tree rebuilt for the
prediction loop's gates (runs/r25_tree_1g.rst), clock trunks routed on M5
to M7 (runs/r26_trunk_layers.rst) and a stage after the ECO that delays the
earliest clk_core branches by threshold swaps (runs/r27_skew_stage.rst).
Release 1.1's layout is run r30 (runs/r30_hold_margin_stage.rst), which adds
a hold round after the ECO, the skew stage again after it, and a last
repair that swaps cells to RVT for hold without moving a wire. The
sign-off of r30 passes in every mode and corner, with clk_core's insertion
delay at 326.6 ps, its skew at 76.8 ps by the project's check, and hold at
+12.0 ps at FF. The figures of the other sections are still those of
release 1.0's layout, r20, except where this section gives release 1.1's
(runs/index.rst gives r30's).

What the faster grade costs, read on r30 against release 1.0's r20 (power
on the workload at TT from the sign-off's power check, in each grade's
mode and at its period):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r20, 850 MHz
     - r30, 850 MHz
     - r30, 1.0 GHz
   * - Power on the workload
     - 92.55 mW
     - 97.26 mW
     - 104.45 mW
   * - Of it in the macros
     - 72.55 mW
     - 72.55 mW
     - 77.38 mW
   * - Of it in the clock
     - not recorded
     - 12.61 mW
     - 14.61 mW
   * - Leakage
     - not recorded
     - 1.33 mW
     - 1.33 mW
   * - SLVT share of the cells
     - 8.50%
     - 21.53%
     - 21.53%
   * - Hold buffer cells (HB)
     - 2,769 hold buffers
     - 3,443
     - 3,443
   * - Cells swapped to RVT after the last route
     - none
     - 117: 56 clock drivers for skew, 61 data-path cells and flops for hold
     - the same
   * - Placed cells
     - 67,851
     - 70,289
     - 70,289

Both r30 columns are one layout. Choosing the 850 MHz grade on it costs
4.71 mW over release 1.0's layout on the same workload, all of it outside
the macros, which draw 72.55 mW in both. The 1.0 GHz grade draws 7.19 mW
more again: 4.83 mW in the macros and 2.00 mW in the clock, which switch
17.6% more often. Leakage at TT is 1.33 mW in either grade. The 850 MHz
figures come from the power check alone in ``func``
(``signoff run signoff/vdcm_decoder.toml --only power -D power_mode=func
-D power_workload=test=workload``) on the same layout. The SLVT share, which
the 1.0 GHz grade needs on its long paths, is most of the leakage that
release 1.0 did not have; release 1.0's leakage was not recorded, so the
difference is not known. clk_core's insertion delay on r30 is 326.6 ps,
against 345.6 ps on release 1.0.


Release 1.4
===========

Release 1.4 mends two faults of release 1.3's RTL and is a new layout of the
whole block, built by the flow from its RTL. Its layout, run r38, passed the
sign-off at 53.48% starting utilization in release 1.0's outline. It met
setup by 57.1 ps at 1.0 GHz and 233.1 ps at 850 MHz, and drew 87.08 mW in
``func_1g`` and 82.78 mW in ``func`` on the workload. The figures elsewhere
in these notes are release 1.3's unless a section names release 1.4.

A slice could stop for good at the end of a block row on a conforming
picture, mostly at low bits per block. The substream demultiplexer queued the
passes that wait for their words in eight entries and stopped taking blocks
while they were full, so a slice whose next words lay behind the other
slice's packet on the link could not finish its row. The demultiplexer now
expands each pass into word requests, one a cycle, and queues the substream
of each request in 224 entries, the number of words that a slice can have
asked for and not received. The *vdcm_decoder specification*, section
*Request queue depth*, derives the bound, so a slice never stops while it
holds the bits of its next block.

link_ready fell at the link edge at which the link domain enters reset, so
a word could transfer at that edge and be lost. link_ready is 0 from one link
edge earlier, link edge 4 (5) after a data-path reset pin falls, and it can
fall earlier still once the reset is requested. It rises at the same edge as
before. The *vdcm_decoder interface*, section *Resets*, gives the table.

Ports, pins, outline, register addresses and reset values are as in release
1.3, and so are the pixels of every picture that decoded before.


Release 1.3
===========

Release 1.3 changes one rule of the configuration ring. An UPDATE written
while PICTURE_ROWS holds a value outside 1 to 1,080 or BITS_PER_BLOCK one
outside 32 to 384 now loads nothing: the snapshot, its valid bit and the
core's configuration stay as they were, and the core is not signalled. It
sets REFUSED, the new FLAGS bit 1, which the next accepted UPDATE and the
ring reset clear. Before release 1.3 such an UPDATE loaded the snapshot and
the data path's behaviour with it was not defined. The *vdcm_decoder
interface*, section *Configuration ring*, gives the rule and every case in
which a refused UPDATE meets another request. Ports, pins, register
addresses and reset values are unchanged, and so are the pixels of every
case that worked before.

The change was made as an ECO on release 1.2's routed layout, which the
flow builds again from release 1.2's release commit (run r33 found it equal
to r32 byte for byte). Every cell and wire outside the change list is as
released, and the sign-off's frozen check holds the layout to that:

.. list-table:: Change list of run r34
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - Logic cells added
     - 27, copied from the new synthesis into the ring node
   * - Registers added
     - 1, ring.refused_reg, an SDFHx1 scan flop on the ring clock
   * - Logic cells removed
     - 9, the old cones' gates left without loads
   * - Cells moved or resized
     - none
   * - Nets changed
     - 79, of which 68 were routed again and 2 kept their wires less the M1
       access at a removed pin; among them are the ring clock leaf net and
       the scan enable net of the new flop, and the scan input of the flop
       that follows it in chain 7
   * - Fill and decap cells
     - those under the new cells removed, free sites filled again

Chain 7 (clk_ring) now holds 95 flops and its scan_out is inverted, because
the new flop's output inverts. The other chains are as in release 1.2.

``make views`` built and read back all 19 views of r34. Against release
1.2's (r32), the LEF abstract and the pin table are the same. The GDS, the
netlists and the SPEF change with the new cells and wires. The timing
models change in area, in the pin capacitance of clk_ring and of three
ring_out pins, and in the ring's arcs. The view SDC files differ only in the
budgets of the 18 ports timed against clk_ring, which follow its latency
at the ring's registers and moved by 0.08 ps, because no constraint
changed. Timing outside clk_ring is release 1.2's to the tenth of a
picosecond in r34, since no clock or data wire of the other domains moved.

Power
=====

Release 1.2 (run r32) has the function, outline, pins and grades of release
1.1 and draws less. Each balance FIFO macro's write clock and read clock now
pass a clock gate of their own, enabled by the registered write or read
enable that the macro samples, so a port sees a clock edge only on a cycle
that uses it. A macro clock pin takes 1.345 pJ on every edge whatever the
port does, and on the workload each port is used on 4.8% to 6.4% of
clk_core cycles. The line buffer macros' clocks are not gated, because
their pins are clk_core's latest sinks. In ``shift`` scan_en opens every
clock gate, so the macros see every clk_core edge there as before. No port
of the block shows the change. The gated pins' power follows the link's
word rate rather than the clock, so it is 1.20 mW in both grades.

Power on the workload at TT from the sign-off's power check, the macros'
allowance of 44 mW included, in mW, broken down by ``make power-breakdown``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - 1.1, 1.0 GHz
     - 1.2, 1.0 GHz
     - 1.1, 850 MHz
     - 1.2, 850 MHz
   * - Workload power
     - 104.45
     - 84.02
     - 97.26
     - 80.07
   * - Macro allowance
     - 44.00
     - 44.00
     - 44.00
     - 44.00
   * - Macro Liberty power
     - 33.38
     - 13.06
     - 28.55
     - 11.45
   * - Of it, balance FIFO clock pins
     - 21.52
     - 1.20
     - 18.30
     - 1.20
   * - Of it, line buffer clock pins
     - 10.76
     - 10.76
     - 9.15
     - 9.15
   * - Clock buffers and inverters
     - 12.71
     - 12.62
     - 10.87
     - 10.79
   * - Clock gates
     - 1.90
     - 1.87
     - 1.74
     - 1.71
   * - Flops
     - 5.46
     - 5.47
     - 5.15
     - 5.16
   * - Logic
     - 6.88
     - 6.92
     - 6.84
     - 6.89
   * - Hold buffers
     - 0.11
     - 0.07
     - 0.11
     - 0.07
   * - Leakage, cells and macros
     - 1.33
     - 1.34
     - 1.33
     - 1.34

Release 1.1's columns are run r31, which rebuilt release 1.1's layout at its
release commit. The 850 MHz figures come from the power check alone in
``func`` (``signoff run signoff/vdcm_decoder.toml --only power -D
power_mode=func -D power_workload=test=workload``). The power check counts
no internal power on the macros' address and data pins, whose Liberty energy
is given per bus, which leaves out 0.78 mW in each grade. If your power
budget adds the macros' Liberty power, add that too. The macro figures rest
on the macros' typical Liberty views (see `Estimates from the SRAM
models`_).


Port budgets
============

Every input is timed as driven by a BUFx4_ASAP7_75t_L, and every output as
driving 5 fF. The link, ring and scan budgets count from the mean register
arrival of the port's clock inside the block (see `Clocks`_), not from the
clock pin. If you clock the registers on your side of a port at that mean
arrival, the budgets hold as written. For an input, the maximum is the latest
arrival at the pin after that clock edge and the minimum the earliest. For an
output, the maximum is the time left to you from the pin to your capturing
register, its setup included, and a minimum of 0 means that the block holds
the old value until the edge.

.. list-table::
   :header-rows: 1
   :widths: 26 7 12 20 20 15

   * - Ports
     - Dir
     - Clock
     - ``func``, max and min (ps)
     - ``shift``, max and min (ps)
     - Counted from
   * - link_data, link_valid, link_start
     - in
     - clk_link
     - 1,600 and 0
     - 4,000 and 0
     - mean arrival
   * - link_ready
     - out
     - clk_link
     - 1,600 and 0
     - 4,000 and 0
     - mean arrival
   * - ring_in, ring_in_valid
     - in
     - clk_ring
     - 4,000 and 0
     - 4,000 and 0
     - mean arrival
   * - ring_out, ring_out_valid
     - out
     - clk_ring
     - 4,000 and 0
     - 4,000 and 0
     - mean arrival
   * - scan_in[4:0], scan_out[4:0]
     - in, out
     - clk_core
     - 470.4 and 0
     - 4,000 and 0
     - mean arrival
   * - scan_in[5], scan_out[5]
     - in, out
     - clk_link
     - 1,333.2 and 0
     - 4,000 and 0
     - mean arrival
   * - scan_in[6], scan_out[6]
     - in, out
     - clk_px
     - 727.2 and 0
     - 4,000 and 0
     - mean arrival
   * - scan_in[7], scan_out[7]
     - in, out
     - clk_ring
     - 4,000 and 0
     - 4,000 and 0
     - mean arrival
   * - scan_en, test_mode
     - in
     - static
     - held at 0
     - held at 1
     -
   * - tx_data, tx_valid of lane i
     - out
     - tx_clk[i]
     - the window under `Lane window`_
     - as in ``func``
     - the lane's own tx_clk pin
   * - rst_core_n, rst_link_n, rst_px_n, rst_ring_n
     - in
     - asynchronous
     - at most 1,176 ps to the reset synchronizers, no hold check
     - at most 1,176 ps to the reset logic of every flop, no hold check
     -

The scan budgets are 40% of the period of the chain's clock. The clock
arrival of every port register lies close to the mean. The largest distance
at any corner in ``func``, against the sign-off's limit, is 28.9 ps on
clk_core (58.8), 24.8 ps on clk_px (90.9), 14.6 ps on clk_link (166.7) and
3.9 ps on clk_ring (500) in r20. Every port of r20 meets a buffer before
any logic. In r18, scan_out[0] to scan_out[3] and scan_out[6] were driven by
a chain's last flop whose output also fed logic, and in r20 each of them is
driven by a BUFx2 that the ECO added.


Lane window
===========

At the pins, tx_data and tx_valid of lane i must be stable from 700 ps before
to 700 ps after each rising edge of tx_clk[i], at SS and at FF. The four
tx_clk pins must be within 100 ps of each other. tx_clk[i] is clk_px
inverted, and each lane's output flops and its forwarding inverter share the
clk_px tree up to its last stage, so the latency of your clk_px does not move
the window. The data is centred on the tx_clk rise only for a 50% duty
cycle of clk_px, and a duty-cycle error of the TX PHY clock comes out of the
margins below. The derivation of the window from the 909 ps half period is
in the *vdcm_decoder specification*, section *Lane window*.

The window holds at the block's pins. Route each lane's 31 data and valid
wires and its tx_clk wire to the TX PHY with matched delay, because any
difference between them comes out of that lane's margins, and any difference
between the four tx_clk wires adds to their spread.

Lane margin report
------------------

``make check-lanes`` measures the window in one OpenROAD session per corner.
It reads build/vdcm_decoder/6_final.odb, or the database that CHECK_ODB names,
and extracts its routed wires unless CHECK_SPEF names a SPEF. It writes
build/checks/lane_margins_SS.rpt and build/checks/lane_margins_FF.rpt, and
both together as build/checks/lane_margins.rpt. For each lane, the report
gives the setup and hold margin, which are the worst slack of its 31 pins
against the window with 55 ps of setup and 8 ps of hold uncertainty and the
5% derates, the latency of the tx_clk rise at the pin and at the forwarding
inverter, and the worst pins. The check fails when a margin is below 0 ps,
when the tx_clk pins are more than 100 ps apart, or when their leaves are
more than 50 ps apart.

.. list-table:: Lane margins in ps
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Lane
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Result
     - Run
   * - 0
     - 164.6
     - 128.2
     - 168.3
     - 158.6
     - pass
     - r20
   * - 1
     - 181.5
     - 127.9
     - 173.0
     - 154.9
     - pass
     - r20
   * - 2
     - 179.8
     - 128.1
     - 171.6
     - 154.9
     - pass
     - r20
   * - 3
     - 180.1
     - 126.7
     - 172.4
     - 154.3
     - pass
     - r20

.. list-table:: Forwarded clock spread in ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Spread of the four tx_clk
     - SS
     - FF
     - Limit
     - Run
   * - at the pins
     - 6.9
     - 6.5
     - 100
     - r20
   * - at the leaves
     - 6.3
     - 5.8
     - 50
     - r20

The worst setup pin at SS is tx_valid[0], and the sign-off of r20 reads the
same 164.6 ps on it as the worst output setup slack of the block at SS.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Pin
     - Edge
     - Resets
   * - rst_core_n
     - west
     - the data path (core, link and pixel domains)
   * - rst_link_n
     - west
     - the data path (core, link and pixel domains)
   * - rst_px_n
     - east
     - the data path (core, link and pixel domains)
   * - rst_ring_n
     - north
     - the ring node and its registers

The reset pins are active low and asynchronous to every clock. Hold each one
low for at least 40 ns, and keep every clock running while any reset is
asserted and for 60 ns after the last one ends.

rst_core_n, rst_link_n and rst_px_n form one data-path reset, asserted while
any of them is low and ended when the last of them rises. You can assert and
release them in any order and at any time relative to each other, because the
block orders its three domains itself. rst_ring_n is independent of the other
three and can also be asserted and released in any order with them. A ring
reset leaves the decoder running with the configuration it holds.

After a data-path reset the core waits for a configuration copy from the
ring. It arrives within 50 ns of the core's release if the ring stays out of
reset for those 50 ns, and otherwise after the ring's release. A ring reset
asserted while the core waits can release it earlier with the register reset
values, so configure the ring again after a ring reset. At power-up you can therefore
hold all four pins low with the clocks running, release them in any order,
and configure the ring before or after the data path leaves reset. The edges at
which each domain enters and leaves reset, and what every port shows
meanwhile, are given in the *vdcm_decoder interface*, section *Resets*. In
short, link_ready and tx_valid are 0 during a data-path reset, and tx_clk
keeps running.

In mode ``shift`` (test_mode at 1) the reset pins pass around the reset
synchronizers to the reset logic of every flop in their domains. Hold all four
high while the chains shift.


Test pins and scan chains
=========================

scan_en and test_mode are static. Hold both at 0 in mode ``func`` and both at
1 in mode ``shift``. In ``shift`` every clock runs at 10 ns, and chain i
shifts on its own clock from scan_in[i] to scan_out[i]. The clock gates take
their test enable from scan_en, so every gated register shifts. The eight
asynchronous-reset flops of the reset synchronizers are the only flops
outside the chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 8 12 14 14 14 22 16

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
     - scan_out inverted
     - Run
   * - 0
     - clk_core
     - scan_in[0]
     - scan_out[0]
     - 3,338
     - no
     - r20
   * - 1
     - clk_core
     - scan_in[1]
     - scan_out[1]
     - 3,338
     - no
     - r20
   * - 2
     - clk_core
     - scan_in[2]
     - scan_out[2]
     - 3,338
     - no
     - r20
   * - 3
     - clk_core
     - scan_in[3]
     - scan_out[3]
     - 3,337
     - yes
     - r20
   * - 4
     - clk_core
     - scan_in[4]
     - scan_out[4]
     - 3,337
     - yes
     - r20
   * - 5
     - clk_link
     - scan_in[5]
     - scan_out[5]
     - 1,064
     - no
     - r20
   * - 6
     - clk_px
     - scan_in[6]
     - scan_out[6]
     - 145
     - yes
     - r20
   * - 7
     - clk_ring
     - scan_in[7]
     - scan_out[7]
     - 94
     - no
     - r20

The chains hold 17,991 of the 17,999 flops. The lengths and inversions come
from a trace of the final database of r20 from each scan_in to its
scan_out, and the floorplan and scan check reads the same lengths. r18 had
the same lengths and inversions, since the hold and port buffers that the
ECO added do not invert. The scan flops have an inverting output only, so a
bit that enters a chain leaves it after as many clock edges as the chain has
flops, inverted where the table says so. ``make scan_shift`` shifts every
chain of the final database in simulation, and on r20 it passed with these
lengths and inversions.

The flow splits the clk_core flops by location into five chains of nearly
equal length, stitches each chain by location after placement and again
along the clock tree once the tree is built. The order of the flops in a
chain can therefore change with every run, and so can the inversion, with
the buffers and inverters that repair puts on a chain. The table holds for
the layouts of r18 and r20 only.


Hand-off views
==============

``make views`` writes the hand-off views of the final database into
build/vdcm_decoder/views/, and reads each one back with its own tool. The 14
views that stand there now were built from the final database of r22, the
release layout, and each passed its read-back. They are the same files as
those built from r20, apart from the date lines of the GDS and the SPEF. They
hold the cells that the ECO added and resized, and the Liberty models and the
standalone SDC files carry r20's timing and clock arrivals.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents
     - Corners and modes
   * - GDS
     - the whole layout, with the eight macros as empty cells
     - none
   * - LEF abstract
     - outline, signal and supply pins, routing obstructions on M1 to M7
       with the 88 reserved M7 stripes left open
     - none
   * - Liberty
     - timing model of the block in mode ``func``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Netlist
     - Verilog, once with the physical-only cells (taps, endcaps, decaps
       and fillers) and once without them
     - none
   * - SPEF
     - extracted parasitics, one file
     - SS, TT (0.70 V, 25 C) and FF alike
   * - SDC
     - standalone constraints, with the port references written as numbers
       for the corner
     - ``func`` and ``shift``, each at SS, TT and FF
   * - Pin order
     - every pin with its edge, layer and position
     - none

There is no Liberty view of mode ``shift``. Time the shift paths with the
netlist, the SPEF and the ``shift`` SDC of the corner. The constraints under
constraints/ source a script of the sign-off installation to find their port
references, so outside this project use the standalone SDC files. Each of
them gave the same 510 port slacks as the routed database of r20, within
0.001 ps, when it was read back. The kit has one set of extraction rules,
so the wire parasitics do not change between corners. The sign-off read
89.68 pF of wire capacitance at each of SS, TT and FF on r20, whose SPEF is
the view.


Sign-off status
===============

The sign-off judged r20, and then r22, its rebuild from a clean checkout, in
both modes at SS, TT and FF, with the same figures. ``make signoff`` on r22
ended with these lines::

   SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: SIGNOFF PASS, and the project's checks passed

and the run with ``--release``, in which nothing may be open, with this
one::

   SIGNOFF PASS vdcm_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

An earlier run on r20 gave SIGNOFF FAIL on one item alone, a row of
signoff/pending for a slack miss that r20 no longer has. The row was removed
before the passing runs. The figures below are the same in every run on r20
and r22.

.. list-table:: Sign-off of r20
   :header-rows: 1
   :widths: 34 36 14 16

   * - Item
     - Figure
     - Limit
     - Result
   * - Setup slack, ``func``
     - +110.2 ps at SS, +167.5 ps at TT and +168.3 ps at FF, the last two
       on tx_valid[0]
     - 0 ps
     - pass
   * - Hold slack, ``func`` and ``shift``
     - +15.5 ps at SS and +13.8 ps at TT, from link_data[34] into the link
       FIFO, and +3.6 ps at FF, from the line-above pixels of slice 0 into
       its window registers
     - 0 ps
     - pass
   * - Setup slack, ``shift``
     - +241.3 ps at SS, +459.1 ps at TT, +575.9 ps at FF
     - 0 ps
     - pass
   * - Clock slew at TT
     - 55.0 ps, 0 of 17,999 pins over
     - 60 ps
     - pass
   * - Signal slew
     - 293 ps at SS, 298 ps at TT, 314 ps at FF, 0 pins over
     - 320 ps
     - pass
   * - Output ports without a buffer
     - 0
     - 0
     - pass
   * - Static IR drop at TT
     - 1.43% on VDD, 1.35% on VSS
     - 2.5%
     - pass
   * - Power on the workload at TT
     - 92.55 mW, 72.55 mW of it in the macros
     - none
     - pass
   * - Routing
     - 0 violations, 0 opens, 0 shorts, no signal above M7
     - 0
     - pass
   * - DRC
     - 0 violations on the 96 of 476 windows that the deck ran on
     - 0
     - pass
   * - LVS
     - 0 opens and 0 shorts, by tracing the metal to the cell pins, as the
       kit has no LVS deck
     - 0
     - pass

DRC and LVS stop at the macro boundaries (see `Estimates from the SRAM
models`_). DRC markers in the 17 rules that stock blocks break too are not
judged. Equivalence, crossings, the testbench on RTL and netlists, coverage
and mutants pass as well.


Estimates from the SRAM models
==============================

The kit ships fakeram7_256x256 and fakeregfile_128x64 with a Liberty view at
the typical corner only (0.70 V, 25 C) and without a layout. The constraints
derate the macros' delays by 10% each way at every corner in place of slow
and fast views. These figures therefore rest on the typical view and are
estimates:

- the timing of every path that starts or ends at a macro, at SS and at FF,
  among them the line buffer read (218 ps from the clock at typical, plus the
  derate) and the hold of about 50 ps that the macros ask for on every
  input,
- the clock arrival at the macro clock pins, which is part of the clk_core
  range under `Clocks`_,
- the power of the macros, which is what their Liberty and the
  specification's allowance of 8 mW per fakeram7_256x256 and 3 mW per
  fakeregfile_128x64 give (72.55 mW of the 92.55 mW in r20), and with it
  the static IR drop,
- the timing inside the block that its Liberty views assume to be met.

No port path starts or ends at a macro. The link, lane and ring ports and the
scan chains begin and end at flops, as a trace of the netlist of the final
database of r20 confirms, so the port budgets, the lane margins and the
forwarded clock spread do not rest on the macro models. Nor does the worst
hold slack of r20 (+3.6 ps at FF), whose path lies between flops. Because
the macros have no layout, the GDS holds them as empty cells, and DRC and LVS
of the block stop at their boundaries.
