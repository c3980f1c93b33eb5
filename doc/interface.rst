======================
vdcm_decoder interface
======================

vdcm_decoder has one interface on each edge of the block. The compressed
link comes in on the west edge, the four pixel lanes go out on the east edge
beside the TX PHY, the configuration ring passes along the north edge, and the
scan ports are on the south edge. Each interface has its own clock and its own
reset, and every port except the clocks and resets is synchronous to the clock
named in the table. The formats and rules of the compressed stream are given
in the *vdcm_decoder specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 7 16 40

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Timing
   * - West
     - clk_core
     - in
     - 1
     -
     - core clock, 850 MHz
   * - West
     - clk_link
     - in
     - 1
     -
     - link clock, 300 MHz
   * - West
     - rst_core_n, rst_link_n
     - in
     - 1
     - asynchronous
     - active low
   * - West
     - link_data
     - in
     - 64
     - clk_link
     - input delay 0 to 1.6 ns
   * - West
     - link_valid, link_start
     - in
     - 1
     - clk_link
     - input delay 0 to 1.6 ns
   * - West
     - link_ready
     - out
     - 1
     - clk_link
     - output delay 0 to 1.6 ns
   * - East
     - clk_px
     - in
     - 1
     -
     - pixel clock from the TX PHY, 550 MHz
   * - East
     - rst_px_n
     - in
     - 1
     - asynchronous
     - active low
   * - East
     - tx_data
     - out
     - 120
     - tx_clk[i]
     - lane i on bits 30i+29:30i, valid from 700 ps before to 700 ps after
       each rising edge of tx_clk[i] at the pins
   * - East
     - tx_valid
     - out
     - 4
     - tx_clk[i]
     - as tx_data, lane i on bit i
   * - East
     - tx_clk
     - out
     - 4
     - clk_px inverted
     - the four within 100 ps of each other at the pins
   * - North
     - clk_ring
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - North
     - rst_ring_n
     - in
     - 1
     - asynchronous
     - active low
   * - North
     - ring_in
     - in
     - 16
     - clk_ring
     - input delay 0 to 4 ns
   * - North
     - ring_in_valid
     - in
     - 1
     - clk_ring
     - input delay 0 to 4 ns
   * - North
     - ring_out
     - out
     - 16
     - clk_ring
     - output delay 0 to 4 ns
   * - North
     - ring_out_valid
     - out
     - 1
     - clk_ring
     - output delay 0 to 4 ns
   * - South
     - scan_en, test_mode
     - in
     - 1
     - static
     - 0 in mode ``func``, 1 in mode ``shift``
   * - South
     - scan_in
     - in
     - 8
     - chain's clock
     - 40% of the period
   * - South
     - scan_out
     - out
     - 8
     - chain's clock
     - 40% of the period, tied to 0 in the RTL

Every input is driven by BUFx4_ASAP7_75t_L and every output drives 5 fF. The
four clocks are asynchronous to each other.

The top module has one parameter, ``RECON_WIDTH`` (pixels reconstructed per
core cycle, 2 or 4, default 2). It changes only the decoding rate, never what
the ports show.


Link port
=========

Handshake
---------

A word transfers on a rising edge of clk_link at which link_valid and
link_ready are both 1. link_start travels with the word and is 1 on the first
word of a picture only. The source may raise and drop link_valid, and change
link_data and link_start, in any cycle, and only the values at a transfer
count.

link_ready comes from a register and does not depend on link_valid. It is 1
only while the link FIFO has room for a word at the next edge. It falls only
after a transfer that fills the FIFO's last slot, or after a data-path reset
is requested, and it is 0 while the link domain is in reset. The link FIFO
holds 16 words and the router one more at its head, so the link takes up to
17 words while the core takes none. The link side sees the core's read
pointer through a synchronizer, so link_ready can stay 0 for up to three
clk_link cycles after the core has freed a slot.

Stream and router
-----------------

The words of a picture form the link stream given in the specification,
section *Link stream*. Word i of a picture, counting the start word as 0,
belongs to slice (i >> 4) & 1. On the core side the router looks at the word
at the head of the link FIFO once per clk_core cycle. The core is *inside a
picture* from the picture's start until both slices are parse done, and
*outside a picture* otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Head word and state
     - Outcome
   * - inside a picture, its slice has an outstanding request
     - given to the slice
   * - inside a picture, its slice is parse done, not a start word
     - discarded
   * - inside a picture, its slice is parse done, start word
     - waits at the head until the picture ends, because it belongs to the
       next picture
   * - inside a picture, its slice has no outstanding request and is not
       parse done
     - waits at the head
   * - outside a picture, not a start word
     - discarded
   * - outside a picture, start word
     - waits until the picture can start, then starts it and becomes slice
       0's first word

A stream must be complete. A start word inside a picture is taken as an
ordinary data word, and the decoder does not detect a stream that is too
short or too long. While the head word waits, the FIFO fills and link_ready
falls. After a data-path reset the core is outside a picture, so it discards
words until the next start word.

Picture start
-------------

A picture starts in the first clk_core cycle in which all of these hold:

- the head word of the link FIFO is a start word and the core is outside a
  picture,
- every pixel of the previous picture has been written into the lane FIFO,
- the core is not waiting for its configuration copy after a data-path reset.

At the start the pending configuration becomes active, and both slices start
their picture.


Lane outputs
============

Each lane carries one pixel in every clk_px cycle in which its tx_valid bit is
1. Lane i uses tx_data[30i+29:30i], with R in its bits 29:20, G in 19:10 and
B in 9:0, each 0 to 1,023.

Lanes 0 and 1 carry slice 0, and lanes 2 and 3 carry slice 1. For output line
Y (0 to 2 x PICTURE_ROWS - 1) and index j (0 to 959), the four lanes show in
one cycle:

==== ===================
Lane Pixel (x, line)
==== ===================
0    (2j, Y)
1    (2j + 1, Y)
2    (1,920 + 2j, Y)
3    (1,921 + 2j, Y)
==== ===================

The valid cycles step through j = 0 to 959 for each line and through the lines
in order, from line 0 of a picture to its last line and then to line 0 of the
next picture. The lanes carry no line or picture marker, so a receiver counts
pixels from the first valid cycle after a reset. tx_valid can be 0 in any
cycle, between any two pixels as well as between pictures, whenever the lane
FIFO is empty. tx_valid is the same on all four lanes in every cycle, and the
four lanes always show the same j of the same line. When tx_valid is 0,
tx_data holds its last value. tx_data has no reset, so it keeps that value
through every reset, and after power-up it is undefined until the first
pixel.

tx_data and tx_valid are launched on the rising edge of clk_px. tx_clk[i] is
clk_px inverted, so its rising edge falls 909 ps after the launch, in the
middle of the data. At the pins the data and valid of lane i are stable from
700 ps before to 700 ps after each rising edge of tx_clk[i], at both corners,
and the four tx_clk pins are within 100 ps of each other. tx_clk runs whenever
clk_px runs, during resets and in mode ``shift`` as well.


Configuration ring
==================

Flits and frames
----------------

The ring moves one 16-bit flit per clk_ring cycle. ring_in and ring_in_valid
are sampled on each rising edge of clk_ring, and ring_out and ring_out_valid
are registers that show them one cycle later. Every cycle is forwarded this
way, valid or not, except that a read addressed to this node has its data
replaced. The ring has no handshake, so every valid flit is taken.

Valid flits form frames of two. The first valid flit after a ring reset is
flit 0, the next valid flit is flit 1, and so on alternately. Cycles without
ring_in_valid may fall anywhere, between the two flits of a frame as well. A
frame phase that the ring master loses is restored only by rst_ring_n.

======= ========== ==========================================
Flit    Bits       Content
======= ========== ==========================================
0       15         1 for a read, 0 for a write
0       14:8       node id
0       7:0        register address
1       15:0       write data, ignored by a read
======= ========== ==========================================

This block's node id is 0x01. Frames for other node ids pass unchanged. A
write frame for this node writes the register when flit 1 arrives and passes
unchanged. A read frame for this node passes with the data of flit 1 replaced
by the register's value in the cycle in which flit 1 arrives, before any change
at that edge. Unknown addresses read 0. Writes to unknown addresses and to
read-only registers are ignored.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 12 46

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00
     - PICTURE_ROWS
     - 10:0
     - 1,080
     - read/write
     - block rows per picture, shadow copy, 1 to 1,080 supported
   * - 0x01
     - BITS_PER_BLOCK
     - 8:0
     - 128
     - read/write
     - target bits per block, shadow copy, 32 to 384 supported
   * - 0x02
     - UPDATE
     - none
     - none
     - write
     - with both shadows in range, copies them into the snapshot, sets the
       snapshot valid bit and signals the core, reads 0
   * - 0x10
     - PICTURES
     - 15:0
     - 0
     - read
     - pictures completed since the last data-path reset
   * - 0x11
     - FLAGS
     - 1:0
     - 0
     - read
     - bit 0 is the snapshot valid bit, bit 1 is REFUSED

Unused bits read 0. PICTURE_ROWS and BITS_PER_BLOCK read back their shadows,
which can differ from the values that the core is using.

An UPDATE is accepted only while PICTURE_ROWS holds 1 to 1,080 and
BITS_PER_BLOCK holds 32 to 384. An accepted UPDATE loads the snapshot as the
register table says and clears REFUSED. An UPDATE with either shadow outside
its range is refused. It loads nothing, so the snapshot, the snapshot valid
bit and the core's pending and active configuration stay as they were, the
update toggle does not change and the core is not signalled. It sets
REFUSED. REFUSED therefore shows the outcome of the last UPDATE since the
ring reset. Only rst_ring_n clears it otherwise, a data-path reset leaves it
as it is, and reading FLAGS does not change it. Its new value is seen by a
read whose flit 1 arrives after flit 1 of the UPDATE.

You can write a shadow again and send another UPDATE after a refusal. The
shadows accept any value of their bits and read back what was written to
them. The range check judges those bits, so 0x0801 written to PICTURE_ROWS
reads back 1 and is accepted.

PICTURES counts the pictures whose last pixel has been written into the lane
FIFO, and it wraps from 65,535 to 0. The ring's copy follows the core's count
within 10 clk_ring cycles. During a reset of either domain, and for 10
clk_ring cycles after its release, a read of PICTURES can return any value.

Configuration updates
---------------------

A configuration reaches the decoder in three steps. Ring writes change the
shadows, UPDATE copies them into the snapshot, and the core copies the
snapshot into its pending configuration, which becomes active at the next
picture start.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - write to PICTURE_ROWS or BITS_PER_BLOCK
     - only the shadow changes
   * - UPDATE during a picture
     - the picture in progress is unchanged, and the new values apply from
       the next picture start
   * - two or more UPDATEs before a picture start
     - the last one's values apply
   * - UPDATE close to a picture start
     - the values apply to a picture if flit 1 of the UPDATE is sampled at
       least 20 ns (two clk_ring periods) before that picture's start word
       transfers on the link, and never to a picture whose first pixel has
       appeared on the lanes. In between, either outcome is correct.
   * - the core's copy reaches pending in the clk_core cycle of a picture
       start
     - the picture starts with the old pending values, and the copy applies
       from the following start
   * - UPDATE in the same ring cycle as the forced change after a core reset
     - one toggle change, and the core copies the new snapshot
   * - refused UPDATE in the same ring cycle as the forced change after a
       core reset
     - the forced change alone changes the toggle, and the core copies the
       snapshot from before the refused UPDATE, or discards its copy if the
       snapshot valid bit is 0. REFUSED is set.
   * - UPDATE while the data path is in reset
     - the snapshot is loaded, and the core copies it after its release
   * - refused UPDATE while the data path is in reset
     - nothing is loaded, REFUSED is set and stays set through the release,
       and after the release the core copies the snapshot from before the
       refused UPDATE
   * - refused UPDATE close to a picture start, or during a picture
     - no picture changes its configuration because of it, and the picture
       uses the values that it would have used without the refused UPDATE
   * - refused UPDATE after an accepted UPDATE whose values have not yet
       reached the core's active configuration
     - the accepted values still apply at the next picture start, and REFUSED
       is set
   * - accepted UPDATE after a refused one
     - the new values load as for any accepted UPDATE, and REFUSED is cleared
   * - toggle change while the snapshot valid bit is 0
     - the core discards its copy and keeps its pending values, which after
       a data-path reset are the register reset values
   * - read of PICTURES in the ring cycle in which its copy is refreshed
     - the old value


Concurrent requests
===================

These are the places where two requests can meet on one address or resource,
and the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Requests
     - Outcome
   * - link FIFO
     - write when full
     - link_ready is 0, so no transfer takes place
   * - link FIFO
     - router read when empty
     - the router waits
   * - link FIFO head word
     - both slices
     - the word index decides the slice, so there is no contest
   * - balance FIFO read port
     - both substreams of one macro in one cycle
     - round robin: the substream that was not served by the previous
       contested read wins, and the first contest after a data-path reset
       goes to the lower substream number
   * - balance FIFO word
     - write and read of one address
     - cannot occur, because a substream never holds more than 57 of its 64
       words and reads only words already written
   * - line buffer macro
     - write, window read and raster read in one cycle
     - the write goes first, then the window read, then the raster read, and
       a request that loses waits for the next free cycle
   * - line buffer word
     - write of word k, raster read of word k, window read of word k
     - ordered by the pointer rules below, never in one cycle
   * - lane FIFO
     - write when full
     - the lane writer waits, and so do both raster readers
   * - lane FIFO
     - read when empty
     - tx_valid is 0 and tx_data holds
   * - pending configuration
     - copy and picture start in one cycle
     - as under `Configuration updates`_

Both asynchronous FIFOs compute full and empty from the other side's pointer
after synchronization, so each side sees the other's progress two or three of
its own cycles late. A side can therefore see the FIFO full, or empty, for a
little longer than it is, but never for less, so no slot is written while it
holds an unread word and none is read before it has been written.

Line buffer order
-----------------

Each slice's line buffer logic keeps a write pointer (pw, kw) and a raster
pointer (pr, mr). kw is the next block to be written in the current block row
(0 to 239). mr is the next raster word (0 to 479), where A word k is k and B
word k is 240 + k. pw and pr are the parity of the block row that each pointer
is in. Both pointers are (0, 0) at a picture start, and each inverts its
parity when it wraps to the next row. Let k be the block index of the word
concerned.

- *Raster read.* Word mr is read only once it has been written in the
  reader's row. That holds when pw differs from pr, because the writer is
  then a row ahead, and otherwise when k < kw, or for an A word when line 0
  of block k has been written.
- *Write.* The window for block k, and with it the write of A word k and B
  word k, is granted only if pr equals pw, or mr > 240 + k. The raster reader
  has then finished the previous row, or has read its B word k and, before it,
  its A word k. In row 0 the pointers have equal parity.
- *Window read.* For block k of row r+1 the window reads B word k+1 of row r
  (for k < 239). For block 0 it reads B words 0 and 1, and in row 0 it reads
  nothing. The window keeps word k+1 for the next block, so it has taken
  every B word of row r before the block of row r+1 that overwrites that word
  is written.

Without the parity bit, a writer in row r+1 at block i and a raster reader in
row r at a word of block j > i would each wait for the other. With it the
reader sees that the writer is a row ahead and goes on, and the writer waits
only until the reader has passed B word i.


Resets
======

Each domain enters and leaves reset on edges of its own clock, counted from
the change of its reset request. For the core, link and pixel domains the
request is asserted while any of rst_core_n, rst_link_n and rst_px_n is low,
and it ends when the last of them rises. For the ring the request is
rst_ring_n alone. Edge 1 is the first rising edge after the change, and a
domain is in reset from the edge at which its synchronous-reset flops take
their reset values, apart from link_ready, which is given under
`Data-path reset`_. The edges of each change are counted on their own. After
a release and a new assertion, a domain is out of reset from the release's
edge until the assertion's, and stays in reset if the assertion's edge is not
later. The figures in parentheses apply when a synchronizer stage resolves
one cycle late, as it can in silicon and in the metastability run.

====== ======== ================== =====================
Domain Clock    In reset from edge Out of reset from edge
====== ======== ================== =====================
px     clk_px   3 (4)              5 (6)
core   clk_core 7 (8)              9 (10)
link   clk_link 5 (6)              7 (8)
ring   clk_ring 3 (4)              5 (6)
====== ======== ================== =====================

Each reset pin must be held low for at least 40 ns, and every clock must run
while any reset is asserted and for 60 ns after it ends. At other times
clk_link and clk_px may stop and restart, and nothing is lost. The
specification, section *Resets*, describes the synchronizers that give these
edges, and its section *Reset ordering and the minimum pulse* derives the
order of the domains and the 40 ns pulse from them. In mode ``shift``
(test_mode 1) the reset pins bypass the synchronizers, and the edge
counts do not apply.

Data-path reset
---------------

rst_core_n, rst_link_n and rst_px_n each reset the whole data path, so a
reset of any one of them alone has the effect below. They differ only in when
the request starts and ends. The reset loses the picture in progress, every
word in the link FIFO and the balance FIFOs, the line buffers' contents, the
lane FIFO entries not yet shown, the router's word count, the rate-control
state and the picture count. The core's pending and active configuration
return to the register reset values until the forced configuration copy
arrives. The ring's registers and its snapshot are kept.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Port
     - During the reset
     - After the release
   * - link_ready
     - 0 from link edge 4 (5), and it can fall earlier, once the reset is
       requested
     - 1 from link edge 7 (8), while the FIFO has room
   * - link_data, link_valid, link_start
     - every word in the link FIFO or transferred up to link edge 4 (5) is
       lost
     - the first word can transfer at link edge 8 (9), and the router
       discards words until a start word
   * - tx_valid
     - 0 from px edge 3 (4)
     - 0 until the first pixel of the first picture that starts after the
       release
   * - tx_data
     - holds its last value
     - holds its last value until that pixel
   * - tx_clk
     - runs
     - runs
   * - ring_out, ring_out_valid
     - unaffected
     - unaffected
   * - PICTURES register
     - any value
     - any value for 10 clk_ring cycles after the core's release, then 0
       until a picture completes

After its release the core waits for the forced configuration copy. It
arrives within 50 ns of the core's release if the ring stays out of reset for
those 50 ns, and after the ring's release otherwise. A ring reset asserted
while the core waits can also release it earlier, with the register reset
values (section *Ring reset*). From then on, the first start word at the
head of the link FIFO starts a picture. That picture uses the last valid
snapshot that the core has copied, or the register reset values (1,080 rows,
128 bits per block) if there is none.

Ring reset
----------

rst_ring_n clears the shadows to their reset values, the snapshot valid bit,
REFUSED, the update toggle, the frame phase and the ring's copy of PICTURES. The core's
pending and active configuration are kept, and decoding goes on unchanged.
The toggle changes that a ring reset causes make the core copy an invalid
snapshot, which it discards. A core that was waiting for its copy after its
own reset is released by them and keeps the register reset values.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Port or register
     - During the reset
     - After the release
   * - ring_out_valid
     - 0 from ring edge 3 (4), so valid flits that arrive are dropped
     - forwarding resumes with the flit sampled at ring edge 5 (6). Send the
       first flit at edge 6 or later, and it is taken as flit 0.
   * - ring_out
     - shows ring_in one cycle later, as always, so a flit sampled at edge
       3 (4) that is flit 1 of a read for this node still carries the
       register's value from before that edge
     - as before the reset
   * - PICTURE_ROWS, BITS_PER_BLOCK
     - not accessible
     - 1,080 and 128
   * - FLAGS
     - not accessible
     - both bits 0 until the next UPDATE
   * - PICTURES
     - not accessible
     - any value for 10 clk_ring cycles, then the core's count
   * - link and lane ports
     - unaffected
     - unaffected


Scan ports
==========

scan_en and test_mode are held at 0 in mode ``func`` and at 1 in mode
``shift``. Chain i shifts from scan_in[i] to scan_out[i]. Chains 0 to 4 are
clocked by clk_core, chain 5 by clk_link, chain 6 by clk_px and chain 7 by
clk_ring. The chains are stitched in the flow after placement, so in the RTL
scan_out is tied to 0 and scan_in is not connected.

With scan_en at 1 every clock gate is open, those of the balance FIFO macros
included, so in ``shift`` the macros see every clk_core edge, as they did in
release 1.1. In ``func`` a balance FIFO macro's write clock has an edge only
on cycles that write it and its read clock only on cycles that read it, a
change of release 1.2 that saves the clock pins' energy on idle cycles. No
port shows the change: the macro takes the same words at the same cycles,
and its read data holds between reads as before.
