# vdcm_decoder

vdcm_decoder is the display stream decoder of a 4K 240 Hz monitor timing
controller. It takes a compressed picture from the link receiver on a 64-bit
valid/ready port, decodes it as two slices of 1,920 pixels with four substream
decoders per slice, and sends 30-bit RGB pixels to the TX PHY on four lanes
with forwarded clocks. It is one flat ASAP7 block with its core at 850 MHz,
about 65,000 placed cells and eight SRAM macros, taken from SystemVerilog RTL
to layout by the project's own Yosys and OpenROAD scripts under make. The
coding follows the structure of VESA VDC-M, but the decoder is not claimed to
conform to VDC-M: the *vdcm_decoder specification* (doc/specification.rst)
defines every code and rule that it decodes.

![Routed layout, run r08](runs/r08_route.png)

The routed block (run r08, M3 to M7 without the supply mesh): the four
line-buffer macros along the north edge in two mirrored pairs, the balance
FIFO macros on the south edge, the link pins west and the lane pins east.

## Status

The block is **not signed off**. The last layout judged whole by the
sign-off command is the first routed layout (run r08), in both modes at SS,
TT and FF: DRC, LVS, routing, antennas, the power grid, IR drop, power,
crossings, equivalence, gate-level simulation, coverage and mutants pass
there, and timing, clock slew and signal slew are open. Every open item is
in signoff/pending with its figure.

Since r08 the flow has changed at the causes of those misses (runs r09 to
r17). Every cell with less than 235 ps of setup slack at SS is swapped to
SLVT after placement, after the tree and at global routing, and the tree
clones every clock gate into leaf clusters, balances the cluster drivers
and repairs hold where setup keeps 100 ps. Each forwarded lane clock passes
a matched delay that centres the lane window at both corners, and the
inputs are buffered. Run r17 (ffa5c10) met setup and hold after global
routing: clk_core +108.0 ps at SS and +0.8 ps of hold at FF, no overflow,
3,507 hold buffers, 7.7% SLVT after the tree, and a clk_core skew of 65.4
ps after the tree. Its detailed routing, extraction and sign-off are
recorded in runs/r17 as far as they ran. The scan chains are now stitched
again along the tree (6945ff4), which took the hold buffers on that tree
from 3,212 to 1,655; that change is not in r17's layout.

The RTL is frozen at ed913ff (runs/index.rst). An RTL change now needs a
reason from a report, a review or a failing test.

## Targets and results

r08 figures are from its sign-off run on the routed layout. r17 figures are
from the flow's own reports after global routing, with both corners loaded,
or from the project's checks after the tree, as each row says, until its
routed layout is judged. SS is 0.63 V and 100 C.

| Target | Limit | r08 (routed, sign-off) | r17 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` | open: slack, clocks, electrical; the rest pass | not run |
| clk_core setup at SS | 0 ps slack | -97.2 ps (354 endpoints) | +108.0 ps after global routing |
| Hold at FF | 0 ps slack | -19.9 ps (39 endpoints) | +0.8 ps after global routing |
| Sustained pixel rate at the lanes | 2.09 Gpixel/s | 2.2002 Gpixel/s | same RTL |
| Lane window, each lane, SS and FF | +-700 ps at the pins | +22.3, +17.4, +18.3 and -17.5 ps of setup at SS, +55.6 ps or more at FF | 48.0 to 55.1 ps of setup at SS and 44.4 to 49.1 ps of hold at FF after global routing, both corners loaded (which reads the lanes low) |
| Forwarded clock spread | 100 ps | 2.8 ps at SS, 2.4 ps at FF | 7.3 ps at SS on the r12 tree (placement) |
| Skew per domain at SS | 80 ps | clk_core 179, clk_px 94, clk_link 17, clk_ring 7 ps (routed) | clk_core 65.4, clk_px 38.5, clk_link 25.7, clk_ring 8.0 ps after the tree |
| Insertion delay at SS | 350 ps on clk_core and clk_px | clk_core 609 ps, clk_px 178 ps (routed) | clk_core 331.1 ps, clk_px 161.6 ps after the tree |
| Hold buffers | about 5,000 | 12,061 | 3,507: 3,212 after the tree and 295 at global routing; 2,813 of the hold cells feed scan inputs |
| SLVT share | 35% of cells | 1.25% | 7.7% after the tree |
| Outline | 1.6:1 at 53% starting utilization | 270.9 x 169.6 um die, 1.597, 52.99% | same |
| M7 reservation | a third of the M7 tracks | 1,408 of 4,232 tracks (33.3%), none used | same floorplan |
| Routing layers | signals M2 to M7, M8 and M9 for power | M2 to M7, 0 router violations | M2 to M7 |
| DRC and LVS | no error beyond a stock block's | 0 violations on 96 of 476 windows; LVS clean | not run |
| Static IR drop | 2.5% per rail | 1.42% VDD, 1.35% VSS | not run |
| Power on the workload at TT | none set | 92.2 mW, 72.6 mW of it in the macros | not run |
| Cells | about 50,000 planned; the limits allow 1.5 x 100,000 | 63,885 synthesized, 63,894 placed, 83,561 routed | 63,969 placed, 68,770 after the tree |
| Coverage | 90% of lines and branches | 99.50% lines, 98.26% branches | 99.50%, 98.26% (r13) |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 100% | 90% and 100% (r13) |
| CI time | 20 minutes | 15.9 minutes (953 s), CI on commit d3a3483 with its parts side by side (29 minutes, 1,737 s, one after another before) | met |

The hand-off views (`make views`) were built and read back on r08's layout.

## Tools

The project needs these installed tools, and uses each where it lies:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS signs the block off |
| Yosys 0.69 (read_slang built in) | synthesis |
| OpenROAD | floorplan, power grid, placement, clock trees, routing |
| Verilator 5 | the top-level testbench and its metastability run |
| Icarus Verilog 13 | the four-state reset simulation |
| KLayout | GDS |
| Python 3.11 (standard library only) | the reference model and test cases |
| ASAP7 from OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) | cells, macros, technology |

## Building

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | side by side: sign-off checks lock, design, bench and mutants (4 cores); synthesis, floorplan, power grid and placement (8 threads), `signoff run --early` on the placed database and the floorplan and scan check; the metastability run |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | one flow stage each, into `build/vdcm_decoder/`; a stage is redone when the content of its inputs changes |
| `make eco` | the timing ECO on the routed database: sizes up clock drivers for slew at TT, buffers output ports that meet logic, repairs slew, setup and hold on the extracted layout and routes the changes; its report is `build/vdcm_decoder/eco_report.txt` |
| `make route` | detailed routing at 14 threads (`DETAIL_ROUTE_THREADS`), the other stages at 8 (`NUM_THREADS`); it runs alone on a 15-core machine |
| `make route ROUTE_SETUP_LIMIT_PS=-100` | detailed routing although setup after global routing misses the default gate of -20 ps |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's checks on the same layout |
| `make views` | the hand-off views from the final database into `build/vdcm_decoder/views/`, each read back by its own tool |
| `make views-fault` | each read-back of the views on a damaged copy, where it must fail |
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
