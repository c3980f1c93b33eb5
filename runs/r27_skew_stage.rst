r27: the skew stage on r26's layout
===================================

r27 is r26's clone brought to commit 83a4be2, which adds a stage between the
ECO and the finish stage (flow/skew_vt.tcl, 5_3_skew.odb), and then to
762845b (README and the pending list) before the sign-off. make ran the new
stage, the finish stage, final timing and the GDS; every stage before them
kept its inputs and ran nothing, and make at 762845b then had nothing left
to rebuild. The layout picture is r26's
(runs/r26_route.png): the stage changes no cell's place and no wire.

Why
---

r26's sign-off passed, but the project's clock check read 81.2 ps of
clk_core skew against 80 ps: 241.5 ps at the earliest flop, behind
clkbuf_cluster_27 in slice 0's substream decoders, and 322.8 ps at the
clock pin of slice 1's first line buffer; the flops alone spanned 76.7 ps.
Bringing the line buffers' clocks earlier means a new place for their
cluster buffers and new wires; delaying the earliest branches by a
threshold swap needs neither, since the RVT twin of an SLVT cell has the
same footprint and pins. runs/tools/skew_vt.tcl tried it on r26's final
database: 25 drivers (cluster buffers and clock gates) of the 187 sinks
that arrived more than 77 ps before the latest went from SLVT to RVT, and
the skew at SS read 76.9 ps. On the delayed flops' data pins, hold stayed
at +18.1 ps or more at FF, +28.0 at TT and +38.5 at SS, and their clock
slew at TT at 38.0 ps or less.

The stage
---------

From skew.log and 5_3_skew_swaps.txt::

   Skew before: earliest 241.5 ps, latest 322.8 ps, skew 81.2 ps; earliest wanted 245.8 ps
   Skew after 25 swaps: earliest 245.8 ps, latest 322.8 ps, skew 76.9 ps
     clkbuf_cluster_27 BUFx4f_ASAP7_75t_SL -> BUFx4f_ASAP7_75t_R, 13 early sinks
     ring.active_gate.icg_2 ICGx1_ASAP7_75t_SL -> ICGx1_ASAP7_75t_R, 1 early sinks
     ...

Final timing (final_timing_MODE_CORNER.log)::

   func_1g SS max clk_core  WNS     60.7 ps
   func_1g SS min clk_core  WNS     25.2 ps
   func_1g FF min clk_core  WNS      3.7 ps
   func    SS max clk_core  WNS    236.7 ps

Setup and the worst hold are r26's; hold at SS fell from 27.9 to 25.2 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clone at 762845b, with the
locked files beside it this time::

   figures: ... wire_length_um=5.4516e+05 power_mw=104.44 period_ns=1.176
            setup_slack_ns=0.060722 hold_slack_ns=0.003722 ...
   SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks on the same layout, run by the same make::

     domain       sinks     min ps     max ps    skew ps     result
     clk_core     16710      245.8      322.8       76.9 pass
     clk_link      1066      115.3      146.6       31.3 pass
     clk_px         147      111.0      150.6       39.6 pass
     clk_ring        96       73.7       82.0        8.2 pass
   lanes: PASS at SS
   lanes: PASS at FF
   slvt_share: PASS, SLVT 21.56% of cells, limit 35.0%
   routing_layers: PASS, every signal wire on M2 to M7 and no shape in the reserved M7 tracks
   check_floorplan: all targets met
   scan_shift: PASS
   XCHECK PASS
   DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions around
   the reserved stripes and 303 rows of the pin order equal release 1.0's
   signoff: SIGNOFF PASS, and the project's checks passed

``make views`` built and read back all 19 views on this layout, the Liberty
models and SDC of both grades among them. Power on the workload at TT in
``func_1g``: 104.44 mW, 77.38 mW of it in the macros, 14.61 mW in the
clock, 1.33 mW leakage; static IR drop 1.67%. The 850 MHz grade's power was
measured on r26 (97.27 mW) and not again on r27.

Hold at FF stays at r26's +3.7 ps, 8.3 ps under what the ECO's repair saw
(runs/r26_trunk_layers.rst); it is listed in signoff/pending.

``signoff run signoff/vdcm_decoder.toml --release --out build/signoff/release``
in the same clone, after the sign-off::

   SIGNOFF PASS vdcm_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 is still not declared: the hold margin through routing and the
CI time stay open in signoff/pending.
