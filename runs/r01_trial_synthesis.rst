r01: trial synthesis at RECON_WIDTH 2
=====================================

The first synthesis of the full-size RTL ran ``flow/synth.tcl`` on commit
afc4d17 (Yosys 0.69, LVT at the SS corner, ABC mapping for 700 ps, no SLVT).
It took 1 minute 35 seconds.

::

   cells 64471
   logic_cells 60260
   buffers 4209
   slvt_percent 0.0
       17505  DFFHQNx1_ASAP7_75t_L
         281  ICGx1_ASAP7_75t_L
   Chip area for module '\vdcm_decoder': 21828.376340

The plan estimated 50,000 cells at width 2, which is the smallest width that
the specification allows. The measured count is 28% above that estimate, so
RECON_WIDTH stays at 2, the value nearest 50,000 cells. The two widest
contributors are the reconstruction (about 9,900 cells a slice against an
estimate of 5,500, mostly coefficient and neighbour registers) and the
component substream decoders (about 3,200 cells each against 2,500, mostly
the two-block group buffers that let the parse run ahead). Width 4 adds about
4,000 cells a slice in the reconstruction.

OpenSTA on the synthesized netlist (SS, ideal clocks, no wires, derates and
uncertainty applied) gave a worst clk_core slack of +262 ps, on the
coefficient path into the reconstruction.

Not checked in this run: placement, clock trees, hold.
