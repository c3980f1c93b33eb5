r22: the whole flow from a clean checkout, release 1.0
======================================================

r22 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
c1cc426 with an empty build folder, so that every stage from synthesis to
GDS ran from committed files. It rebuilt the layout of r20 exactly.

Stages
------

=======================  ========  =================================================
Stage                    Time      Notes
=======================  ========  =================================================
Synthesis                1 min     63,885 cells
Floorplan and grid       2 min     1,408 of 4,232 M7 tracks reserved
Placement                11 min    63,969 cells, 53% utilization
Clock trees              8 min     66,693 cells after the tree and repair, SLVT 6.6%
Global routing           7 min     no overflow
Detailed routing         39 min    14 threads, 0 violations
ECO                      42 min    84 clock drivers sized, incremental route stopped
                                   on DRT-1231, every net routed again
Finish and GDS           6 min
Sign-off                 19 min    28 passed, lock not applicable (see below)
Project checks           16 min    all passed
=======================  ========  =================================================

From the empty folder to the verdict took 2 h 30 min on 15 cores.

Same layout as r20
------------------

The routed database (5_route.odb), the final DEF and the final netlist are
byte for byte those of r20, the GDS has the same geometry (KLayout's layout
compare), and the SPEF differs only in its date line. The figures that
``--record`` writes to runs/signoff.csv came out unchanged, and the output of
the project's checks (clock trees, lanes, SLVT share, routed layers,
floorplan, scan shift and reset simulations) matched r20's line for line,
except that the scan shift simulation was built anew. Every figure of r20 in
the README therefore stands for r22.

Sign-off
--------

The clone stood in a folder from which the sign-off found no locked limits to
compare, so its lock check was not applicable::

   SIGNOFF PASS vdcm_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The same checkout was then moved beside the repository, brought to commit
8b38dee (the mutant proofs of r21, which change no flow input), and ``make
signoff SIGNOFF_ARGS=--record`` was run again. Its stage stamps were
unchanged, so no stage ran, and the sign-off compared the lock::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Then ``make views`` and ``signoff run signoff/vdcm_decoder.toml --release``
ran on the same build folder. Their results are under `Release`_.

Release
-------

``make views`` built the 14 views in 15 minutes and read each back::

   views: PASS, 14 views in build/vdcm_decoder/views, each read back

They are the same files as r20's views, apart from the date lines of the GDS
and the SPEF. The release run, in which nothing may be open, passed in 39
minutes at six jobs::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vdcm_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

runs/r22_verdict.txt holds the verdict lines of the three sign-off runs.

Not run
-------

``make views-fault`` and ``make checks-faults`` were not run on r22. They
ran on r20's build folder, whose final database is the same.
