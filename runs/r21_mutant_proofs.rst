r21: equivalence proofs for the survivors of ``--seed 1``
=========================================================

``signoff run signoff/vdcm_decoder.toml --only mutants --seed 1 -j 2`` was run
on the frozen RTL with its own ``--out`` folder. It passed in 547 s with 27 of
30 and 19 of 20 caught, and left the four survivors below. The changes are
quoted from its mutants.csv.

====== =========================================================================== =========================================
Mutant Change (sign-off report)                                                    Outcome
====== =========================================================================== =========================================
8      config_ring.sv:186: ring.core_ready_seen stuck at 0                         equivalent while the ring and data-path
                                                                                   resets are kept apart, otherwise a
                                                                                   difference the interface allows
27     register_fifo.sv:30: slice[1].decoder.rate.headers.count[0] inverted in     equivalent in the slice model
       'count != (INDEX+1)'(DEPTH)', in the logic of ...headers.write_ready
28     substream_decoder.sv:109: slice[1].decoder.component[2].decoder.shift       equivalent with the demultiplexer's
       stuck at 0 in 'filled - FILL'(shift)', in the logic of ...funnel[3].load    credit loop
102    rate_control.sv:101: link.pic_start stuck at 0 as the condition of          equivalent in the slice model
       'end else if (pic_start) begin', in the logic of slice[1].decoder.rate.
       fullness_new
====== =========================================================================== =========================================

Mutant 27 makes the four-entry header queue of rate control accept while it
holds four entries (``count != 5``). Mutant 28 loads funnel slot 3 when
``filled == 3`` instead of ``filled - shift == 3``. It therefore also loads
slot 3 when an arriving word goes to slot 2, and it misses the load when a word
arrives with ``filled == 4`` and a shift. Mutant 102 lets ``fullness_new``
take ``take_block`` in the cycle of a picture start instead of 0.

How the proofs are built
------------------------

Each proof is an sby run in mode prove with smtbmc and yices, single-threaded,
under ``timeout``. Yosys reads the RTL with read_slang, the clock gate through
the bench's ICG model, and runs clk2fflogic, so every solver step is half a
core clock period. Free inputs are registered in their own clock domain, scan_en
is 0, and every run starts from zeros, as the sign-off's own proofs do, with a
reset before anything else. Each model also asserts the invariants that make
the induction close. They are proved together with the outputs, and no invariant is
assumed.

For 8 and 28 the model is a miter of the unit and a copy with the mutation,
which ``tests/mutant_proofs/prove.sh`` makes from a patch. Neither unit is
equivalent at its own ports with free inputs, so each miter drives the unit as
the design does.

- **28.** The component decoder is driven by a copy of the demultiplexer's
  credit loop for one substream (four credits, a grant needs one, a release
  returns one, a granted word arrives three cycles later). The miter asserts
  that the mutant's state equals the original's except slot 3, which must be
  equal whenever ``filled`` is 4, and that funnel words, words in flight and
  credits add up to 4. With free word loads that obey the decoder's own credit
  assertion, a bounded run finds slot 3 diverging at step 15, so the credit
  loop is what makes the mutant equivalent. The mutant's funnel window is read
  from the original's, because the slots and pointer that feed it are asserted
  equal. Without that, the induction timed out at 240 s.
- **8.** The mutant's update toggle flips in every ring cycle in which the
  core is out of reset, not only when core ready rises, so the core copies the
  unchanged snapshot about every 10 ns. The miter has both clocks: a ring
  period of 8.2 to 11.8 ns against 1.176 ns. It asserts equal outputs and
  equal state except the toggle and its three core-side stages, pending equal
  to a valid snapshot once no change is in flight, and equal changes in flight
  while the core waits for its forced copy.

For 27 and 102 the difference lies in one expression, and the proof shows on
the original slice that the mutated expression equals the original in every
cycle in which it is read. Both designs then step alike. The model is the whole
slice_decoder with the data cut free: the four funnel windows, the bit counts,
the pass entries, the balance FIFO data, the line buffer's window grant, and
the reconstruction's ``queued_full`` and ``stream_last``. A cut signal takes
any value in every step, so the model covers every bitstream and every
prediction loop and line buffer timing.

- **27.** ``write_ready`` of the header queue is read only through
  ``entry_ready``. Rate control uses that only together with ``entry_valid``,
  and the header decoder uses it only while ``header_valid`` (the same signal)
  is 1, since clearing an empty ``header_valid`` changes nothing. The model
  asserts that ``count != 4`` and the mutated compare agree whenever
  ``entry_valid`` is 1.
- **102.** The model asserts that the next ``fullness_new`` of the original and
  of the mutant agree in every cycle out of reset, that is, no block is taken in
  the cycle of a picture start.

Both need the count invariants of the slice. Each header and each group is
counted in every stage from the picture start: the header decoder, the header
queue, the reconstruction's two header registers, the header bit counts in the
decoder and in the demultiplexer's queue of two, each component's group FIFO
and the reconstruction's ``groups_taken``. Per component,
``4 x (queued + held headers + offered - header counts + component count) +
group_index = groups_taken + group FIFO count``, and
``qp_count + block_valid + fullness_new = 2 + queued + offered - header counts``.
These replace the hand argument of r13. The 27 property was also proved with
fewer assumptions at the picture start, namely the reconstruction idle and no
header or group offered to it.

Assumptions
-----------

========= ================================================================ ==============================================
Proof     Assumption                                                       Reason
========= ================================================================ ==============================================
all       scan_en is 0                                                     mode ``func``
all       free inputs change only at their own clock's rising edge         every source is a flop of that domain, or a
                                                                           port timed to that clock
28        word loads follow the credit loop above                          substream_demux: ``credit``, ``grant``,
                                                                           ``ram_read_enable``, ``macro_valid``,
                                                                           ``fill_valid``, ``fill_load``
8         ring period 8.2 to 11.8 ns, any phase                            clk_ring is 10 ns and asynchronous
8         every data-path reset after the first lasts 34 core cycles       pins held 40 ns (interface document,
                                                                           section *Resets*), edges 7 and 9
8         the ring's synchronized reset does not fall within 40 core       none in the specification, see below
          cycles (47 ns) before or after the core leaves reset
27, 102   at a picture start this slice was parse done in the two cycles   link_rx: ``pic_start`` follows ``activate``,
          before                                                           which needs ``running`` low, which falls a
                                                                           cycle after both slices are parse done
27, 102   at a picture start the header queue and the group FIFOs are      ``activate`` needs ``picture_written``, so
          empty, and the reconstruction holds no header or group           both line buffers have read out the last
                                                                           row, every block has left the
                                                                           reconstruction, and rate control took
                                                                           exactly the picture's headers
========= ================================================================ ==============================================

The last two rows are argued from link_rx, lane_writer, line_buffer and
reconstruction, not proved. A probe on a scratch copy of rate_control printed
``block_valid`` at every picture start of the ten bench runs: 60 starts, all
with ``block_valid`` 0, at least 72 core cycles after the last taken block.

Mutant 8 and overlapping resets
-------------------------------

Without the reset gap the miter fails. PDR found this case, with every ring
reset held for four ring cycles: the original's toggle is 1 and the mutant's is
0, the ring's synchronized reset falls, and the core leaves a data-path reset 5
core cycles later. The ring domain then enters reset and clears the original's
toggle, and that change releases the waiting core 6 core cycles after its
release. The mutant's toggle does not change, and its core waits until the
ring leaves reset::

   mutant-proofs: no gap, ring reset of 4 cycles FAIL, counterexample after 107 s
   mutant-proofs:   failed assertion at mutant8_miter.sv:188.5-188.53 step 143

That assertion is config_wait. The interface document, section *Ring reset*,
says that the toggle changes of a ring reset release a waiting core, and does
not say which change. No test from the specification can kill this mutant. The
section *Data-path reset* says the copy arrives "within 50 ns of the core's
release if the ring is out of reset". When the original's toggle is 0 at such
an overlap, its core too waits until the ring leaves reset. PDR found this on
the original alone: the ring's synchronized reset falls 1.5 core cycles after
the release, and config_wait is still 1 after 43 core cycles (50 ns, step 163).
That sentence therefore needed an exception for a ring reset that begins within
about 50 ns of the release. The interface document and the integration notes
now say that the copy arrives within 50 ns if the ring stays out of reset
that long, and that a ring reset asserted while the core waits either
releases it with the register reset values or leaves it waiting until the
ring's release.

Results
-------

``make mutant-proofs`` (66 s in all, one core)::

   mutant-proofs: mutant 8 (...) proved equivalent by k-induction in 3 s
   mutant-proofs: mutant 27 (...) proved equivalent by k-induction in 5 s
   mutant-proofs: mutant 28 (...) proved equivalent by k-induction in 51 s
   mutant-proofs: mutant 102 (...) proved equivalent by k-induction in 6 s
   mutant-proofs: every survivor proved equivalent

====== ================================ ============= ======
Mutant Model                            Depth (steps) Time
====== ================================ ============= ======
8      config_ring miter, two clocks    24            3 s
27     slice control model              10            5 s
28     component decoder miter          6             51 s
102    slice control model              10            6 s
====== ================================ ============= ======

``make mutant-proofs-fault`` runs the 28 proof on mutant 10 of the same draw
(slot 2's clock gate enable inverted, caught by the fallback run). The proof
fails as it must, and the target passes only on a counterexample::

   mutant-proofs: mutant 10 (clock_gate.sv:10, funnel slot 2 gate enable inverted) FAIL, counterexample after 1 s, .../trace.vcd
   mutant-proofs:   failed assertion at mutant28_miter.sv:165.7-165.61 step 3
   mutant-proofs-fault: the proof fails on mutant 10 with a counterexample, as it must

A proof run with a 20 s limit printed ``FAIL, undecided after the 20 s limit``
and exited with an error. CI runs ``make mutant-proofs`` after the
metastability run.

To check that the assumptions leave the case of interest reachable, PDR
reached four states in the mutant 8 model: toggles that differ (step 132), the
forced copy after a data-path reset (step 111), and pending loaded from an
UPDATE with the toggles differing (step 192), also 50 core cycles after the
core left reset (step 223). The slice model accepts a header (cover
at step 23).

Not done
--------

- The sign-off still counts all four as survivors, because its own proof
  starts from free inputs at the unit.
- The slice model cannot reach a second picture start, since a picture has at
  least 240 blocks. The proof holds for it, but no trace through it exists. A
  taken block was not reached either: the first pass asks for 56 words per
  substream, and PDR ran for 15 minutes without a trace.
- The picture start assumptions for 27 and 102 and the credit loop for 28 are
  read from the RTL of the other units, not proved against it.
- The proofs use sync_2ff as two flops, so a late capture by the
  metastability model is not covered.
- Mutant 8 is proved only with the reset gap. The gap is not in the
  specification.
