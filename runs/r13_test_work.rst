r13: bench runs for the mutant survivors, the binary lane pointer and the resets
================================================================================

These runs are on the frozen RTL, with the top-level testbench and its run
list changed as described below. Sign-off ran as
``signoff run signoff/vdcm_decoder.toml --only bench,mutants -j 4`` with its own
``--out`` folder, before and after the change, and ``--only mutants`` with
``--seed 1`` and ``--seed 2``. The draw that r06 calls seed 1 is the default
draw (``--seed 0``), which CI runs. ``--seed 1`` itself is another draw.

Bench changes
-------------

- A new run, ``+test=lane_full +px_period_ns=3.636``, clocks clk_px at twice
  its period. The lanes then take half the decoders' rate, so the lane FIFO
  is held full and the lane writer, the raster readers and the decoders wait
  on it. No earlier run is known to have filled the lane FIFO, since mutant
  13 of ``--seed 1`` below, which breaks only the full compare, survived all
  of them. The run fails unless tx_valid is 1 in every clk_px cycle after the
  first line of its first picture.
- In the data-path reset runs the link keeps offering the interrupted
  picture through the reset, and only start words are held back. Words taken
  before the link domain enters reset are lost, as the interface document,
  section *Resets*, states. A later picture whose start word was sent before
  the reset is sent again in full. The ring is read (FLAGS) or written
  (UPDATE) during the reset. The word on offer from the release must transfer
  by link edge 9, which was printed before and is now a check.
- The ring reset now falls between the two flits of a write. The first frame
  after the release, at ring edge 6, reads PICTURE_ROWS and expects 1,080,
  followed by BITS_PER_BLOCK (128) and FLAGS (0). Before, the first frame
  wrote PICTURE_ROWS, so the reset value of that register was never read.
  The ring monitor clears its frame phase only once the node is in reset.

Every reset run still asserts one pin alone in mid-picture, offers a link word
and a ring frame in the first cycle after the release, and checks link_ready,
tx_valid and ring_out_valid against the edges of the interface document's
reset tables. The lane port has no input, so its access after a reset is the
first pixel of the next picture, which every run compares with the model.

Mutant survivors
----------------

None of the five survivors of r06 can be killed by a test at the ports. Four
are equivalent there, and the fifth needs a picture of more than 512 block
rows.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Outcome
   * - 6, default draw
     - register_fifo.sv:34, read_valid stuck at 1 in the pop of the mode
       queue of slice 1, component 2
     - Equivalent. The queue is popped only by execute with the block's last
       group. execute follows a start in the cycle before, a start needs a
       mode in the queue, and no pop can fall in the start's cycle, so the
       queue is never empty when it is popped.
   * - 18, default draw
     - ram_balance.sv:13, wclk inverted at slice 1's balance FIFO 0
     - Equivalent. Every write lands half a cycle early, which shows only if
       the same address is read at the edge of the write. A word is read at
       the earliest one edge after its write reaches the macro, and a slot is
       written again only 64 words later, while a substream holds at most 57.
   * - 24, default draw
     - line_buffer.sv:257, raster_row bit 9 stuck at 0 in raster_done
     - Not reachable within the bench's limits. raster_row restarts at 0 at
       every picture start and data-path reset, and no register or port sets
       it, because PICTURE_ROWS only says where it stops. The mutant matters
       only at the end of block row 512, so a picture needs at least 513 rows,
       or 513 x 240 x 12 = 1.48 million core cycles (1.8 ms at the lanes).
       That is about 60 s of simulation at the bench's 26 to 32 us/s, against
       40 s for all runs, and about 130 s for each surviving mutant at the
       mutant build's 13.5 us/s. The case would also hold about 985,000 lane
       entries.
   * - 100, seed 2
     - register_fifo.sv:38, the mode queue's count without rst_n (slice 1,
       component 1)
     - Equivalent. The count is cleared by every picture start. Between a
       reset and the next picture start, rate control holds headers_done and
       writes no mode, and the funnel holds no word, so nothing steps.
   * - 108, seed 2
     - config_ring.sv:215, status_request set to 1 whenever the handshake
       waits
     - Equivalent at the ports. The request toggles in every ring cycle, so
       the ring's copy of PICTURES is refreshed every 10 ns instead of every
       few cycles. The hold register is loaded about 4 ns after a ring edge,
       well before the next one. The interface document bounds the copy's
       lag from above only (10 ring cycles).

The ``--seed 1`` draw failed before this change, at 25 of 30 (83.3%). The
new lane_full run catches its mutant 13 (sync_2ff.sv:11, bit 1 of the
core's copy of the lane read pointer stuck at 1), which overwrote an unread
lane FIFO entry once the FIFO was full, and the draw now passes at 26 of 30.
Its other survivors were not proved equivalent:

- 0: line_buffer.sv:149, raster_column bit 7 stuck at 0 in order_ready. It
  only delays the grant of some blocks, and the lanes remain the slower
  stage, so no output changes in any run.
- 8: config_ring.sv:186, core_ready_seen stuck at 0. The update toggle flips
  in every ring cycle, and the core copies the unchanged snapshot each time.
- 27: register_fifo.sv:30, the header queue of rate control accepts a fifth
  entry. No run, lane_full included, fills that queue. Whether any input can
  has not been shown.
- 28: substream_decoder.sv:109, funnel slot 3 is also loaded when an arriving
  word goes to slot 2, but slot 3 is then empty and is loaded again before use.
- 102 (control): rate_control.sv:101, fullness_new is not cleared at a picture
  start, where no block is ever taken.

Binary lane FIFO pointer
------------------------

``make meta_fault META_FAULT_PATCH=tests/faults/binary_pointer.patch`` now
fails, as the design review asks under DR-3::

   meta: test=lane_full,px_period_ns=3.636 FAILED, see build/tb/meta/run.test=lane_full,px_period_ns=3.636.log
   ERROR at 25297.100 ns: the lanes were not busy in every cycle, so the lane FIFO was not held full
   meta_fault: the metastability run fails with tests/faults/binary_pointer.patch, as it must

The nine other runs pass on that copy. A mixed pointer never lets a side read
an unwritten entry or write a held one. The window is shorter than the
launching period, so a late bit mixes only the values before and after the
pointer's latest step, and the other side had not passed the earlier value.
But a mix can equal the reader's own pointer. A print added to a scratch copy
showed the pixel side at read pointer 18 seeing 18 while the write pointer
was at 2, with 16 entries held, so the lanes idled although the FIFO was
full. Over 12 seeds of lane_full with the synchronizer model, the binary copy
lost 1 to 8 lane cycles in every seed, and the Gray-coded design none.
Without the model the binary copy passes.

A binary link FIFO pointer, tried on a scratch copy only, fails the
metastability run as well, in ``+test=stalls +seed=3`` and
``+test=reset_ring`` with ``link_ready fell without a transfer``, and passes
without the model.

Checks seen to fail
-------------------

Each new check was run on a scratch copy with a planted fault. The r06 bench
passed on the first two.

============================================== =============================== ==========================================
Planted fault                                  Run                             Result
============================================== =============================== ==========================================
frame phase not cleared by rst_ring_n          +test=reset_ring                PICTURE_ROWS mismatch: expected 1080, read 35761
shadow PICTURE_ROWS not cleared by rst_ring_n  +test=reset_ring                PICTURE_ROWS mismatch: expected 1080, read 1
full compare with read pointer bit 1 at 1      +test=lane_full                 lane mismatch in picture 1, entry 321
binary lane FIFO pointer                       make meta_fault                 as above
frame phase not cleared, 2 seeds               make reset_seeds                FAILED, 4 of 8 runs
============================================== =============================== ==========================================

``make reset_seeds`` (tests/resets.mk) runs the four reset tests at seeds 1
to 8, on the plain bench and with the synchronizer model. A seed moves the
link gaps, the reset edge within its nanosecond and the late captures. It
passed all 64 runs in 79 s.

The reset position was also drawn at random over the whole picture, with up
to 100 ns of extra delay, in a scratch copy of the bench: 240 runs on the
plain bench and 240 with the synchronizer model. No run showed an RTL fault.
24 failed on the bench's own limits. In 23 the interrupted picture had been
sent in full, so only the resent start word waited for its configuration and
no word was on offer at the first link edge after the release. In one a
PICTURES read met the end of a picture, where the lanes trail the core's count.
The committed runs keep the reset at 2/5 of the second picture, where neither
happens.

Run times
---------

All runs used ``-j 4`` unless marked. The first pair ran one after the other,
the "before" on an idle machine and the "after" beside the flow's routing
jobs. The last pair ran side by side at ``-j 2`` each, so both saw the same
load.

=============================================== ============ ============
Figure                                          before       after
=============================================== ============ ============
bench runs                                      9            10
bench check, wall time                          46.1 s       50.1 s
run time of all runs (rtl_simulation_s)         9.55 s       9.75 s
mutants, default draw                           299.4 s      274.9 s
mutants, ``--seed 1``                           371.1 s      326.0 s
mutants, ``--seed 2``                           286.1 s      310.2 s
bench check at ``-j 2``, side by side           81.4 s       59.8 s
mutants at ``-j 2``, side by side               521.0 s      525.4 s
default draw, caught                            27/30, 20/20 27/30, 20/20
``--seed 1``, caught                            25/30, 19/20 26/30, 19/20
``--seed 2``, caught                            30/30, 18/20 30/30, 18/20
=============================================== ============ ============

The lane_full run adds about 0.8 s. The bench and mutants checks together
take about 5.5 minutes at ``-j 4``. ``make meta`` passes all ten runs, with
2,508 to 16,135 late captures each. ``--only lock,design`` and
``--only coverage`` pass, with 99.50% of lines and 98.26% of branches as in
r06.

Not done or failing
-------------------

- ``make bench`` reports every run as FAILED although each log's last bench
  line is BENCH PASS. The bench rule takes the log's last line, and
  Verilator 5.046 prints its report after the verdict. tests/meta.mk skips
  lines that begin with ``- `` for this reason. The sign-off bench check and
  ``make meta`` pass.
- Mutant 24 stays a survivor of the default draw, and mutants 0 and 27 of
  ``--seed 1`` were not analysed to a proof.
- A read frame for this node whose flit 1 arrives at the ring edge at which
  the node enters reset leaves with ring_out_valid 0 and its data replaced by
  the register (0001 for ring_in 1234 in a scratch run). The interface
  document says that during a ring reset ring_out shows ring_in, as always,
  and does not say which rule wins in that one cycle. No committed run sends
  such a frame.
- Overlapping resets of two pins, and a data-path reset during a ring reset,
  are still not run.

Survivors 24, 0 and 27
----------------------

These runs follow the ones above, on the same frozen RTL. The bench gained a
run, a check in the workload run and two slot parameters, and the case
generator gained one case.

**Mutant 24 of the default draw.** The picture width cannot be configured.
The specification, section *Pictures, slices and blocks*, fixes a picture at
3,840 pixels, with 240 blocks in each slice's block row, and PICTURE_ROWS is
the only size register (1 to 1,080, interface document, section
*Registers*). A test must therefore decode 513 full-width block rows. The
mutant changes the outcome only for 513 to 1,024 rows. From 1,025 rows on,
the index of the last row (1,024 to 1,079) has bit 9 at 0, so the reset
value of 1,080 rows hides it as well.

The new run ``+test=tall`` decodes the case ``tall``: 513 block rows at 64
bits per block, then a picture of one row at 128. model/make_cases.py writes
it (seed 15) only when it is named and only into a folder given with
``--out``, because it holds 248,128 link words and 986,880 lane entries (35
MB, 81 s to write). LINK_SLOT and LANE_SLOT are now parameters of the bench,
and the run has its own build with slots of 524,288 and 1,048,576. ``make tall``
(tests/tall.mk) writes the case under build/tb/tall, builds the bench, runs
it on the RTL (``tall_run``) and then on a copy with
tests/faults/raster_row_bit9.patch (``tall_fault``), which must fail after
the tall picture has been checked in full. The patch plants mutant 24 in
slice 1 only::

   tall: lanes: picture 1 (tall/0) complete, 984960 entries
   tall: lanes: picture 2 (tall/1) complete, 1920 entries
   tall: ring: PICTURES reads 2
   tall: passed in 71.822 s
   tall_fault: running the tall run on a copy with tests/faults/raster_row_bit9.patch
   tall: lanes: picture 1 (tall/0) complete, 984960 entries
   ERROR at 1820001.000 ns: watchdog: no link, lane or ring activity for 20000 ns (984960 lane entries, 246737 link words)
   tall_fault: the tall run fails with tests/faults/raster_row_bit9.patch, as it must

With the fault every pixel of the tall picture is still right. Slice 1's
raster reader then waits for a row 513 that is never written, its line
buffer stays busy, the picture is not counted and the next one never
starts. The sign-off's own mutant was run as well. Its mutant netlist for the
default draw (mutated.v, the same file in r13's run and in the one below) was
built with the new bench and the tall slots:

====================== ======= ======================================= =========
Build                  Mutant  Result                                  CPU time
====================== ======= ======================================= =========
plain bench            none    BENCH PASS at 1,800,577 ns              71.8 s
sign-off mutant build  24      BENCH FAIL, the same watchdog error     121.7 s
sign-off mutant build  none    BENCH PASS at 1,800,577 ns              95.7 s
====================== ======= ======================================= =========

The run takes 1.80 ms of simulated time and more than 70 s, against the aim
of about 10 s for a run in design.json, which every mutant of the sign-off
draw repeats. It stays out of design.json and runs only as ``make tall``, so
the sign-off command still counts mutant 24 as a survivor.

**Mutant 0 of ``--seed 1``.** With bit 7 of raster_column at 0, slice 0
withholds a block's grant while its raster reader is on the second line of
the row above at a column c of 128 or more and the block's column lies
between c - 128 and c. No pixel changes, but the decoder loses about 67
block intervals in each row and the lanes idle. In the workload run the
link (2.40 Gpixel/s at 8 bits a pixel) and the decoders (2.27) are faster
than the lanes (2.20), and the RTL keeps tx_valid high in every clk_px cycle
of block rows 1 and 2. The workload run now fails when that window takes
more than 3,840.5 clk_px periods. This rests on the specification's
statement that the lanes are the narrowest point (section *Block interval
and throughput*), since the mutant still passes its 2.09 Gpixel/s.

=========================================== ============ ============== ==========================
Build and run                               Window       gpixels_per_s  Verdict
=========================================== ============ ============== ==========================
sign-off mutant build, seed 1, mutant 0     7,095.7 ns   2.1647         BENCH FAIL, lanes idled
sign-off mutant build, seed 1, no mutant    6,981.1 ns   2.2002         BENCH PASS
plain bench                                 6,981.1 ns   2.2002         BENCH PASS
synchronizer model, seeds 1 to 12           6,981.1 ns   2.2002         BENCH PASS, 9,241 to 9,495 late captures
RECON_WIDTH 4                               6,981.1 ns   2.2002         BENCH PASS
=========================================== ============ ============== ==========================

The last gatesim logs, from before this change, print 2.2002 for the
workload run on both netlists from all four starts, which is the same
3,840-cycle window. Gatesim was not rerun.

**Mutant 27 of ``--seed 1`` is equivalent.** The mutant lets the header
queue of rate control (register_fifo, DEPTH 4) take an entry while it holds
four. That changes the design only in a cycle with count 4 and header_valid
set, because accept is header_valid && entry_ready, and the header decoder
reads header_ready only through (!header_valid || header_ready) and in the
clear of header_valid. Such a cycle never occurs. Count from the last
picture start or reset, which clears every queue below: H header entries
parsed, A accepted into the queue (and into each mode queue), R popped by
qp_pop, G\ :sub:`c` groups parsed by component c and T\ :sub:`c` of them
taken by the reconstruction, P\ :sub:`c` blocks whose last group c has
parsed (G\ :sub:`c` / 4, rounded down), and C blocks completed by the
demultiplexer. The reconstruction's header registers are empty at a picture
start, since busy falls only after the last block.

1. A = H - 1 while header_valid is set, else A = H. The header decoder
   parses no entry while one waits.
2. H <= C + 3. A header bit count waits in the decoder's bits_valid register
   and then in the demultiplexer's queue of two until complete.
3. C <= P\ :sub:`c`. complete needs every component's count, and a
   component parses the last group of its next block only after its count
   is taken.
4. G\ :sub:`c` <= T\ :sub:`c` + 8 (the group FIFO). The reconstruction takes
   groups only for the block in its first header register, or for the
   second in a transfer cycle, so T\ :sub:`c` <= 4(R - 1) while
   header_full[1] is set and T\ :sub:`c` <= 4R otherwise.
5. qp_count >= C - R. qp_count is 2 plus the fullness_new pulses less R,
   each pulse follows a take_block by one cycle, and the demultiplexer holds
   at most one completed block that rate control has not taken.

With header_full[1] set, 4 gives P\ :sub:`c` <= R + 1, so C <= R + 1 and H
<= R + 4, and with header_valid set the queue holds at most three. With
qp_count at 0, 5 gives C <= R, and the queue holds at most two. The count
therefore reaches 4 only from 3, by an accept without a pop while
header_full[1] is set, and then H = R + 4, C >= R + 1 and qp_count >= 1. A
new entry can wait only once H = R + 5, which needs C >= R + 2 and so
T\ :sub:`c` >= 4R. That is impossible while header_full[1] is set, and in
the cycle after a transfer, when at most one group of the second block has
been taken. But in that cycle header_full[1] is 0, so qp_pop pops and the
count falls to 3 first. Both designs therefore step alike, and the
mutant's queue never takes a fifth entry.

A probe in a scratch copy of the RTL counted the queue in every design.json
run and the tall run. The queue reaches four entries (slice 1: 508 cycles in
the workload run, 576 in lane_full, 396,630 in the tall run), but never with
an entry offered, and the largest count with an entry offered is 3 in every
run. The statement above that no run fills that queue is therefore wrong.
The queue fills, and what never comes is a fifth entry.

**Sign-off runs.** Both used ``-j 2`` with their own ``--out`` folder beside
the flow's routing jobs.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Command
     - Result
     - Time
   * - ``--only bench,mutants``, default draw
     - bench: 10 of 10 runs pass, 2.2002 Gpixel/s. Mutants: 27 of 30 and
       20 of 20 caught, survivors 6, 18 and 24 as before
     - 116 s and 544 s
   * - ``--only mutants --seed 1``
     - 27 of 30 and 19 of 20 caught, up from 26 of 30. Mutant 0 is caught
       by the workload run. Survivors 8, 27, 28 and 102
     - 576 s

Still open:

- Mutant 24 is caught only by ``make tall``, which CI does not run, and the
  default draw keeps it as a survivor. The tall run was not run with the
  synchronizer model or on a netlist.
- The lane rate check is stricter than the specification's 2.09 Gpixel/s.
  A change that keeps 2.09 but lets the lanes idle in the workload window
  fails the workload run.
- The argument for mutant 27 was checked by hand against the RTL and by the
  probe, not by a proof tool. Mutants 8, 28 and 102 of ``--seed 1`` keep the
  arguments given above and are not proved.
