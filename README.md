# vdcm_decoder

vdcm_decoder is the display stream decoder of a 4K 240 Hz monitor timing
controller. It takes a compressed picture from the link receiver on a 64-bit
valid/ready port, decodes it as two slices of 1,920 pixels with four substream
decoders per slice, and sends 30-bit RGB pixels to the TX PHY on four lanes
with forwarded clocks. It is one flat ASAP7 block with its core at 850 MHz
(release 1.0) and at 1.0 GHz (release 1.1, on a new layout of the same
outline and pins that is signed off in both grades, run r30), with
about 70,000 placed cells and eight SRAM macros, taken from SystemVerilog RTL
to layout by the project's own Yosys and OpenROAD scripts under make. The
coding follows the structure of VESA VDC-M, but the decoder is not claimed to
conform to VDC-M: the *vdcm_decoder specification* (doc/specification.rst)
defines every code and rule that it decodes.

![Routed layout, runs r20 and r22](runs/r20_route.png)

The released layout (run r20, rebuilt identically from a clean checkout as
r22; M3 to M7 without the supply mesh): the four line buffer RAMs along the
north edge in two mirrored pairs, the balance FIFO register files along the
south edge, the link pins west, the lane pins east, the ring pins north and
the scan pins south.

## Status

**Release 1.0** (850 MHz, mode `func`) is the layout of run r22, release
commit eed0b28: `make signoff SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder, which ran every stage from synthesis to GDS from
committed files in 2 h 30 min and rebuilt r20's layout exactly (the same
routed database, DEF and netlist, and GDS of the same geometry). The
sign-off of that run, at commit 8b38dee, gave **SIGNOFF PASS** in `func` and
`shift` at SS, TT and FF (29 checks passed), and the project's checks passed
on the same layout; `signoff run signoff/vdcm_decoder.toml --release` gave
SIGNOFF PASS with 30 checks, and `make views` built and read back every view
(runs/r22_clean_checkout.rst). Release 1.0 stays buildable: check out
eed0b28 and run `make signoff`.

**Release 1.1**, a 1.0 GHz speed grade of clk_core (mode `func_1g`) on the
same outline, pins, supply pins and M7 reservation, signed off beside the
850 MHz grade, is the layout of run r30 (runs/r30_hold_margin_stage.rst),
release commit bb75671. r30 is `make` in a fresh clone with an empty
build folder, started at commit 12b3783 and brought to commit 39c5256 by
pulls made before make reached each changed stage, so that every stage ran
once from committed files. At 1a78574 make in that clone placed again,
because the placement's input stamp names a new CI setting, wrote the same
placed database byte for byte, and so ran no later stage; `make views` had
nothing to rebuild. `make signoff SIGNOFF_ARGS=--record` at 39c5256 gave
**SIGNOFF PASS** in `func`, `func_1g` and `shift` at SS, TT and FF (28
checks passed; the lock is not judged in a clone without locked files beside
it, and passed in the project's checkout, `signoff run ... --only lock`), and
every project check passed on the same layout: setup +60.8 ps at SS at
1,000 ps (+236.8 ps on clk_core at 1,176 ps), hold +12.0 ps at FF, clock
slew 53.9 ps at TT, 21.53% SLVT, clk_core insertion 326.6 ps and skew
76.8 ps (check), no routing marker, and the drop-in check against release
1.0. `make views` built and read back all 19 views, both grades' Liberty
and SDC among them. `signoff run signoff/vdcm_decoder.toml --release` on
the same layout then gave **SIGNOFF PASS** with 29 checks (the record among
them, against runs/signoff.csv of the sign-off run), and again at the
release commit bb75671 in the same clone (29 checks). signoff/pending holds
only what release 1.0 left open (mutant_survivors).

The flow implements against `func_1g` from the floorplan on. Release 1.0's
layout misses 1,000 ps by 57 ps on 168 endpoints, all long chains of LVT
cells (r23). r25 to r27 closed 1,000 ps with the SLVT rule by cone, the
clock trunks on M5 to M7 and a stage that delays the earliest clk_core
branches by threshold swaps; r27 was signed off in both grades with hold at
+3.7 ps at FF. r28 to r30 were the three attempts at keeping the hold margin
that repair sees through routing: a hold round after the ECO (r28, +6.3 ps
routed against 12.0 in repair), the skew stage before it with the trunks
kept (r29, +8.0 ps, and 34 spacing markers beside the kept trunks), and
r30, whose round times the changed nets from their global routes (+7.4 ps
routed: those routes read 10% more load than placement) and then, after the
last route, swaps cells of every endpoint under the margin to their RVT
twins, which moves no wire: the routed hold margin is +12.0 ps, the margin
that this last repair reads.

The locked limits set the lane windows against the pins for `func` only,
and only they may do so: the `func_1g` lane entries in
signoff/vdcm_decoder.toml count their window from the mean clock arrival,
and the project's lane check judges the window at the pins in both grades
(runs/r26_trunk_layers.rst).

CI (`.ci/run`) has a 20-minute target. The landing CI of commit 1e4e4cb
passed in 1,169 s and that of 12b3783, with the same CI work, in 1,319 s,
over the target. In a fresh clone at 39c5256 with an empty HOME, here, the
three branches of `make ci` took 635 s (the flow through placement), 192 s
(the sign-off checks) and 64 s (the metastability run and the mutant
proofs), side by side: the flow is the long branch, and global placement
took 315 s of its placement's 418 s. CI now places with global placement
neither timing nor routability driven (`PLACE_GP_DRIVEN=0`), modes whose
result neither the early run (constraints and taps) nor the floorplan and
scan check judges: placement, the early
run and the floorplan check then took 235 s in place of 510 s, and every
check passed; `.ci/run` in a fresh clone at 1a78574 with an empty HOME
passed in 363 s, here. The landing CI times the change on its own machine.
The flow's own placement is unchanged.

Closure took three routed layouts (runs/index.rst). r18 routed the
re-stitched scan chains clean in seven iterations and met setup by 119 ps,
and its sign-off left four hold endpoints, clock slew at TT on 263 pins, 85
slew pins and five unbuffered scan_out ports. The ECO stage now sizes up
clock gates for slew at TT, buffers output ports driven by logic and
repairs slew, setup and hold on the extracted layout; r19 ran it at a 4 ps
hold margin and came out of its full reroute at -3.1 ps on two endpoints,
and r20 at 12 ps met everything. The causes and fixes of each class are in
the run records r09 to r20, and r22 records the rebuild from a clean checkout.

Open: mutant 24 of the default draw (raster_row bit 9) is caught only by
`make tall`, a run of over 70 s kept out of the bench's run list, so the
sign-off's mutant draw still lists it as a survivor (signoff/pending).
The four survivors of the sign-off's `--seed 1` draw are proved equivalent
by `make mutant-proofs` (runs/r21_mutant_proofs.rst), mutant 8 only while
the ring and data-path resets are kept 47 ns apart, which the specification
does not require.
In release 1.0, clk_core's insertion delay is 4.4 ps under its limit. The SRAM timing
views are typical only, so paths through the macros are estimates.

The RTL is frozen at ed913ff (runs/index.rst). An RTL change now needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are from the sign-off of run r22 (commit 8b38dee, the layout of r20
rebuilt from a clean checkout, with the same figures) unless the row names
the project's own check, which ran by `make signoff` on the same layout. r08,
the first routed layout, is given for comparison. SS is 0.63 V and 100 C.

| Target | Limit | r08 | r22 (release 1.0) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS, TT and FF | FAIL: slack, clocks, electrical | SIGNOFF PASS (29 checks; 30 with `--release`), from a clean checkout |
| clk_core setup at SS | 0 ps slack | -97.2 ps | +110.2 ps (+241.3 ps in shift) |
| Hold, worst corner | 0 ps slack | -19.9 ps | +3.6 ps at FF, +15.5 ps at SS |
| Sustained pixel rate at the lanes | 2.09 Gpixel/s | 2.2002 Gpixel/s | 2.2002 Gpixel/s |
| Lane window, each lane, SS and FF | +-700 ps at the pins | lane 3 -17.5 ps of setup at SS | setup 164.6 to 181.5 ps and hold 126.7 to 128.2 ps at SS, setup 168.3 to 173.0 ps and hold 154.3 to 158.6 ps at FF (check) |
| Forwarded clock spread | 100 ps | 2.8 ps at SS, 2.4 ps at FF | 6.9 ps at SS, 6.5 ps at FF (check) |
| Skew per domain at SS | 80 ps | clk_core 179, clk_px 94 ps | clk_core 69.5, clk_px 36.9, clk_link 26.1, clk_ring 8.4 ps; worst gated branch 10.7 ps (check) |
| Insertion delay at SS | 350 ps on clk_core and clk_px | clk_core 609 ps | clk_core 345.6 ps, clk_px 167.9 ps (check) |
| Clock slew at TT | 60 ps | 153.6 ps | 55.0 ps |
| Hold buffers | about 5,000 | 12,061 | 2,769: 1,655 after the tree, 103 at global routing, 1,011 in the ECO |
| SLVT share | 35% of cells | 1.25% | 8.50% (check) |
| Outline | 1.6:1 at 53% starting utilization | 270.9 x 169.6 um, 1.597, 52.99% | same; 55.06% after routing |
| M7 reservation | a third of the M7 tracks | 1,408 of 4,232 tracks, none used | same (check) |
| Routing layers | signals M2 to M7, M8 and M9 for power | M2 to M7 | M2 to M7, 0 router violations, 532,062 um of wire |
| DRC and LVS | no error beyond a stock block's | pass | pass (0 violations; the deck ran on 96 of 476 windows) |
| Static IR drop | 2.5% per rail | 1.42% VDD | 1.43% |
| Power on the workload at TT | none set | 92.2 mW | 92.55 mW, 72.55 mW of it in the macros |
| Cells | about 50,000 planned; the limits allow 1.5 x 100,000 | 83,561 placed | 63,885 synthesized, 67,851 placed |
| Coverage | 90% of lines and branches | 99.50%, 98.26% | 99.50%, 98.26% |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 100% | 90%, 100% |
| Scan shift and reset simulations | pass | pass | pass on all eight chains; four-state reset pass (check) |
| CI time | 20 minutes | 29 minutes | 16.7 minutes (1,001 s), CI on commit c1cc426 |

### Release 1.1, run r30

Figures of r30's sign-off run (`make signoff SIGNOFF_ARGS=--record` at
39c5256) and of the project's checks on the same layout, for each grade
where they differ; release 1.0's are in the table above, and r27's, the
first layout signed off in both grades, in runs/r27_skew_stage.rst.

| Target | Limit | r30, 850 MHz (`func`) | r30, 1.0 GHz (`func_1g`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in every mode at SS, TT and FF | SIGNOFF PASS (28 checks; the lock passed in the project's checkout) | the same run |
| clk_core setup at SS | 0 ps slack | +236.8 ps | +60.8 ps |
| Hold, worst corner | 0 ps slack | +12.0 ps at FF, +22.7 ps at SS | +12.0 ps at FF, +22.7 ps at SS |
| Lane window, SS and FF | +-700 ps at the pins | setup 163.6 to 182.0 ps, hold 124.5 to 126.5 ps at SS; setup 165.8 to 172.5 ps, hold 155.5 to 157.1 ps at FF (check) | the same: the lanes do not depend on clk_core |
| Forwarded clock spread | 100 ps | 4.5 ps at SS, 5.5 ps at FF (check) | the same |
| Skew per domain at SS | 80 ps | clk_core 76.8, clk_px 38.7, clk_link 31.2, clk_ring 8.2 ps; worst gated branch 4.7 ps (check) | the same |
| Insertion delay at SS | 350 ps on clk_core and clk_px | clk_core 326.6 ps, clk_px 149.6 ps (check) | the same |
| Clock slew at TT | 60 ps | 53.9 ps | the same |
| Hold buffers | about 5,000 | 3,443 hold buffer cells (HB) in the final database, 114 of them from the hold round; 61 cells swapped to RVT for hold after the last route, 48 of them flops | the same |
| SLVT share | 35% of cells | 21.53% (check) | the same |
| Routing | no violation | 0 (sign-off and router), 545,464 um of wire | the same |
| Static IR drop | 2.5% per rail | judged in `func_1g` | 1.70% (VSS), 1.58% (VDD) |
| Power on the workload at TT | none set | 97.26 mW at 1.176 ns, 72.55 mW of it in the macros, 12.61 mW in the clock, 1.33 mW leakage (the power check alone in `func`, `-D power_mode=func -D power_workload=test=workload`) | 104.45 mW at 1.0 ns, 77.38 mW of it in the macros, 14.61 mW in the clock, 1.33 mW leakage |
| Drop-in | release 1.0's outline, pins and M7 reservation | DROPIN PASS: outline, 257 pins with 303 shapes, 89 M7 obstructions around the reserved stripes and 303 rows of the pin order equal release 1.0's (check) | the same layout |
| Cells | 1.5 x 100,000 | 63,885 synthesized, 70,289 placed (fill, taps and macros aside) | the same |

## Hand-off views

`make views` writes them from the final database into
`build/vdcm_decoder/views/` and reads each back with its own tool. They were
built and read back on the layout of r22, in its clean checkout, and on r30's
(19 views, both grades').

| View | File |
|---|---|
| GDS, the macros referenced as the kit provides them | vdcm_decoder.gds |
| LEF abstract, with the reserved M7 tracks open and the M8 and M9 supply pins | vdcm_decoder.lef |
| Liberty timing model, func mode (850 MHz grade), at SS and at FF | vdcm_decoder_SS.lib, vdcm_decoder_FF.lib |
| Liberty timing model, func_1g mode (1.0 GHz grade), at SS and at FF; from release 1.1 | vdcm_decoder_func_1g_SS.lib, vdcm_decoder_func_1g_FF.lib |
| Verilog netlist, without and with physical-only cells | vdcm_decoder.v, vdcm_decoder_physical.v |
| SPEF, one extraction for every corner | vdcm_decoder.spef |
| Standalone SDC for func and shift at SS, TT and FF, and for func_1g from release 1.1 | vdcm_decoder_MODE_CORNER.sdc |
| Pin order: side, layer, position and order of every pin | vdcm_decoder_pins.csv |

## Tools

The project needs these installed tools, and uses each where it lies:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS signs the block off |
| Yosys 0.69 (read_slang built in) | synthesis |
| OpenROAD | floorplan, power grid, placement, clock trees, routing |
| Verilator 5 | the top-level testbench and its metastability run |
| Icarus Verilog 13 | the four-state reset simulation |
| SymbiYosys (sby) with Yices | the equivalence proofs of the surviving mutants |
| KLayout | GDS |
| Python 3.11 (standard library only) | the reference model and test cases |
| ASAP7 from OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) | cells, macros, technology |

## Building

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | side by side: sign-off checks lock, design, bench and mutants (4 cores); synthesis, floorplan, power grid and placement without the SLVT rule and with global placement neither timing nor routability driven (8 threads, `PLACE_SLVT_RULE=0 PLACE_GP_DRIVEN=0`), `signoff run --early` on the placed database and the floorplan and scan check; the metastability run, then the mutant proofs |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `hold`, `hold-vt`, `finish` | one flow stage each, into `build/vdcm_decoder/`; a stage is redone when the content of its inputs changes |
| `make eco` | the timing ECO on the routed database: sizes up clock drivers for slew at TT, buffers output ports that meet logic, repairs slew, setup and hold on the extracted layout and routes the changes incrementally, clearing the nets of any instance where the router stops on DRT-1231 and routing every net again only in the last of `ECO_ROUTE_ATTEMPTS` (5); its report, with the count of nets that the route laid again, is `build/vdcm_decoder/eco_report.txt` |
| `make hold` | the hold round, after the ECO and the skew stage's threshold swaps: repairs hold to the ECO's margin (`ECO_HOLD_MARGIN_PS`, 12 ps) on the ECO's extracted layout, where every net, the clock trunks included, is timed as laid; after each repair the changed nets are routed globally and timed from those routes, and repair runs again where hold still misses (`ECO_HOLD_PASSES`, 3); the buffers are routed with the ECO's route, which lays the clock trunks again; its report, with the count of nets that the route laid again, is `build/vdcm_decoder/hold_summary.txt` |
| `make hold-vt` | after the hold round, the skew stage again (the round's route moves the trunks), then the last repair: every endpoint under the 12 ps hold margin at FF or SS gets cells of its worst hold path, the launching flop last, swapped to their RVT twins, with setup through each swapped cell kept at 5 ps at SS; no wire changes and nothing is routed after it, so the hold it reads is the routed layout's (`build/vdcm_decoder/5_6_hold_vt_swaps.txt`) |
| `make route` | detailed routing at 14 threads (`DETAIL_ROUTE_THREADS`), the other stages at 8 (`NUM_THREADS`); it runs alone on a 15-core machine |
| `make route ROUTE_SETUP_LIMIT_PS=-100` | detailed routing although setup after global routing misses the default gate of -20 ps |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's checks on the same layout |
| `make views` | the hand-off views from the final database into `build/vdcm_decoder/views/`, each read back by its own tool |
| `make views-fault` | each read-back of the views on a damaged copy, where it must fail |
| `make check-dropin` | the drop-in check: the abstract's outline, pin shapes and M7 obstructions and the pin order table of the views against release 1.0's copies in `tests/dropin/` |
| `make dropin-reference DROPIN_RELEASE_VIEWS=...` | writes those copies from the views of a release 1.0 build (how `tests/dropin/` was made) |
| `GRADE_DB=... MODE=func_1g openroad -exit flow/grade_timing.tcl` | setup misses of a database by path class (prediction loop, line buffer reads, balance FIFO reads, bitstream pointer advance, clock gating checks, crossing bounds, the rest by unit), with the stages of each class's worst path; `GRADE_SPEF`, `GRADE_SLACK_PS`, `GRADE_IDEAL_CLOCKS=1` before the tree |
| `make bench` | the top-level testbench runs of `design.json` |
| `make checks` | the project's checks of clock trees, lanes, SLVT share and routed layers on the final database |
| `make check-lanes` | the lane margin report at SS and FF, one corner a session, in `build/checks/lane_margins.rpt` |
| `make checks-faults` | each project check on a damaged copy of a built database, where it must fail |
| `make meta` | the bench runs with the late-capture model of `sync_2ff` |
| `make meta_fault` | the metastability run on a copy with a reconvergent crossing, which must fail (`META_FAULT_PATCH` names the binary lane pointer copy) |
| `make reset_seeds` | the four single-reset runs at eight seeds, with and without the late-capture model |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scan_shift` | shift simulation through all eight scan chains of the final database (`SCAN_SHIFT_ODB` names another) |
| `make scan_shift_fault` | the same on a netlist with chain 3 cut, which must fail on chain 3 alone |
| `make tall` | a 513-block-row picture through the bench (over 70 s), on the RTL and on a copy with raster_row bit 9 stuck at 0, where it must fail |
| `make bench_width4` | the bench at RECON_WIDTH 4 |
| `make mutant-proofs` | k-induction proofs that the survivors 8, 27, 28 and 102 of the sign-off's `--seed 1` draw are equivalent (runs/r21_mutant_proofs.rst) |
| `make mutant-proofs-fault` | the mutant 28 proof on mutant 10, which must end on a counterexample |
| `make cases` | writes the test cases from the reference model |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and the
  derivation of the main sizes and margins.
- doc/interface.rst: ports, registers, and the outcome wherever requests meet.
- doc/integration.rst: integration notes for the chip team.
- doc/design_review.rst: the review of the plan and what covers each finding.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open sign-off item with its figure.
