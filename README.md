# vdcm_decoder

vdcm_decoder is the display stream decoder of a 4K 240 Hz monitor timing
controller. It decodes a compressed picture from a 64-bit valid/ready link
port as two slices of 1,920 pixels and sends 30-bit RGB pixels to the TX PHY
on four lanes with forwarded clocks. It is one flat ASAP7 block of about
73,000 cells and eight SRAM macros, with clk_core at 850 MHz or, from release
1.1, at 1.0 GHz, taken from SystemVerilog to GDS by the project's own Yosys
and OpenROAD scripts. The coding follows the structure of VESA VDC-M, but the
decoder is not claimed to conform to VDC-M. The
[vdcm_decoder specification](doc/specification.rst) defines every code and
rule that it decodes.

<img src="runs/r38_route.png" width="450" alt="Routed layout of run r38">

*Run r38, release 1.4's routed layout, with the line buffer macros along the
north edge and the balance FIFO macros along the south edge.*

## Status

| Release | clk_core | Layout | Release commit | Status |
|---|---|---|---|---|
| 1.0 | 850 MHz (`func`) | run [r22](runs/r22_clean_checkout.rst) | eed0b28 | signed off |
| 1.1 | 1.0 GHz (`func_1g`) and 850 MHz (`func`) | run [r30](runs/r30_hold_margin_stage.rst) | bb75671 | signed off |
| 1.2 | as release 1.1, 10% less power | run [r32](runs/r32_balance_fifo_clock_gates.rst) | 9868b8a | signed off |
| 1.3 | as release 1.2, an UPDATE with out-of-range values refused (FLAGS bit 1) | run [r35](runs/r35_release_1_3_one_commit.rst), an ECO on release 1.2's layout, first built as run [r34](runs/r34_functional_eco.rst) | 2455fb0 | signed off |
| 1.4 | as release 1.3, with a slice hang at block-row ends and a link transfer at the link domain's reset edge mended | run [r38](runs/r38_request_queue.rst), a new layout at 53.48% starting utilization (first laid out as runs [r36](runs/r36_pass_queue_layout.rst) and [r37](runs/r37_scan_head.rst) at 58.4%) | none yet | SIGNOFF PASS (run r38), 30 checks with `--release`, 19 views read back |

Releases 1.1 and 1.2 are each one layout signed off in both grades, with
release 1.0's outline, pins and M7 reservation. Release 1.2 gates the balance
FIFO macros' write and read clocks with the enables that the macros sample,
and draws 84.02 mW in `func_1g` and 80.07 mW in `func` on the workload,
against targets of 94.0 and 87.5 mW, 10% under release 1.1. Runs r22, r31
(release 1.1 again), r32 and r35 were built end to end at their release
commits in fresh clones, where the sign-off cannot judge the lock, so the lock was
run in the project's checkout, where it passed.

Release 1.3 is a functional ECO on release 1.2's routed layout: an UPDATE
with PICTURE_ROWS outside 1 to 1,080 or BITS_PER_BLOCK outside 32 to 384
loads nothing and sets FLAGS bit 1. Run r35 built release 1.2's layout, the
ECO and the sign-off at the release commit 2455fb0 in a fresh clone, and
`--release` and `make views` passed too. The ECO's make files
(flow/base.mk, flow/functional_eco.mk) and scripts stay in the tree, and
run at 2455fb0.

Release 1.4 mends two faults of release 1.3's RTL. The demultiplexer queued
waiting passes in eight entries, so a slice could stop for good at a
block-row end on a conforming picture. It now expands each pass into word
requests and queues their substreams in 224 entries, the bound that the
specification's section *Request queue depth* derives. link_ready fell at
the edge at which the link domain enters reset, so a word could transfer
there and be lost, and it is cleared one link edge earlier. Release 1.4 is a
new layout of the whole block in release 1.0's outline. Its first layout (run
r36 and the scan head stage on it, run r37) used a queue of 228 10-bit
passes, passed the sign-off and filled the outline to 58.4%, against the 53%
starting utilization at which it was sized. Run r38 lays out the request
queue with synthesis leaving buffering to placement, at 53.48%.
Its first sign-off failed only on the clock slew at TT of four pins behind
one clock gate (62.2 ps against 60 ps), and the project's clock tree check
on clk_px skew (80.8 ps against 80 ps). The flow's clock trim stage
(flow/clock_trim.tcl, stage 5_8_clock_trim after the scan head stage) mends
both by threshold swaps that move no wire, and the second sign-off gave
SIGNOFF PASS with every project check passing. Placement buffers the netlist
to 55%, about 600 um2 above the starting figure. The starting utilization
meets the floorplan check's 53% +/- 0.5 by about 9 um2, so an RTL change
that adds cells can miss it. `signoff run --release` on r38 passed (30
checks), and `make views -j4` gave 19 views, each read back. r38 was built in the project's checkout, not end to end in a
fresh clone, so release 1.4 has no release commit yet.

Each release stays buildable. To rebuild it, check out its release commit and
run `make signoff`.

## Targets and results

Figures are from the sign-off run, or from the project's checks where a row
says (check), at SS (0.63 V, 100 C) unless a corner is given. Lane, spread and
hold figures are the worst of SS and FF. Macro paths, power and IR drop rest
on typical-only SRAM views and are estimates. [Runs](runs/index.rst) gives the
full figures.

| Target | Specification | Release 1.0 (r22) | Release 1.1 (r30) | Release 1.2 (r32) | Release 1.3 (r35) | Release 1.4 (r38) |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in every mode | PASS in `func` and `shift` | PASS in `func`, `func_1g` and `shift` | PASS in `func`, `func_1g` and `shift` | PASS in `func`, `func_1g` and `shift`, frozen check included | PASS in `func`, `func_1g` and `shift` (29 checks) |
| clk_core setup | 0 ps slack | +110.2 ps | +236.8 ps in `func`, +60.8 ps in `func_1g` | +243.5 ps in `func`, +67.5 ps in `func_1g` | +243.5 ps in `func`, +67.5 ps in `func_1g` | +233.1 ps in `func`, +57.1 ps in `func_1g` |
| Hold | 0 ps slack | +3.6 ps at FF | +12.0 ps at FF | +12.0 ps at FF | +12.0 ps at FF | +11.0 ps at FF |
| Pixel rate at the lanes | 2.09 Gpixel/s | 2.2002 Gpixel/s | 2.2002 Gpixel/s | 2.2002 Gpixel/s | 2.2002 Gpixel/s | 2.2002 Gpixel/s |
| Lane window (check) | 700 ps each side of tx_clk at the pins | setup 164.6 ps, hold 126.7 ps | setup 163.6 ps, hold 124.5 ps | setup 169.6 ps, hold 125.3 ps | setup 169.6 ps, hold 125.3 ps | setup 145.4 ps, hold 116.0 ps |
| Forwarded clock spread (check) | 100 ps | 6.9 ps | 5.5 ps | 3.3 ps | 3.3 ps | 7.0 ps |
| Skew (check) | 80 ps per domain | clk_core 69.5 ps, others 36.9 ps at most | clk_core 76.8 ps, others 38.7 ps at most | clk_core 70.1 ps, others 39.6 ps at most | clk_core 70.1 ps, others 39.6 ps at most | clk_core 73.8 ps, clk_px 73.0 ps, others 14.4 ps at most |
| Insertion delay (check) | 350 ps on clk_core and clk_px | 345.6 ps and 167.9 ps | 326.6 ps and 149.6 ps | 323.0 ps and 144.9 ps | 323.0 ps and 144.9 ps | 327.7 ps and 185.8 ps |
| Clock slew at TT | 60 ps | 55.0 ps | 53.9 ps | 54.1 ps | 54.1 ps | 54.1 ps |
| SLVT share (check) | 35% of cells | 8.50% | 21.53% | 22.47% | 22.46% | 23.39% |
| Outline | 1.6:1 at 53% starting utilization | 270.9 x 169.6 um at 52.99% | release 1.0's (drop-in check) | release 1.0's, fixed in the floorplan (drop-in check) | release 1.2's, unchanged by the ECO (drop-in check) | release 1.0's, at 53.48% starting utilization (floorplan check) |
| Routing and M7 reservation | M2 to M7, a third of the M7 tracks free | 0 violations, none of 1,408 reserved tracks used | the same | the same | the same | 0 violations, none of 1,408 reserved tracks used |
| DRC and LVS | no error beyond a stock block's | pass, the deck ran on 96 of 476 windows | pass | pass | pass | pass |
| Static IR drop | 2.5% per rail | 1.43% | 1.70%, judged in `func_1g` | 1.40%, judged in `func_1g` | 1.40%, judged in `func_1g` | 1.22%, judged in `func_1g` |
| Workload power at TT | from release 1.2, at most 87.5 mW in `func` and 94.0 mW in `func_1g` | 92.55 mW | 97.26 mW in `func`, 104.45 mW in `func_1g` | 80.07 mW in `func`, 84.02 mW in `func_1g` | 80.07 mW in `func`, 84.02 mW in `func_1g` | 82.78 mW in `func`, 87.08 mW in `func_1g` |
| Placed cells | about 50,000 planned, at most 150,000 | 67,851 | 70,289 | 69,937 | 69,956 | 73,496 |
| Coverage | 90% of lines and branches | 99.50% and 98.26% | 99.50% and 98.26% | 99.50% and 98.26% | 99.50% and 98.27% | 99.51% and 98.60% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 100% | 90% and 100% | 93.3% and 100% | 93.3% and 100% | 93.3% and 100% |
| Scan shift and reset simulations (check) | pass | pass | pass | pass | pass | pass |
| CI time | 20 minutes | 1,001 s at c1cc426 | 342 s at ba2ee6d (1,319 s at 12b3783 before the shorter CI placement) | 415 s at 48215c1 | 313 s at d8f316a | 668 s at 7968d4c (local clone, beside r38's route); 1,216 s at 122ab95 beside the `--release` sign-off, not measured alone |

In release 1.0, clk_core's insertion delay is only 4.4 ps under its limit.
The power of release 1.2 rests on the gated balance FIFO clocks. The sign-off
counts no power on the macros' address and data pins (see Open items), and
with that 0.78 mW added the power is 80.85 and 84.80 mW. On release 1.4's
layout (r38) that part is 0.82 mW in each grade, and the power with it is
83.59 mW in `func` and 87.90 mW in `func_1g`.

## Open items

signoff/pending holds the row mutant_survivors, which release 1.0 left open
and which follows the draws of the current RTL. The default draw catches 28
of 30 mutants and all 20 in control logic. Its mutant 25 is proved
equivalent by `make mutant-proofs`, and mutant 26 (raster_row bit 9) is
caught only by `make tall`, a run of about 110 s kept out of the bench's run
list. The `--seed 1` draw catches 28 of 30 and 19 of 20, and `make
mutant-proofs` proves its survivors 27, 28 and 104, 28 under the
demultiplexer's credit loop and 27 and 104 under picture-start conditions
argued from the RTL.

A second row, power_macro_bus_pins, is a fault of the sign-off command: its
power check counts no internal power on the macros' address and data pins,
whose Liberty energy stands on bus groups. On release 1.1's layout that part
is 0.78 mW in each grade. `make power-breakdown` computes it from the check's
own activity and Liberty and stands in, and the run records give the power
with it added.

The locked limits set the lane windows against the pins for `func` and
`shift` only, and no other file may do so. The `func_1g` lane entries of the
sign-off configuration therefore count their window from the mean clock
arrival. The project's lane check judges the window at the pins in both grades
(run r26).

## Tools

You need the installed `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS signs the block off. The flow and tests also
need Yosys 0.69 with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13,
SymbiYosys (sby) with Yices, KLayout, Python 3.11 with its standard library
only, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it installs make,
patch, Python 3 and coreutils where they are missing. It runs three jobs side
by side: the sign-off checks that need no layout (lock, design, bench, mutants
and coverage), the flow through placement with its early sign-off and
floorplan check (which passes a miss only while signoff/pending lists it, and
prints it as OPEN), and the metastability run at both grades (clk_core at
1.176 ns and 1.0 ns) followed by the mutant proofs and the expansion wait run.

`make signoff` synthesizes rtl/, runs the flow from the floorplan to the
final stage, then the whole sign-off and the project's checks. Each stage is
redone when its inputs' content changes, and `make finish` finishes the scan
head stage's database unless FINISH_DB names another. `make views`
writes and reads back the hand-off views. `make power-breakdown` splits the
sign-off's workload power by macro pin, clock, unit and threshold voltage in
both grades, and `make power-stage` estimates it before detailed routing.
`make bench`, `checks`, `meta`, `xcheck`, `scan_shift` and `tall` run the
tests one at a time, and each check has a fault target that must fail on a
damaged copy. The bench's row_end run also decodes the expand_wait picture,
in which blocks must wait for the demultiplexer to expand the pass before
them. `make expand_wait` runs that picture alone with a monitor that counts
the waits and the fullest request queue, fails unless both occur, and then
fails a copy on which a block completes without waiting. The build goes to `build/`, which may be a link, and nothing
under it is committed.

## Documents

- [vdcm_decoder specification](doc/specification.rst)
- [vdcm_decoder interface](doc/interface.rst)
- [vdcm_decoder integration notes](doc/integration.rst)
- [vdcm_decoder design review](doc/design_review.rst)
- [Runs](runs/index.rst), the table of runs and their records
- [signoff/pending](signoff/pending), the open sign-off items
