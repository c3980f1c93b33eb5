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

![Placed layout, run r07](runs/r07_place.png)

The placed block (run r07): the four line-buffer macros along the north
edge in two mirrored pairs, the balance FIFO macros on the south edge, the
link pins west and the lane pins east.

## Status

The block is **not signed off**. The sign-off command has been run for lock,
design, bench, coverage and mutants, which pass, and in its early form on the
placed database, which passes. The flow has reached the clock tree (run r04)
and global routing (run r05), where it overflows, so there is no routed
database, GDS or whole sign-off run yet. Every open item is in
signoff/pending. The RTL is not frozen.

The placed timing at the core clock was within 5% of the period on the first
RTL (r02, -52 ps). A single timing-driven placement pass, taken to save
time, and the fanout of the prediction loop's select register cost 296 ps at
placement (r03). With both fixed, the placed clk_core slack is +15.7 ps (r07).

## Targets and results

Figures before the clock tree use ideal clocks. SS is 0.63 V and 100 C.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` | not run whole; early run passes | r03 |
| clk_core setup at SS | 0 ps slack (5% of the period at placement) | +15.7 ps placed on the current RTL; -10.1 ps after the clock tree on the r02 database | r07, r04 |
| Hold at FF | 0 ps slack | -47.6 ps after the clock tree | r04 |
| Sustained pixel rate at the lanes | 2.09 Gpixel/s | 2.2002 Gpixel/s | r06 |
| Lane window, each lane, SS and FF | +-700 ps at the pins | met, 23.8 ps least setup margin | r04 |
| Forwarded clock spread | 100 ps | 0.8 ps at SS, 1.0 ps at FF | r04 |
| Skew per domain at SS | 80 ps | clk_core 139, clk_px 91, clk_link 15, clk_ring 6 ps | r04 |
| Insertion delay at SS | 350 ps on clk_core and clk_px | clk_core 555 ps, clk_px 174 ps | r04 |
| SLVT share | 35% of cells | 0.97% | r04 |
| Outline | 1.6:1 at 53% starting utilization | 270.9 x 169.6 um die, 1.597, 52.99% | r07 |
| M7 reservation | a third of the M7 tracks | 1,408 of 4,229 tracks (33.3%) | r03 |
| Routing layers | signals M2 to M7, M8 and M9 for power | not routed yet | r05 |
| Static IR drop | 2.5% per rail | not measured | - |
| Cells | about 50,000 planned; the limits allow 1.5 x 100,000 | 63,893 synthesized, 63,894 placed, 78,747 after hold repair (r02 database) | r07, r04 |
| Coverage | 90% of lines and branches | 99.50% lines, 98.26% branches | r06 |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 100% | r06 |
| CI time | 20 minutes | about 40 minutes | r03 |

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
| `make ci` | sign-off checks lock, design, bench and mutants; synthesis, floorplan, power grid and placement; `signoff run --early` on the placed database; the floorplan and scan check; the metastability run |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, into `build/vdcm_decoder/`; a stage is redone when the content of its inputs changes |
| `make bench` | the top-level testbench runs of `design.json` |
| `make meta` | the same runs with the late-capture model of `sync_2ff` |
| `make meta_fault` | the metastability run on a copy with a reconvergent crossing, which must fail |
| `make xcheck` | four-state reset simulation in Icarus |
| `make bench_width4` | the bench at RECON_WIDTH 4 |
| `make cases` | writes the test cases from the reference model |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and the
  derivation of the main sizes and margins.
- doc/interface.rst: ports, registers, and the outcome wherever requests meet.
- doc/design_review.rst: the review of the plan and what covers each finding.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open sign-off item with its figure.
