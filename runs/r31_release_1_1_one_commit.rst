r31: release 1.1 built at one commit, and its power breakdown
=============================================================

r31 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of release
1.1's release commit, bb75671, with an empty build folder, from synthesis to
the project's checks at that one commit. Release 1.1's layout, run r30, had
been built across several commits, each pulled into its clone before make
reached the stage that it changed. The flow took about 1 h 50 min at 8
threads (14 in detailed routing) beside another run on the same 15 cores.

Same layout as r30
------------------

``runs/tools/compare_builds.sh`` compared the two build folders stage by
stage::

   compare: synth.v same bytes
   compare: 2_floorplan.odb same bytes
   ...
   compare: 5_route.odb same bytes
   compare: 5_2_eco.odb same bytes
   compare: 5_3_skew.odb same bytes
   compare: 5_4_hold.odb same bytes
   compare: 5_5_skew.odb same bytes
   compare: 5_6_hold_vt.odb same bytes
   compare: 6_final.odb same bytes
   compare: 6_final.def same bytes
   compare: 6_final.v same bytes
   compare: 6_final.spef same apart from its date line
   compare: 6_final.gds same geometry

The sign-off gave ``SIGNOFF PASS vdcm_decoder: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, record``, and the project's checks
passed (drop-in included). Of the 123 figures in its report, only the RTL
simulation time differs from r30's (5.67 s against 6.45 s). The power check
alone in ``func`` gave 97.262 mW, as on r30. There was nothing to fix.

Power breakdown
---------------

``make power-breakdown`` splits the power check's figures in both grades
(``checks/power_breakdown.py``, on r31's power check folders and database).
Every report figure is rebuilt from the check's instance table within
1e-6 mW, and power_mw is the instance table plus exactly the specification's
allowance of 44 mW. In mW at TT on the workload:

=================================================  ==========  ==========
Part                                               func_1g     func
=================================================  ==========  ==========
Workload power (power_mw)                          104.45      97.26
Macro allowance, 4 x 8 and 4 x 3 mW                44.00       44.00
Macro Liberty power                                33.38       28.55
  balance FIFO clock pins, 8 (wclk and rclk)       21.52       18.30
  line buffer clock pins, 4                        10.76       9.15
  enables and outputs                              0.07        0.07
  leakage                                          1.03        1.03
Clock buffers and inverters, 791                   12.71       10.87
Clock gates, 1,935 cells of 289 gates              1.90        1.74
Flops, 17,999 (clock pins about 3.2 to 3.4 mW)     5.46        5.15
Logic, 45,620                                      6.88        6.84
Hold buffers, 3,676 (3,435 HB4xp67)                0.11        0.11
Cell leakage (LVT 0.08, SLVT 0.22)                 0.30        0.30
=================================================  ==========  ==========

The macro clock pins alone draw 32.28 mW at 1.0 GHz: each of the twelve
takes 1.345 pJ on every rising and every falling clk_core edge, whatever the
macro does. The activity on the workload (duty of each enable, which comes
from a flop)::

   macro                                   clock  enable  enable duty  on idle edges mW
   slice[0].decoder.balance[0].ram.macro   rclk   ren_in        4.75%            2.5624
   slice[0].decoder.balance[0].ram.macro   wclk   wen_in        5.33%            2.5468
   slice[0].decoder.balance[1].ram.macro   rclk   ren_in        5.84%            2.5331
   slice[0].decoder.balance[1].ram.macro   wclk   wen_in        6.40%            2.5178
   slice[1].decoder.balance[0].ram.macro   rclk   ren_in        4.78%            2.5615
   slice[1].decoder.balance[0].ram.macro   wclk   wen_in        5.36%            2.5459
   slice[1].decoder.balance[1].ram.macro   rclk   ren_in        5.80%            2.5340
   slice[1].decoder.balance[1].ram.macro   wclk   wen_in        6.38%            2.5185
   slice[0].decoder.lines.first_line...    clk    ce_in        10.51%            2.4073
   slice[0].decoder.lines.second_line...   clk    ce_in        14.46%            2.3010

(func_1g; the line buffers of slice 1 read the same). Of the clk_core flops,
89.9% sit behind a clock gate, and the gates' enables are high on 6.86% of
cycles on average, weighted by their flops. The 1,681 free clk_core flops
draw 2.25 mW, and the 15,009 gated ones 2.94 mW.

The breakdown also shows that the power check counts no internal power on
the macros' address and data pins: its macro figures equal the clock,
enable and output pins and leakage to 1e-7 of each macro's power, and the
same Liberty and activity give the bus pins another 0.78 mW in each grade.
That is a fault of the sign-off command, listed in signoff/pending
(power_macro_bus_pins). It is under 1% of either figure.

Plan for release 1.2
--------------------

The target is 94.0 mW in func_1g and 87.5 mW in func, 10.45 and 9.76 mW
under r31. The balance FIFO clock pins spend 20.32 mW (func_1g) and 17.10 mW
(func) on edges whose enable is low, so one clock gate per balance FIFO
clock pin, enabled by the registered write or read enable that the macro
samples, covers the 10% twice over, less the gates' own power (a gate draws
about 1 uW on the workload). The line buffers' clock pins are clk_core's
latest sinks and are left ungated (design review, DR-17). Holding the macro
address and data lines still is worth at most 0.07 mW, and SLVT cells leak
0.22 mW in all, so neither is tried (DR-19). The clock tree (12.71 mW) and
the free flops (2.25 mW) are the next levers if the first falls short.

The balance FIFO macros' clock arrivals on r30 at FF are 181.4 to 202.9 ps
against a median of 187.6 ps for the clk_core flops, and the worst hold
slack at their inputs is +12.2 to +17.2 ps. The gates are therefore sized
toward the median like every cluster driver, so that the macros keep these
arrivals and the hold at their inputs (DR-18).

What was not checked
--------------------

The breakdown's flop clock pin power is an estimate between the clock
slews of 5 ps and 53.9 ps, since no slew per pin is at hand. Logic cells
carry flat names from synthesis, so logic is given by the unit that it
feeds rather than the unit that holds it. Macro read and write duties
include the reset and set-up part of the workload run.
