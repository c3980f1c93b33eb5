==========================
vdcm_decoder specification
==========================

vdcm_decoder is the display stream decoder of a timing controller for a
3,840 x 2,160 monitor at 240 Hz. It takes a compressed picture from the link
receiver, decodes it as two slices of 1,920 pixels each, and sends RGB pixels
to the TX PHY on four lanes. It is one flat ASAP7 block of about 50,000 cells
and eight SRAM macros, with its core clocked at 850 MHz. The top module and the
sign-off level are both named ``vdcm_decoder``, and there is no hardened
partition.

The coding follows the structure of VESA VDC-M: 8 x 2 blocks, four substreams
per slice, substream multiplexing, transform mode, block prediction (BP),
midpoint prediction (MPP) and its fallback (MPPF), a QP driven by a rate buffer
model, and YCoCg-R. The decoder is not claimed to conform to VDC-M. The
standard's text is not among the project's documents, so this specification
defines every code, table and rule itself, and the reference model implements
exactly these.

What is seen at the ports and registers, including every case where requests
meet on one resource and the effect of each reset, is specified in the
*vdcm_decoder interface* document.


Design
======

Data flow
---------

Compressed 64-bit words arrive on clk_link with a valid/ready handshake and
cross into the core through a 16-word asynchronous FIFO. A router on the core
side hands each word to the slice that it belongs to. In each slice, a
substream demultiplexer stores the words of the four substreams in two balance
FIFO macros, four substream decoders parse the codes in parallel, and rate
control derives each block's QP. The reconstruction unit rebuilds the pixels
and writes them into two line buffer macros, from which a raster reader reads
them out in line order. The lane writer merges the two slices, converts each
pixel to RGB and writes a lane FIFO that crosses into clk_px, where output
registers drive the four lanes. Configuration arrives over a 16-bit register
ring on clk_ring.

Modules
-------

Each module is in its own file under ``rtl/``. Cell counts are estimates at
``RECON_WIDTH`` 2, before hold repair.

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 45 15

   * - Module
     - Domain
     - Instances
     - Function
     - Cells
   * - link_rx
     - link, core
     - 1
     - link port, 16 x 65 asynchronous FIFO, router, picture start
     - 3,000
   * - slice_decoder
     - core
     - 2
     - holds the units of one slice
     -
   * - substream_demux
     - core
     - 2
     - answers substream requests, request queue, balance FIFO pointers and
       read arbitration
     - 3,300 each
   * - substream_decoder
     - core
     - 8
     - funnel shifter, bit pointer and code parse of one substream
     - 2,500 each
   * - rate_control
     - core
     - 2
     - fullness, QP, header hand-off to reconstruction
     - 1,500 each
   * - reconstruction
     - core
     - 2
     - dequantization, inverse transform, prediction, residual add, clamp
     - 5,500 each
   * - line_buffer
     - core
     - 2
     - write assembly, line-above window, raster reader, access order
     - 2,500 each
   * - lane_writer, lane_pointers, pixel_lane
     - core, px
     - 1, 1, 4
     - slice merge, YCoCg-R to RGB, lane FIFO, output registers, forwarded
       clocks
     - 4,000 together
   * - config_ring
     - ring, core
     - 1
     - ring node, registers, snapshot, toggles, pending and active
       configuration
     - 1,500
   * - dequantizer
     - core
     - in reconstruction
     - dequantization of one sample
     - in its parent
   * - register_fifo
     - core
     - in several units
     - small flop FIFO between pipeline stages
     - in its parent

The sum is about 54,000 cells. Macros, synchronizers, clock gates and the
forwarded clock inverters are placed only inside their wrappers:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Wrapper
     - Contents
   * - ram_balance
     - one fakeregfile_128x64 and two clock_gate instances, one on its write
       clock and one on its read clock
   * - ram_line
     - one fakeram7_256x256
   * - sync_2ff
     - two plain flops without reset
   * - reset_sync
     - two asynchronous-reset flops, a sync_2ff, DELAY plain flops and the
       test_mode bypass
   * - clock_gate
     - one ICGx1_ASAP7_75t_L, test enable on scan_en
   * - clock_forward
     - one INVx2_ASAP7_75t_L

The kit ships no usable simulation model for fakeregfile_128x64, and its
fakeram model ORs writes into the old word. The project therefore keeps its own
models of both macros under ``models/``. They register read data on the clock
edge, replace the word on a write (a set write mask bit writes that bit), and
return the old word when the address being written is read.

Reconstruction width
--------------------

The parameter ``RECON_WIDTH`` sets how many pixels the reconstruction unit
produces per cycle. It is 2 by default, and 2 and 4 are supported. The block
interval, the number of core cycles that a slice spends on one block, is
16 / ``RECON_WIDTH`` + 1 cycles, but at least the 8 cycles of a component
entry's four parse steps: 9 cycles at width 2 and 8 at width 4.

================ ============== ======================= ===========================
RECON_WIDTH      Block interval Parse steps per block   Pixels per second, both
                                                        slices
================ ============== ======================= ===========================
2                9 cycles       4                       3,022 M
4                8 cycles       4                       3,400 M
================ ============== ======================= ===========================

``RECON_WIDTH`` 3 is not supported. Sixteen pixels are not a whole number of
cycles at three pixels per cycle, so a block would end part-way through a
cycle and its interval would not be a whole number of cycles. Once the first
synthesis has counted cells, ``RECON_WIDTH`` is set to the supported value
that comes nearest 50,000 placed cells, hold buffers included.


Bitstream
=========

Pictures, slices and blocks
---------------------------

A picture is 3,840 pixels wide and 2 x PICTURE_ROWS lines high, where
PICTURE_ROWS is a configuration register (1 to 1,080 block rows). Slice 0
covers x = 0 to 1,919 and slice 1 covers x = 1,920 to 3,839. A block is 8
pixels wide and 2 lines high, so a slice block row holds 240 blocks, in
columns 0 to 239. Each slice decodes its blocks in the order
n = 240 x row + column, N = 240 x PICTURE_ROWS blocks in all. The two slices
are decoded independently, and every rule in this chapter applies to one
slice.

Pixels are held in YCoCg-R. Y is an unsigned 10-bit value (0 to 1,023), and Co
and Cg are signed 11-bit values (-1,024 to 1,023). The midpoint pixel M has
Y = 512, Co = 0 and Cg = 0. A stored pixel takes 32 bits, with Y in bits 9:0,
Co in bits 20:10 and Cg in bits 31:21. A 256-bit line buffer word holds 8
pixels, pixel x of the word in bits 32x+31:32x.

Substreams
----------

Each slice carries four substreams: substream 0 is the header, and substreams
1, 2 and 3 carry the Y, Co and Cg residuals. A substream is a sequence of bits
carried in 64-bit mux words, and bit 63 of a word is its first bit. Each
substream holds one entry per block, in block order.

The header entry starts with the mode code. A BP entry continues with four
4-bit vectors v0 to v3, each sent MSB first. Vector v\ :sub:`j` serves
subblock j, which is columns 2j and 2j+1. Inside the decoder the vectors travel
as one 16-bit field with v0 in bits 15:12 and v3 in bits 3:0.

========== ===== ======================= =========
Mode       Value Code                    Entry bits
========== ===== ======================= =========
TRANSFORM  0     ``1``                   1
BP         1     ``01``, then v0 to v3   18
MPP        2     ``001``                 3
MPPF       3     ``000``                 3
========== ===== ======================= =========

A component entry carries 16 samples q[0] to q[15]. Sample i belongs to line
y = i >> 3 and column x = i & 7 of the block. The samples form four groups,
group g holding samples 4g to 4g+3.

In TRANSFORM, BP and MPP blocks, each group starts with a prefix that gives a
width w, followed by four samples of w bits each, in two's complement and MSB
first. For w = 0 to 11 the prefix is w ones followed by one zero. For w = 12 it
is twelve ones without a zero, so every bit pattern decodes. A width of 0 means
that all four samples are 0 and no sample bits follow.

====== ================= ========== ===================
w      Prefix            Group bits Sample range
====== ================= ========== ===================
0      ``0``             1          0
1..11  w ones, one zero  5w + 1     -2^(w-1) to 2^(w-1)-1
12     twelve ones       60         -2,048 to 2,047
====== ================= ========== ===================

In MPPF blocks each group is four 2-bit samples in two's complement, without a
prefix, so a component entry is 32 bits.

The bits of block n, bits(n), are the sum of its header entry and its three
component entries. They range from 13 (a TRANSFORM block with every width 0)
to 738 (a BP block with every width 12).

Rate control
------------

Rate control keeps the fullness F of a rate buffer model per slice, and it is
reset at each picture start. BITS_PER_BLOCK is the target number of bits per
block (128 for 8 bits a pixel, 32 to 384 allowed).

::

   F(-2) = F(-1) = 0
   F(n)  = sat16(F(n-1) + bits(n) - BITS_PER_BLOCK)
   QP(n) = clamp((F(n-2) >>> 7) + 8, 0, 15)

sat16 saturates to -32,768 to 32,767, and ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. QP(0) and QP(1) are therefore 8.
The QP of block n follows from the fullness after block n-2, so no parse step
has to wait for the previous block's final bit count.

A conforming stream keeps -1,024 <= F(n) <= 1,023 for every block of each
slice, which still spans QP 0 to 15. The bound keeps the two slices from
starving each other (see `Slice lockstep`_). The encoder guarantees it, and
the decoder does not check it.

Dequantization
--------------

::

   dq(q, QP) = sat12(((q * (4 + (QP & 3))) << (QP >> 2)) >>> 2)

sat12 saturates to -2,048 to 2,047. The value is computed exactly in integers,
and the product before saturation needs 18 bits. In BP, MPP and MPPF blocks
the residual of pixel (x, y) is dq(q[8y + x], QP).

Inverse transform
-----------------

In TRANSFORM blocks the samples are dequantized into a 2 x 8 array and
transformed first vertically and then along each half line:

::

   d[u][v] = dq(q[8u + v], QP)              u = 0..1, v = 0..7
   a[v]    = d[0][v] + d[1][v]              input e of line 0
   b[v]    = d[0][v] - d[1][v]              input e of line 1

   for each line, and each half h = 0, 1 with s0..s3 = e[4h]..e[4h+3]:
     t0 = s0 + s1        t1 = s0 - s1
     t2 = s2 + s3        t3 = s2 - s3
     o[4h]   = t0 + t2   o[4h+1] = t1 + t3
     o[4h+2] = t0 - t2   o[4h+3] = t1 - t3

   res(x, y) = sat12(o[x]) of line y

Every intermediate value fits in 16 bits.

Prediction and reconstruction
-----------------------------

A block (row, column) of a slice is predicted from two neighbour sets:

- L[y][x] is the reconstructed previous block, column - 1 of the same block
  row. In column 0 every L pixel is M.
- W[0] to W[15] is the line above. W[0] to W[7] is line 1 of block
  (row - 1, column) and W[8] to W[15] is line 1 of block (row - 1, column + 1).
  A pixel of a block that does not exist is M, which applies to all 16 in
  row 0 and to W[8] to W[15] in column 239.

For each component c of pixel (x, y) the prediction is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Prediction pred.c
   * - TRANSFORM
     - W[x].c
   * - BP
     - With v = v\ :sub:`x >> 1`: if v < 8, L[line][col].c with
       col = 2 (v & 3) + (x & 1), and line = y for v < 4, 1 - y otherwise.
       If v >= 8, W[2 (v - 8) + (x & 1)].c. The same vector serves all three
       components.
   * - MPP, MPPF
     - mp\ :sub:`c` = (L[1][0].c + ... + L[1][7].c + 4) >>> 3 in columns above
       0, and M.c in column 0

The reconstructed component is pred.c + res.c clamped to its range, 0 to
1,023 for Y and -1,024 to 1,023 for Co and Cg. MPP and MPPF predict alike and
differ only in how their residuals are coded.

YCoCg-R to RGB
--------------

The lane writer converts each pixel on its way to the lanes:

::

   t = Y - (Cg >>> 1)
   G = Cg + t
   B = t - (Co >>> 1)
   R = B + Co

R, G and B are each clamped to 0 to 1,023. Their packing on the lanes is given
in the interface document, section *Lane outputs*.


Substream multiplexing
======================

A slice's four substreams share one word stream. After each block, each
substream asks for mux words while the bits that it holds are below its
threshold, and the words arrive in the order in which they were asked for. The
threshold is 3,584 bits for each of the four substreams (TH[0] to TH[3]).

::

   held[0..3] = 0
   pass()
   for n = 0 .. N-1:
       held[s] = held[s] - (bits of block n in substream s), for s = 0..3
       if n < N-1: pass()

   pass():
       for s = 0, 1, 2, 3 in that order:
           while held[s] < TH[s]:
               request one word for substream s
               held[s] = held[s] + 64

The k-th request of substream s is answered with that substream's k-th word.
A substream's bits are padded with zero bits at the end to a whole word, and
every word that is asked for beyond that is a zero word. The slice's word
stream is the sequence of answers in request order. The first pass asks for
56 words of each substream, 224 words in all. A slice needs no word after the
requests of the pass that follows block N-2 are answered, and it is then
*parse done*. The encoder builds the word stream with the same
model, so the decoder never tells words apart by their content.

Each slice has two balance FIFO macros (fakeregfile_128x64), each with one
read port and one write port on clk_core. Macro 0 holds substream 0 at
addresses 0 to 63 and substream 1 at 64 to 127, and macro 1 holds substreams 2
and 3 in the same way. The substream demultiplexer keeps a write and a read
pointer per substream and arbitrates each macro's read port between its two
substreams.

Each port of a balance FIFO macro is clocked only on the edges that use it.
The write clock passes a clock gate enabled by the registered write enable,
and the read clock a gate enabled by the registered read enable, so the
macro sees a clock edge exactly when it samples its enable high. A clock pin
draws 1.345 pJ on each edge whatever the port does, and the link brings at
most 300 M words a second into the four macros, so the write and read clocks
are open on about 5% to 6% of clk_core cycles on the workload. The gates
take their test enable from scan_en like every other clock gate. The macros'
function is unchanged, since the project's model holds its read data on a
cycle without a read.

Link stream
-----------

Each slice's word stream is padded with zero words to a whole number of
16-word packets. The slice with fewer packets is then padded with whole zero
packets, so that both have P packets. The link carries slice 0 packet 0, slice
1 packet 0, slice 0 packet 1 and so on, 2P packets in all, and link_start marks
the first word. Word i of a picture, counted from the start word as word 0,
therefore belongs to slice (i >> 4) & 1. Whole packets keep a slice at most
one packet behind the other on the link. The router's handling of each word,
and the conditions for a picture start, are given in the interface document,
section *Link port*.


Decoding pipeline
=================

A parse step takes two cycles. The first decodes the code length from the
funnel window, and the second adds it to the bit pointer and shifts the
funnel. A header entry is one parse step, because the mode code fixes its
whole length (1, 18 or 3 bits). A component entry is four steps, one per
group. A substream has at most interval / 2 steps per block, rounded down,
which is 4 at both widths, so every substream, the header included, keeps up
at both widths. The longest group is 60 bits, so a funnel window of two mux
words always holds a whole group.

The header substream is parsed one block interval ahead of the component
substreams, so a block's mode and QP are known before its residuals are
parsed. Each decoder reports the bit count of every block to rate control and
to the demultiplexer. Rate control adds QP(n) to the mode and vectors and hands
the header to the reconstruction unit.

Residuals are dequantized and inverse transformed ahead of use, outside the
prediction loop. The loop holds only the prediction from the neighbour window,
the residual add, the clamp and the write back into the window that the next
block's prediction reads. At width 2 a block's 16 pixels take 8 cycles, and
the next block starts after one idle cycle, so its first prediction comes two
cycles after the previous block's last. Those two cycles cover the loop's
pipeline latency, so no stage can be added to this loop. The buffers between
parsing and reconstruction hold at least two blocks, and the latency from the
grant of a block's line-above window to the write of its words is a few
intervals at most.

Two rules keep the slices from waiting on each other longer than the link
order requires. A substream decoder parses a code as soon as the word that holds its first
bit and the next word of its substream are in the balance FIFO, and it never
waits for a later word. A
block is reconstructed without waiting for the parse of any later block.


Memories
========

Line buffers
------------

Each slice has two line buffer macros (fakeram7_256x256, single port). Line
buffer A holds line 0 of every block of the current block row, and line buffer
B holds line 1, which is also the line above for the next block row. Word k of
each holds block k. The reconstruction unit writes one word of A and one word
of B per block. The line-above window reads B words k and k+1 of the previous
row for block k, and it reads each word only once because the window keeps
word k+1 for the next block. The raster reader reads each block row as A words
0 to 239 followed by B words 0 to 239, which are output lines 2 x row and
2 x row + 1.

The rules that order a write, a window read and a raster read of one word, and
the priority of requests in one cycle, are given in the interface document,
section *Concurrent requests*.

Lanes
-----

The lane writer takes one raster word from each slice when both are available
and writes four entries into the lane FIFO, one per cycle while there is room.
An entry holds four 30-bit RGB pixels, one per lane. The lane FIFO has 16
entries. Its storage is split over the four pixel_lane instances (16 x 30 bits
each), and lane_pointers keeps its single Gray write pointer and single Gray
read pointer, each passed to the other side through sync_2ff. The pixel side
reads one entry per clk_px cycle while the FIFO is not empty and loads the
output registers of all four lanes together. Because all four lanes share one
pointer pair, they always show pixels of the same index in the same cycle.

Each lane's forwarded clock tx_clk[i] is clk_px inverted by its own
clock_forward cell, so data launched on a rising clk_px edge is centred on the
tx_clk rise 909 ps later.


Configuration
=============

The configuration ring node runs on clk_ring. It holds shadow copies of
PICTURE_ROWS and BITS_PER_BLOCK, which ring writes change. A write to UPDATE
copies the shadows into a snapshot, sets the snapshot's valid bit and inverts
an update toggle, all in the same ring cycle. Nothing else loads the
snapshot, so the snapshot is always one whole configuration.

From release 1.3 an UPDATE is accepted only while the PICTURE_ROWS shadow
holds 1 to 1,080 and the BITS_PER_BLOCK shadow 32 to 384, the ranges that the
data path supports. A refused UPDATE changes neither the snapshot, its valid
bit nor the toggle, so the core never sees it, and sets the REFUSED flag
(FLAGS bit 1). The next accepted UPDATE clears REFUSED, and so does
rst_ring_n. The range check compares the shadows in the cycle in which flit 1
of the UPDATE arrives. A shadow cannot change in that cycle, because every
write takes a frame of its own. Before release 1.3 such an UPDATE loaded the
snapshot like any other, and the data path's behaviour with it was not
defined.

The update toggle crosses into the core through sync_2ff. When the core sees
it change, it copies the snapshot into its pending configuration if the valid
bit is set, and discards the copy otherwise. At each picture start the pending
configuration becomes active, and the active configuration stays stable for the
whole picture. The pixel domain takes no configuration. The snapshot and its
valid bit change only on clk_ring edges, and the core completes a copy within
five clk_core cycles of the toggle change, less than one clk_ring period, so a
copy never sees a mix.

After a data-path reset the core's pending and active configuration return to
the register reset values. The core then sets a *core ready* flag, which
reaches the ring through sync_2ff. At every rising edge of its copy of core
ready, the ring inverts the update toggle without changing the snapshot, and
the core waits for this toggle change before a picture may start. The core's
record of the last toggle value it has seen follows the synchronized toggle
while the core is in reset, so only changes after its release count. The
ring's record of core ready is cleared by rst_ring_n. A ring reset while the
core runs therefore causes one more toggle change after the ring's release,
and a core that was waiting for its copy during a ring reset is released by
it. An UPDATE and this forced change in the same ring cycle invert the toggle
once.

rst_ring_n clears the shadows to their reset values, the snapshot valid bit,
REFUSED, the update toggle and the frame phase. A toggle change that it causes makes
the core copy an invalid snapshot, which the core discards, so decoding goes on
unchanged.

The picture count travels the other way with a level handshake. The ring keeps
a request bit and the core an acknowledge bit, and each passes its bit to the
other side through sync_2ff. Whenever the core sees request differ from
acknowledge, it copies its picture count into a hold register and sets
acknowledge equal to request. Whenever the ring sees acknowledge equal to
request, it copies the hold register into its PICTURES register and inverts
request. The hold register changes only while the ring waits, apart from a
data-path reset, which clears it, so the ring's copy is not defined for a short
time around such a reset. Because each side compares levels, the exchange
resumes by itself after either side is reset.

Ring frames, the registers and the outcome of each kind of update are given in
the interface document, section *Configuration ring*.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 42 12

   * - Clock
     - Source
     - Period
     - Holds
     - Setup uncertainty
   * - clk_core
     - port clk_core, chip PLL
     - 1.176 ns
     - link FIFO read side, slice decoders, line buffers, lane FIFO write
       side, core side of the configuration
     - 35 ps
   * - clk_link
     - port clk_link, link receiver
     - 3.333 ns
     - link port, link FIFO write side
     - 100 ps
   * - clk_px
     - port clk_px, TX PHY
     - 1.818 ns
     - lane FIFO read side, lane output registers
     - 55 ps
   * - tx_clk0 to tx_clk3
     - generated, clk_px inverted
     - 1.818 ns
     - forwarded lane clocks on tx_clk[3:0]
     - 55 ps
   * - clk_ring
     - port clk_ring, register ring
     - 10 ns
     - ring node, ring registers
     - 300 ps

The four source clocks are asynchronous to each other. Hold uncertainty is 8
ps on every clock. The mode ``func`` uses these periods, and the mode
``shift`` runs every clock at 10 ns with the same uncertainties.

Speed grades
------------

The block has two speed grades of clk_core on one layout, with the same
function, outline, signal and supply pins and M7 reservation:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Grade
     - Mode
     - clk_core
     - Timed
   * - 850 MHz
     - ``func``
     - 1.176 ns
     - setup at SS, hold at SS and FF, as in the table above
   * - 1.0 GHz
     - ``func_1g``
     - 1.000 ns
     - setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF

In ``func_1g`` clk_core has the uncertainties of ``func``: 35 ps for setup and
8 ps for hold. Every bound that counts the core period counts 1,000 ps in
that mode: the crossing bounds, the reset pins and the test pins, and the scan
ports of the chains that shift on clk_core. clk_link, clk_px, tx_clk0 to
tx_clk3 and clk_ring, and every port budget, are as in ``func``. Every other
target holds in the same layout at both grades: the lane windows of 700 ps
each side at the pins at SS and FF, the forwarded clock spread within 100 ps,
the clock skew of 80 ps in each domain, insertion delay of at most 350 ps on
clk_core and clk_px, clock slew of at most 60 ps at TT, SLVT at most 35% of
cells, static IR drop within 2.5% on each rail, signals on M2 to M7 with a
third of the M7 tracks left free, M8 and M9 for the supply, and the die area
of 45,500 to 46,000 um2. Power and static IR drop are judged in
``func_1g``, where the block draws most, with the workload run at 1.0 ns;
the workload's power is given for both grades.

The workload's power at TT, with the macros' fixed allowance of 8 mW per line
buffer macro and 3 mW per balance FIFO macro included, must be at most
94.0 mW in ``func_1g`` and at most 87.5 mW in ``func``. These are 10% under
the 104.45 mW and 97.26 mW of release 1.1 (run r30).

The layout is implemented against ``func_1g``: the flow reads its constraints
from synthesis on, and ``func`` then passes with the margin of the longer
period. The bench keeps running clk_core at 1.176 ns. The pixel rate of the
workload at 1.0 ns is not a target of the faster grade, because the lanes
limit the output at either grade.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Crossing
     - Scheme
   * - link to core
     - 16 x 65 asynchronous FIFO (64 data bits and the start flag) with Gray
       pointers
   * - core to px
     - one 16-entry lane FIFO for all four lanes with one Gray pointer pair
   * - ring to core
     - snapshot held in ring registers, qualified by the update toggle through
       sync_2ff
   * - core to ring
     - core ready through sync_2ff, and the picture count in a hold register
       qualified by the acknowledge bit through sync_2ff
   * - ring to core (status)
     - request bit through sync_2ff
   * - every reset
     - reset_sync in each domain

Every crossing has exactly one synchronized control, a Gray pointer or a
single bit, so no two separately synchronized signals reconverge. Only
sync_2ff and reset_sync contain synchronizing flops.

The metastability run (``make meta``) compiles testbench models of sync_2ff
and reset_sync in their place, following *A Pragmatic Approach to
Metastability-Aware Simulation* (section *Single-Cycle Delay and
Bleed-Through*), and repeats all bench runs with clk_core at 1.176 ns and at
1.0 ns. In the sync_2ff model, each bit that changed within a window before a
destination edge is captured one destination cycle late at random,
independently for each bit. The window is 98% of the fastest launching
period, clk_core's, at each grade (1,152 ps at 1.176 ns and 980 ps at
1.0 ns), so at most one bit of a Gray pointer is ever late, as in silicon. At
1.0 ns the clk_ring period is exactly ten clk_core periods, and the testbench
starts clk_ring between clk_core edges so that ring changes fall inside the
window. The reset_sync model captures the release of its request one cycle
late at random, and each instance draws on its own at every assertion. A
release can be late at any phase, because the request changes at most once in
its minimum pulse of 40 ns. The top-level testbench must pass with both
models. Each run must also show at least one late capture in a sync_2ff, and
at least one release must be late over all runs.

Before the bench runs, ``make meta`` checks the reset_sync model on its own
(``make meta_model`` runs this check alone). The check pulses the reset
request 2,000 times at random phases, each pulse at least 40 ns long, with
clk_core at each grade. In every domain the model must enter and leave reset
only at the edges that the interface document gives in section *Resets*, with
and without the late cycle, and over the pulses it must leave reset at both
the plain and the late edge. A third pass shuts the sync_2ff window and
compares the model with the RTL reset_sync, which it must match when its
release is on time and trail by one edge when it is late.

``make meta_fault`` applies one patch to a copy of the repository and runs
``make meta`` there, which must fail. Without arguments it applies the
snapshot fault, in which the snapshot fields have synchronizers of their own
and reconverge with the update toggle. You run the binary-coded lane FIFO
pointer with
``make meta_fault META_FAULT_PATCH=tests/faults/binary_pointer.patch``. A
binary pointer never lets the reader take an unwritten entry, but a mixed
value can equal the reader's own pointer, so the pixel side sees a full FIFO
as empty and the lanes idle. The run with the lane FIFO held full
(``+test=lane_full``) catches that.

Constraints
-----------

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, in
ps and fF, arranged by clock and interface. The mode ``func_1g`` reads
``constraints/func_1g.sdc``, which sets the clk_core period to 1,000 ps,
ahead of ``constraints/func.sdc``. Each crossing gets
``set_max_delay -ignore_clock_latency`` of at most the clk_core period, the
fastest (1,176 ps in ``func``, 1,000 ps in ``func_1g``), and
``set_false_path -hold``. No clock groups are used. The link, ring
and scan port delays are set through ``at_mean_arrival``. The lane ports are
constrained on their own generated clocks without it
(``set_output_delay -clock tx_clk<i> -max 700 -min -700``), because their limit
is timed against the pin. The reset and synchronizer crossing entries apply in
``func``. In ``shift`` the reset bypass and the scan chains reach flop inputs
of the synchronizers, so that mode has its own entry with its reason.


Resets
======

Each domain has an active-low asynchronous reset pin (rst_core_n,
rst_link_n, rst_px_n and rst_ring_n). The data path has one reset request,
asserted while any of rst_core_n, rst_link_n and rst_px_n is low. It feeds a
reset_sync in each of the core, link and pixel domains, so a reset of any one
of these pins resets all three domains, both sides of both asynchronous FIFOs,
the slice decoders and the lane outputs. rst_ring_n has its own reset_sync
and resets only the ring node and its registers.

A reset_sync has two flops with asynchronous assertion and two-flop release,
which are the only asynchronous-reset flops in the design because the ASAP7
scan flops have none. A sync_2ff follows them and re-times the assertion as
well as the release, so the reset reaches link_ready and the synchronous-reset
flops only on clock edges. DELAY plain flops follow, and then the test_mode
bypass, which passes the raw pin request when test_mode is 1. DELAY is 0 in
the pixel domain, 4 in the core, 2 in the link domain and 0 in the ring.
All other flops reset synchronously from their domain's synchronized reset.
The DELAY values order the domains, and the minimum pulse of 40 ns that the
reset pins need follows from them, as derived under `Reset ordering and the
minimum pulse`_. The interface document, section *Resets*, gives the edges at
which each domain enters and leaves reset and what every port shows.

The link domain's reset_sync also gives an early output, the same chain one
flop shorter, and link_ready is cleared while either that output or the
domain's reset is low. link_ready is therefore 0 from one clk_link edge
before the link domain enters reset, so no word transfers at the edge at
which the write pointer returns to zero. It is set again only once both are
released, at the edge at which the domain leaves reset.


Implementation
==============

Scan and clock gating
---------------------

There are eight scan chains, each within one domain. Chains 0 to 4 are on
clk_core, chain 5 on clk_link, chain 6 on clk_px and chain 7 on clk_ring. An
odb script swaps flops for SDFH cells and, after global placement, stitches
each chain by location. Once the clock tree is built, each chain is
stitched again along the tree, depth first: clusters on one tree net follow
each other from the earliest arrival to the latest, subtrees are taken
latest first, and flops within a cluster go by nearest neighbour, so that
almost every shift path stays within one cluster or one tree net and needs
no hold delay. Flops that drive output ports stay off chain ends. A
synchronizer's first stage is followed in its chain by its own second
stage, and no chain ends on a first stage. The reset
synchronizer flops are not scanned. Clock gates are ICG cells behind the
clock_gate wrapper with their test enable on scan_en, so every gated register
shifts. Register banks of more than a few bits that have a load enable sit
behind a clock gate, with the enable taken from a flop where possible.

Floorplan
---------

The block was planned as a rectangle of about 242 x 151 um, 1.6:1 east to
west, at 53% starting utilization, and the outline was sized from the
measured area at RTL freeze: a die of 270.864 x 169.56 um around a core of
266.544 x 165.24 um (612 rows of 4,936 sites), with a margin of 2.16 um. That
outline is now fixed in the floorplan script, which reports the starting
utilization of each netlist rather than sizing the die from it. One column
of sites holds 4.7 um2 of cells at 53%, so a few added cells would otherwise
move the east edge and its pins, and the block would no longer fit the place
of release 1.0.

::

    north edge: ring pins                                            y = 151
   +--------+---------+--------+---------+-----+---------+--------+---------+--------+
   | ring   | slice 0 | line   | slice 0 |     | slice 1 | line   | slice 1 | lane   |
   | node   | A   MY  | buffer | B   R0  |     | A   MY  | buffer | B   R0  | FIFO   |
   |        | 33 x 84 | unit 0 | 33 x 84 |     | 33 x 84 | unit 1 | 33 x 84 | read   |
   | link   |         |        |         |     |         |        |         | side,  |
   | port,  +---------+--------+---------+-----+---------+--------+---------+ output |
   | link   | slice 0 decoders, rate control,  | slice 1 decoders, rate      | regs,  |
   | FIFO,  | reconstruction                   | control, reconstruction     | tx_clk |
   | router | [FIFO 0] [FIFO 1]                | [FIFO 0] [FIFO 1]           |        |
   +--------+----------------------------------+-----------------------------+--------+
    south edge: scan pins                                            y = 0
    west edge: link pins, clk_core                  east edge: lane pins, clk_px

Two line buffer macros cannot stack within 151 um, so the four stand in one
row along the north edge, flush with it, in two pairs. Each pair belongs to
one slice, slice 0 to the west and slice 1 to the east. The fakeram pins are
on the macro's west edge, so A is placed mirrored (MY) and B unmirrored (R0),
and both pin edges face a channel of about 25 um between them. The channel
holds the slice's line_buffer unit, so the 256-bit buses stay inside it and
only 64-bit streams leave it. Each slice's decoders and reconstruction lie in
the south band under its pair, with its two balance FIFO macros flush with the
south edge. The link port and FIFO lie in a west strip, the lane FIFO read
side and output registers in an east strip beside the lane pins, and the ring
node in the north-west corner. The four lanes' pins stand in adjacent groups
near the middle of the east edge, each lane's tx_clk among its own data pins.

Power grid and routing
----------------------

Signals use M2 to M7. A third of the M7 tracks is reserved for chip buses
that cross the block, as M7 routing obstructions in evenly spaced vertical
stripes of 16 tracks in every 48. VDD and VSS use M1 and M2 follow-pin rails,
M5 vertical and M6 horizontal straps, M7 straps in unreserved tracks only, and
an M8 and M9 mesh, with the block's supply pins on M9. Macro grids join the
macros' M4 supply pins to M5. The static IR drop must stay within 2.5% per
rail, with 8 mW per line buffer macro and 3 mW per balance FIFO macro added to
the workload's power.

Clock trees
-----------

clk_core enters at the middle of the west edge, where a placed root buffer
drives one tree per clock, with clock wires estimated on M5. Every clock
gate is cloned into leaf clusters of at most 24 flops within 25 um, the free
flops get cluster buffers of their own, and each macro gets a buffer at its
clock pins. These cluster drivers are the only sinks of the tree, so every
flop and macro sits one stage below it, gated or not, and skew is reported
for each gated branch. The cluster drivers are sized toward the clock's
median arrival. The targets at the slow corner are 350 ps of insertion delay
on clk_core and clk_px and 80 ps of skew in every domain.

A clock gate of a macro clock pin is the cluster driver of that pin alone.
It is placed beside the pin, no buffer stage is added under it, and the write
and read clocks of a balance FIFO macro stay on nets of their own. The pin
takes 25 fF, as much as 40 flops, so these gates are sized from ICGx4 up to
ICGx8DC, whose clock pin takes 6.4 fF against 2.4 fF for ICGx1 to ICGx5. The
gates are sized toward the median arrival like every cluster driver, so the
macros keep the clock arrival of release 1.1 and hold at their inputs is
planned as before. The line buffer macros are not gated. Their clock pins
are the latest sinks of clk_core, and a gate in place of their buffer would
take insertion delay past 350 ps and skew past 80 ps.

clk_px has a local tree in the east strip. Each lane's valid flop and its
tx_clk inverter hang on the net that drives the lane's output clock gate, so
data and forwarded clock share the whole tree except the last stage. The
four lane leaves are held within 50 ps of each other at both corners with
derates, which leaves margin under the 100 ps limit on the forwarded clocks.
Every clock gate copy of a lane's output registers hangs on that leaf too.

Lane data are launched on the rising clk_px edge and tx_clk rises on the
falling edge through the same leaf, so without added delay the window sits
late at the pins, with about 20 ps of setup and over 250 ps of hold at SS.
Each forwarded clock therefore passes six BUFx2 (LVT) and a BUFx2 port
buffer after its inverter, about 110 ps at SS and 62 ps at FF, which centres
the window at both corners. Each tx_data and tx_valid flop is an SDFHx2
beside its own pin with an INVx3 pin driver. The chain and the lane cells
are placed at the same offsets from each lane's pins on all four lanes and
are kept out of timing repair and the SLVT rule, so that the lanes match.
clk_link and clk_ring have small local trees.

Flops are LVT and clock cells are SLVT, because LVT clock cells left 376 ps
of insertion delay at the slow corner. Logic and flops go to SLVT by one
rule: after placement, after the clock tree and after global routing, every
cell whose output has less than 235 ps of setup slack at the slow corner,
a fifth of the clk_core period, takes its SLVT twin. The rule covers the
prediction loop, the bit-pointer advance and every clk_core path within a
tenth of the period once the 80 to 165 ps by which placement estimates read
these paths better than global routing is allowed for. Twins share the
footprint and pins, so the swap moves no cell. Timing repair may swap more.
SLVT must stay within 35% of all cells, and the rule swapped 2.2% of the
placed cells.

The trunk nets of every tree, which feed tree buffers and clock gates, are
routed on a non-default rule of the first wide width of each layer's width
table (0.12 um on M5, 0.16 um on M6 and M7) with 0.072 um spacing, so
that insertion delay grows little from placement estimates to the routed
layout. M4, which carries the trunks' short drops to their pins, keeps the
default width, since every routing layer allows only rectangles and wide M4
wires left violations at the vias down to the pins. Leaf nets keep the
default rule. The tree's own targets before
routing are 300 ps of insertion delay and 55 ps of skew on clk_core, which
leave margin under the limits. Routing brings the early sinks near the root
forward by more than the late ones, so that release 1.1's tree went from
66.8 ps of skew before routing to 80.7 ps once routed. After sizing, each
clk_core cluster driver with a sink more than 55 ps before the latest sink
therefore takes its twin one threshold higher, twice over (SLVT to LVT, then
LVT to RVT). These drivers are already the smallest of their ladders, and
the twin keeps the footprint and pins.

Clock pins must see at most 60 ps of slew at the typical corner. The tree's
balancing sizes the cluster drivers for delay at the slow corner, where
only the Liberty limit applies, so the ECO on the routed layout times the
typical corner alone and sizes up each cluster driver whose pins exceed
54 ps, a tenth under the limit, within its own cell family.

Functional ECO
--------------

Release 1.3 changes the ring node's function on release 1.2's signed-off
layout, so that every cell and wire that was signed off, and that chip
integration has timed around, stays as it was. Every flow stage is redone
when the content of its inputs changes, and synthesis reads rtl/, so the
base is built in a tree of its own from release 1.2's release commit, with
that commit's RTL, constraints and flow (``make base``). Run r31 showed such
a build repeating its layout byte for byte.

The change comes from the RTL. The new RTL is synthesized with the flow's
settings, and the fan-in cones of the pins whose logic the RTL change
rewrites are copied from it into the base's routed database: the snapshot
valid bit, the update toggle, ring_out bit 1 and the snapshot registers'
clock gate enable, with the new REFUSED register and its cone. Synthesis maps
the whole design afresh, so unchanged cones differ in their gates too, and
these pins are therefore named in the make file rather than found by
comparison. A copy stops at a net whose cone is the same in both netlists
and that the database still has, and at register outputs and ports. The
tree stage had cloned the snapshot clock gate, and both copies move to the
new enable. Logic left without loads is removed. The new register is a scan
flop on the ring clock, placed in chain 7 just ahead of the nearest changed
register, whose scan input it takes.

The new cells go onto runs of fill and decap cells, near the pins that they
connect to and away from M1 and M2 wires, and no other cell moves. The
changed nets are routed in a session read from the DEF, in which every
other routed net is a special net with its shapes as special wires, so the
router cannot move them. Their new wires are then laid in the patched
database. A net that only lost a removed cell's pin keeps its wire, less the
M1 access at that pin. The changed endpoints are timed with the flow's
margins, and no repair was needed (run r34).

Sizes and margins
=================

Block interval and throughput
-----------------------------

At width 2 each slice decoder finishes an 8 x 2 block every 9 cycles of
850 MHz, which is 1,511 Mpixel/s per slice and 3,022 Mpixel/s for both. The
four lanes carry 4 x 550 = 2,200 Mpixel/s, and the panel needs 2,090 Mpixel/s
with blanking. The lanes are therefore the narrowest point, with 5% margin
over the panel, and the decoders have 37% over the lanes. At width 4 the
decoders reach 3,400 Mpixel/s, 55% over the lanes, and the lanes still limit
the output to 2,200 Mpixel/s.

Each slice has single line buffers. Block row r+1 can write B only behind
the raster reader of row r, so a slice's decoders can run at most one block
row ahead of its raster reader, and a stall that uses up this lead reaches
the lanes. The workload run decodes at 8 bits a pixel with
40% of the bits in Y, measures the pixel rate at the lanes over at least two
full-width block rows after the first, and prints ``FIGURE gpixels_per_s``,
which must reach 2.09.

Link rate and supported bit rates
---------------------------------

The link carries 64 bits per clk_link cycle, 64 x 300 MHz = 19.2 Gbit/s. At
the panel's 2.09 Gpixel/s that is 9.19 bits a pixel, so a picture may carry
at most 9 bits a pixel, padding included, to be shown at the panel rate.
BITS_PER_BLOCK accepts 32 to 384 (2 to 24 bits a pixel). Up to 144 (9 bits a
pixel) the link keeps up with the panel. Above that the decoder still decodes
correctly, but the link limits the output rate.

============== ================ ===============================
Bits a pixel   BITS_PER_BLOCK   Link limit (Gpixel/s)
============== ================ ===============================
2              32               9.60
8              128              2.40
9              144              2.13
24             384              0.80
============== ================ ===============================

The padding that a picture adds is small. At its end each slice has asked for
at most 57 words per substream beyond its data, 228 words,
and each slice is padded to a whole packet. For a full picture at 8 bits a
pixel this is less than 0.1% of the link time. For pictures of one or two
block rows, as in short tests, it is a large share.

Line buffer size
----------------

A slice line of 1,920 pixels at 32 bits a pixel is 240 words of 256 bits, so
it fills 240 of the 256 words of a fakeram7_256x256. The pixels are stored in
YCoCg-R, whose components take 10, 11 and 11 bits, because the prediction
reads them back and the RGB conversion happens only at the lanes.

In each block interval, A takes one write and up to two raster reads, and B
takes one window read, one write and up to two raster reads. That is at most 4
of 9 cycles at width 2 and 4 of 8 at width 4, and one more at the first block
of a row, where the window reads two words. Each slice's raster reader must
supply 2 lanes x 550 Mpixel/s / 8 pixels = 137.5 M words/s, which is 1.46
reads in each 9-cycle interval and 1.29 in each 8-cycle interval, within the
two allowed.

Balance FIFO depth and read ports
---------------------------------

A substream asks for words only while held[s] is below its threshold, and each
request adds 64 bits. After a pass, held[s] is therefore at most TH[s] + 63
bits, which is 3,647 bits or 57 words. held[s] counts every bit that has been asked for and not yet
consumed, whether its word is still on the link, in the balance FIFO or in the
decoder's funnel. A component's balance FIFO therefore never holds more than
57 of its 64 words. The FIFOs cannot
overflow, and the write address of a substream never equals the address of an
unread word.

A group is at most 60 bits, so a substream needs at most one new word per
parse step of two cycles. With round-robin arbitration each of the two
substreams that share a read port gets a read at least every second cycle
when both ask, which covers the worst case at both widths. At width 4 the
port is then fully used in a burst of the longest groups in both substreams.

Request queue depth
-------------------

The demultiplexer expands each pass into word requests, one a cycle and
lowest substream first, and records the substream of each request in its
request queue, a FIFO of 2-bit entries. Each arriving word goes to the
substream at the head of the queue. A block completes only once the pass
before it is expanded, and the expansion waits only for room in the queue, so
the queue must have room whenever a pass is being expanded. Otherwise a slice
that holds the bits of its next block stops, and at a block-row end, with the
other slice's packet at the head of the link FIFO, the decoder stops for good.

After a pass, held[s] is at most TH[s] + 63 = 3,647 bits, and it only falls
until the next pass. A word that has not arrived has none of its 64 bits
consumed, and at most one word of a substream is partly consumed, so at most
56 words of a substream are asked for and not yet arrived, 224 in a slice.
The first pass asks for exactly 224. The queue and the pass being expanded
together never hold more than these 224 requests, so a queue of 224 entries,
which reports room from its count alone, always has room while a pass is
being expanded. The bound holds for any content of the words and any link
timing. The F bound and the slice lockstep do not enter, since the link may
stall for any time while a slice parses every block that it holds.

A pass after the first asks for at most 13 words (1 + 4 + 4 + 4), so a
completing block waits at most 13 cycles for the expansion. The first pass
takes 224 cycles, but its words come in substream order and no block
completes before the first word of substream 3 has arrived, so the first
block waits at most 55 cycles.

No other buffer between the router and the header hand-off can stop a slice
that holds the bits of its next block. The header decoder stops only when two
bit counts wait in the demultiplexer's queue and a third in its own register,
three blocks ahead of the block that completes next, so the component decoders
already hold the modes that they need. The rate control header queue, the mode
and group queues, the QP queue and the reconstruction's two header registers
hold only blocks that are already parsed in at least one substream. They fill
only while reconstruction, or a substream that waits for its words, holds back
an earlier block. A slice that holds the bits of its next block is therefore
slowed by them to the pace of its prediction loop and line buffers, but never
stopped. The funnel credits only limit how far a decoder reads ahead of the
balance FIFO.

Slice lockstep
--------------

The lane writer takes a raster word from both slices together, so the slices'
outputs move in step. A slice whose reconstruction reaches the first block of
block row r+1 must wait until the other slice has finished row r, because its
raster reader cannot pass row r before the other slice's reader does. While
the slice ahead waits, its substreams stop asking for words once each holds
its threshold, and the head of the link FIFO soon lies in one of its packets.
The router then waits, and the slice behind must finish row r with the words
that lie ahead of that packet on the link.

Let T(n) be a slice's bits through block n, so that T(n) = (n + 1) x
BITS_PER_BLOCK + F(n), and let n be the last block of row r. Call the slice
ahead A and the slice behind B. After the pass that follows block n, slice A
has asked for at least T\ :sub:`A`\ (n) + 14,336 bits, the sum of the four
thresholds. Because the packets alternate, slice B can receive every word of
its own stream up to at most 15 words (960 bits) short of that position, and
one packet further when B is slice 0. To finish block n, slice B needs in each
substream s the word that follows the one holding the last bit of block n,
because the funnel window is two words. It asked for that word in the pass after some block m\ :sub:`s`, and each substream is at most
63 bits over its threshold after a pass. Let D\ :sub:`s` = T\ :sub:`B`\ (n)
- T\ :sub:`B`\ (m\ :sub:`s`) be the bits that slice B spends while substream
s works through its threshold. Slice B can stall only if, for some s,

::

   F_B(n) - F_A(n)  >  D_s - 1,212 bits

Substream s alone consumes at least TH[s] - 63 - 240 bits between the pass
that asked for that word and the end of block n, so D\ :sub:`s` is at least
3,281 bits whatever the content, and a stall needs the two slices' F to
differ by more than about 2,070 bits. The F bound of -1,024 to 1,023 limits the
difference to 2,047 bits, so a conforming stream cannot stall. This is why
the header has the same threshold as the components: with a small header
threshold, a slice with a BP header in every block could stall at an F
difference of about 2,400 bits, and a bound wide enough for QP 0 to 15 could
not exclude it.

The last block row needs no such argument, because a slice that is parse
done has its remaining words discarded.

Cells, area and outline
-----------------------

Synthesis gives 62,145 cells at width 2 (run r38), about 3,400 of them in
the two demultiplexers' request queues. The macros need about 50
ps of hold time on every input at every corner, which can add up to 5,000
buffers on the 1,384 macro inputs that logic drives (the balance FIFO write
masks are constant), so the figure that counts is the placed one.

The outline was planned for 50,000 cells. At about 0.14 um2 a cell on average, they take about 7,000 um2. The
four fakeram7_256x256 macros (33.25 x 84 um) take 11,172 um2 and the four
fakeregfile_128x64 macros (8.36 x 33.6 um) take 1,124 um2, 12,296 um2 in all.
At 53% utilization the core area is about 36,400 um2, which at 1.6:1 is about
242 x 151 um. The four line buffers in a row with two 25 um channels take about
183 um of the 242 um width and 84 um of the height, which leaves the west and
east strips and a south band of about 67 um. Up to 5,000 hold buffers would
add about 700 um2 and raise the utilization to about 55%. These figures are
estimates and are replaced by the measured area at RTL freeze. The outline
stays release 1.0's. Synthesis leaves buffering and sizing to placement, and
the netlist of run r38 fills the outline to 53.48% at the floorplan, with
11,258 um2 of cells including the scan flops. The starting utilization counts
this netlist before placement buffers it. Placement of run r38 adds about
600 um2 of buffers and ends at 55%.

Core timing budget
------------------

The core budget is set at the slow corner (SS, 0.63 V, 100 C) with scan flops,
5% OCV and the skew target:

================================================ ==========
Item                                             ps
================================================ ==========
Clock period                                     1,176
Setup uncertainty                                35
Scan flop clock-to-Q and setup                   about 115
Clock skew                                       80
5% derate on data and clock paths                about 70
Logic and wire, register to register             about 870
Logic and wire into a clock gate enable          about 770
================================================ ==========

The clock gate has its own setup time and is clocked earlier than the flops
that it feeds, which costs about another 100 ps. The two loops, the parse step
and the prediction loop, are sized to these figures. A line buffer read takes
218 ps from the clock, plus a 10% derate because the fakeram Liberty has a
typical view only, so macro inputs and outputs are registered and heavy logic
starts after the output register. Figures that rest on the fakeram and
fakeregfile models are estimates.

Lane window
-----------

Let D be the delay from the clk_px tree to a lane's data pin through its
output flop, and C the delay to its tx_clk pin through the same leaf buffer and
its clock_forward inverter. Data launched on a rising clk_px edge at time 0
reaches the pin at D. The tx_clk rise that samples it comes from the next
falling clk_px edge, 909 ps later, and reaches the pin at 909 + C. The receiver
needs the data 700 ps before that edge, with 55 ps of setup uncertainty, so
D + 55 <= 909 + C - 700, or D - C <= 154 ps. The next data, launched 1,818 ps
after the first, must arrive at least 700 ps after the edge with 8 ps of hold
uncertainty, so 1,818 + D >= 909 + C + 708, or D - C >= -201 ps. At both
corners each lane's data must therefore reach its pin between 201 ps before
and 154 ps after its own tx_clk, measured from the 909 ps offset. The offset
assumes a 50% duty cycle on clk_px, so a duty-cycle error of the TX PHY clock
comes out of these margins. The lane margin script reports both margins per
lane at both corners.

The four tx_clk pins must be within 100 ps of each other. The lane leaves are
held within 50 ps, which leaves 50 ps for the inverters and the pin wires, and
the spread script checks the pins at SS and FF.

Reset ordering and the minimum pulse
------------------------------------

The interface document, section *Resets*, gives the edge of its own clock at
which each domain enters and leaves reset. In time, an edge k falls between
(k - 1) and k periods after the request changes. The figures in parentheses
apply when a synchronizer stage resolves one cycle late.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 20 20 32

   * - Domain
     - Period
     - DELAY
     - Enters reset (ns after the request asserts)
     - Leaves reset (ns after the request ends)
     - Role
   * - px
     - 1.818 ns
     - 0
     - 3.6 to 5.5 (7.3)
     - 7.3 to 9.1 (10.9)
     - reads the lane FIFO
   * - core
     - 1.176 ns
     - 4
     - 7.1 to 8.2 (9.4)
     - 9.4 to 10.6 (11.8)
     - writes the lane FIFO, reads the link FIFO
   * - link
     - 3.333 ns
     - 2
     - 13.3 to 16.7 (20.0)
     - 20.0 to 23.3 (26.7)
     - writes the link FIFO
   * - ring
     - 10 ns
     - 0
     - 20 to 30 (40)
     - 40 to 50 (60)
     - none

When a writer enters reset, its pointer jumps to zero, which changes several
Gray bits at once. The reader's sync_2ff shows that jump one reader period
later at the earliest, so the reader must be in reset by then. The core
writes the lane FIFO and enters reset after 7.06 ns at the earliest, so the
pixel side could see the jump from 8.88 ns, and the pixel domain is in reset by
7.27 ns at the latest, 1.6 ns earlier. The link domain writes the link FIFO
and enters reset after 13.3 ns at the earliest, so the core could see the jump
from 14.5 ns, and the core is in reset by 9.41 ns, 5.1 ns earlier. Without the
DELAY flops the core would enter reset after 2.35 ns and the link after 6.67
ns, and both readers could see a jump while running. The margins also cover
the skew of the raw request between the three reset_sync instances. The
opposite direction needs no order. A writer that sees its reader's pointer
jump may take the FIFO for full, or write a few more words, which are
discarded with the picture.

The last pointer to reach zero is the link FIFO's write pointer, by 20.0 ns,
and its copy in the core settles two core periods later, by 22.4 ns. The
earliest release is the pixel domain's, 7.27 ns after the request ends. A pulse
of at least 40 ns therefore releases every domain at least 47 ns after the
request began, more than 24 ns after the last pointer copy settled. Every
reader is thus in reset before its writer's pointer moves and is released only
after that pointer and its copy are at zero. With all pointers at zero the
order of release is free: a reader released first sees an empty FIFO, and a
writer released first fills an empty FIFO that its reader drains once it
starts. The same pulse keeps the core's core ready flag low for at least 40
ns, four clk_ring periods, so the ring always sees it fall and rise again and
starts the forced configuration copy.


Verification
============

The specification and a bit-exact reference model come before the RTL. The
model implements the rules of this document, with the QP of block n taken from
the fullness after block n-2 at every width, and it asserts that every
substream fits its block in interval / 2 parse steps. The self-checking
top-level testbench is written from this specification and the interface
document by an author other than the RTL's. It draws random syntax elements
and encodes them with its own generator into streams that meet the F bound,
so no image encoder is needed. Its runs must take at
most 40 s together. They cover the sustained workload, each reset alone in
mid-traffic with an access in the first cycle after the reset ends,
configuration updates, link stalls, mixed modes and the MPP fallback, and the
bench checks every lane's pixel order against the model. The metastability
run uses the sync_2ff and reset_sync models described above.

The project's own scripts cover the scan shift simulation through all eight
chains, a four-state reset simulation in Icarus in which no control output is
unknown after reset, skew and insertion delay, lane margin, forwarded clock
spread, SLVT share, and a floorplan check of utilization, keep-outs, pin
sides, macro orientation, chains, routing layers and the M7 reservation.
Sign-off uses the level ``vdcm_decoder`` in the modes ``func`` and ``shift``
at the kit's SS, TT and FF corners.
