r32: gated balance FIFO macro clocks
====================================

r32 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
9868b8a with an empty build folder, end to end at that one commit. It is the
first attempt at release 1.2's power targets, 94.0 mW in ``func_1g`` and
87.5 mW in ``func``, planned from run r31's breakdown
(runs/r31_release_1_1_one_commit.rst).

.. image:: r32_route.png

What changed
------------

- Each balance FIFO macro's write clock and read clock pass a clock gate of
  their own (ram_balance, behind the clock_gate wrapper, test enable on
  scan_en), enabled by the registered write or read enable that the macro
  samples. r31's breakdown put 20.32 mW (func_1g) and 17.10 mW (func) of the
  balance FIFO clock pins on edges whose enable is low.
- The tree stage keeps each of these gates as the only driver of its macro
  pin, with no buffer under it, sizes it from ICGx4 to ICGx8DC and balances
  it to the median like every cluster driver. The ECO's slew sizing uses the
  same ladder for them.
- After sizing, each clk_core cluster driver with a sink more than 55 ps
  before the latest takes its twin one threshold higher, twice over, so that
  the routed skew is met before the post-route skew stage.
- The die and core are fixed at release 1.0's figures, and the hold round no
  longer times changed nets from their global routes.

Judged before routing
---------------------

The power check extracts routed wires, so before detailed routing it stops
once its workload simulation has written the activity, and
``make power-stage`` estimates the power from that activity with placement
estimates (104.22 mW on r30 against the check's 104.45 mW). In the
development build, at global routing, with no overflow:

=======================================  ===========  ===========  ==========
Global routing                           func_1g mW   func mW      setup ps
=======================================  ===========  ===========  ==========
r30 (release 1.1), for reference         104.45       97.26        +71.5
Gates only                               83.89        79.92        +36.7
Gates and tree threshold passes (r32)    83.80        79.85        +37.4
=======================================  ===========  ===========  ==========

Run on a copy of the check's folder without its activity, the estimate
stops with ``power_estimate: FAIL, .../activity/activity.tcl is missing``
and exit status 1. Setup is clk_core's at SS at 1,000 ps after global
routing and repair. The
worst path runs from the prediction loop to the line buffer's pixel
register, as in r30. The routing stage's gate is -20 ps.

The tree stage made eight ICGx6p67DC gates at the balance FIFO pins and
four macro clock buffers at the line buffers (eight in r30). Its threshold
passes swapped 371 and 86 drivers (clk_core sinks from 267.8 to 337.5 ps,
then 277.3 to 337.5 ps). The project's clock check read 65.0 ps of clk_core
skew on the tree stage's database, against 66.8 ps on r30's.

Routing to GDS
--------------

Detailed routing ended clean. The ECO's route and the hold round's route
each stopped once on DRT-1231 and finished in their second attempt, with
the nets of the stopping instances cleared. The ECO added 645 hold buffers
(428 in r30) to a routed layout that read -19.2 ps of hold at FF, and the
hold round 102 (114 in r30). Both skew stages swapped nothing::

   Skew after 0 swaps: earliest 251.7 ps, latest 318.0 ps, skew 66.3 ps   (after the ECO)
   Skew after 0 swaps: earliest 252.9 ps, latest 323.0 ps, skew 70.1 ps   (after the hold round)

so clk_core's routed skew is within 80 ps before the skew stage, 70.1 ps by
both the skew stage and the project's clock check, with 323.0 ps of
insertion delay. The skew stages stay in the flow although they changed
nothing here, because r30's record shows them changing the result (25 and
31 swaps, from 81.2 to 76.9 ps and to 76.8 ps). The hold stage swapped 60 cells to RVT (hold at FF from
+7.8 to +12.0 ps). The flow took 2 h 29 min beside run r31's sign-off.

Sign-off
--------

``SIGNOFF PASS vdcm_decoder: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, record``, the power goal among the four goals, and
the project's checks passed (clock trees, lanes, SLVT share, routed layers,
floorplan and scan, scan shift, four-state reset, drop-in). The lock passed
in the project's checkout. The power check alone in ``func`` gave 80.07 mW.

=========================================  ===============  ===============
Figure                                     r30 (1.1)        r32
=========================================  ===============  ===============
Power on the workload, func_1g             104.45 mW        84.02 mW
Power on the workload, func                97.26 mW         80.07 mW
Balance FIFO clock pins, func_1g           21.52 mW         1.20 mW
clk_core setup at SS, 1,000 ps             +60.8 ps         +67.5 ps
Hold at FF                                 +12.0 ps         +12.0 ps
clk_core skew (project check)              76.8 ps          70.1 ps
  of it before the skew stage              80.7 ps          70.1 ps
clk_core insertion delay                   326.6 ps         323.0 ps
Clock slew at TT                           53.9 ps          54.1 ps
Lane setup and hold, worst of SS and FF    163.6, 124.5 ps  169.6, 125.3 ps
Forwarded clock spread, worst              5.5 ps           3.3 ps
SLVT share                                 21.53%           22.47%
Static IR drop                             1.70%            1.40%
HB hold buffer cells                       3,443            3,273
  hold buffers ending at macro inputs      369              82
Placed cells                               70,289           69,937
Wire length                                545,464 um       546,727 um
Mutants caught, default draw               90%              93.3%
=========================================  ===============  ===============

The power is 20.43 mW (19.6%) under release 1.1 in ``func_1g`` and
17.19 mW (17.7%) under it in ``func``, against targets of 10%. With the
0.78 mW that the power check leaves out on the macros' bus pins
(signoff/pending, power_macro_bus_pins), it is 84.80 and 80.85 mW. The
breakdown (``make power-breakdown``) in mW, func_1g then func::

   class              r31 func_1g   r32 func_1g   r31 func   r32 func
   macro Liberty          33.38         13.06        28.55      11.45
   clock buffers          12.71         12.62        10.87      10.79
   clock gates             1.90          1.87         1.74       1.71
   flops                   5.46          5.47         5.15       5.16
   logic                   6.88          6.92         6.84       6.89
   hold buffers            0.11          0.07         0.11       0.07
   macro allowance        44.00         44.00        44.00      44.00

The eight balance FIFO clock pins now toggle on 4.8% to 6.4% of clk_core
edges, and draw 1.20 mW together against 21.52 mW. The eight new gates draw
under 0.03 mW. The macro clock arrivals at FF are 189.4 to 194.2 ps against
a flop median of 195.8 ps (r30: 181.4 to 202.9 against 187.6), and the
line buffers' moved from 221.7 to 259.4 ps to 202.1 to 229.2 ps, nearer
the median, which is why far fewer hold buffers end at macro inputs. The
worst hold slack at the macros' inputs is +12.0 to +21.5 ps at FF.

Release
-------

In the same clone, ``signoff run signoff/vdcm_decoder.toml --release`` gave
``SIGNOFF PASS vdcm_decoder: 29 passed; not applicable: lock, frozen,
antenna, rebuilt, levels``, and ``make views`` ended with ``views: PASS,
19 views in build/vdcm_decoder/views, each read back``. ``signoff lock`` in
the project's checkout gave LOCK PASS. ``.ci/run`` in a fresh clone with an
empty HOME passed in 663 s beside these runs. r32 is release 1.2, and its
release commit is 9868b8a; the commits after it change only records and
documents.

What was not checked
--------------------

The tree stage's threshold passes stopped at 60.3 ps of skew by their own
measure, not at their 55 ps target: after two steps the drivers of the
earliest sinks were RVT already. The project's clock check counts a
balance FIFO read clock pin twice in its gated branch table (two sinks for
one pin), since the pin is both a register clock pin and a macro clock pin
there; the skew and insertion figures are not changed by it.

The gated macro clocks are checked by the sign-off's netlist simulation of
the bench and its equivalence check, which compares with scan_en at 0 only.
The power before detailed routing is the project's estimate, not the
check's. The line buffer macros stay ungated, and no tree plan for them was
tried.
