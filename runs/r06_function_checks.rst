r06: function checks on the RTL
===============================

These ran on the RTL of commit 304d5e9 and again in CI on 5b99b43.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        15 of 15 items passed, 41 s
   figures: bench_gpixels_per_s=2.2002
   PASS  coverage     3 of 3 items passed, 54 s     lines 99.50%, branches 98.26%
   PASS  mutants      2 of 2 items passed, 234 s    27 of 30, 20 of 20 control (seed 1)
                                                    30 of 30, 18 of 20 control (seed 2)

The workload run measures 2.2002 Gpixel/s over the second and third block
rows of a four-row picture at 8 bits a pixel, against the 2.09 limit; that
is the four lanes' own rate, so the lanes were never starved. ``make meta``
passes all nine runs with 2,500 to 16,000 late captures each, and
``make meta_fault`` fails on the reconvergent snapshot copy. ``make xcheck``
passes, and fails on a copy without the link write pointer's reset.
``make bench_width4`` passes all nine runs at RECON_WIDTH 4.

Surviving mutants, for which no test within the bench's limits was found:

- register_fifo.sv:34, read_valid stuck at 1 in the mode queue's pop: the
  queue is popped only by a block's last parse step, which can start only
  while the queue holds the block's mode.
- ram_balance.sv:13, write clock inverted: it moves every balance FIFO write
  half a cycle earlier, which shows only if a word is read in the cycle it is
  written, and the demultiplexer never does that.
- line_buffer.sv:257, raster_row bit 9 stuck at 0: it matters only in the
  last block row of a picture of more than 512 block rows, about 90 s of
  simulation against 40 s for all runs.
- register_fifo.sv:38 (seed 2), the mode queue's count without its reset:
  every picture start clears the queue, and nothing writes or reads it
  between a reset and the next picture start.
- config_ring.sv:215 (seed 2): the ring's copy of PICTURES follows the core's
  count faster, within the interface document's bound of 10 ring cycles.

The four-state simulation does not cover RECON_WIDTH 4 or the shift mode.
The bench does not yet hold two data-path reset pins low at overlapping
times, or a data-path reset during a ring reset.
