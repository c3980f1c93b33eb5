include = "signoff/vdcm_decoder.limits.toml"
design = "design.json"
patience = 4

# database to judge; a partial run can name an earlier stage, e.g. -D stage=3_place
[vars]
stage = "6_final"
# the mode and workload whose power is judged: func_1g by default; the 850 MHz grade's with
# -D power_mode=func -D power_workload=test=workload
power_mode = "func_1g"
power_workload = "test=workload +period_ns=1.0"

[files]
synth = "build/vdcm_decoder/synth.v"
odb = "build/vdcm_decoder/$stage.odb"
gds = "build/vdcm_decoder/6_final.gds"

# macro models written for this project
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the 1.0 GHz grade: func with clk_core at 1,000 ps
[[mode]]
name = "func_1g"
sdc = ["constraints/func_1g.sdc", "constraints/func.sdc"]

# Limits of the 1.0 GHz grade, from the specification's section on speed grades
# The locked limits bind func and shift. In func_1g, clk_core runs at 1,000 ps with the uncertainties of
# func, and every other clock and port budget is as in func.
[[timing.clock]]
name = "clk_core"
modes = ["func_1g"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_px"
modes = ["func_1g"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "tx_clk*"
modes = ["func_1g"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk_link"
modes = ["func_1g"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk_ring"
modes = ["func_1g"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# The lane window: 700 ps each side of each lane's tx_clk, at the pins, as in func. The locked limits set
# these budgets against the pins (against = "pin"), and the sign-off's lock lets no other file set that, so
# here they count from the mean clock arrival, the default. The lanes are launched in clk_px and timed
# against tx_clk, which the grade does not change, and func_1g reads the same lane constraints as func,
# where the locked entries judge them at the pins; the project's lane check measures the window at the
# pins (README, open items).
[[timing.port]]
name = "tx_data*"
modes = ["func_1g"]
output_ns = [-0.7, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tx_valid*"
modes = ["func_1g"]
output_ns = [-0.7, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "link_*"
modes = ["func_1g"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func_1g"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func_1g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func_1g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tx_clk*"
modes = ["func_1g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func_1g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func_1g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement"

# clock-domain crossings
# The functional entries apply in func and func_1g. In shift, test_mode passes the raw reset pins around their
# synchronizers, and that mode has an entry of its own below.

# link FIFO, clk_link and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["link.write_pointer_sync[*].sync.d_reg"]
to = ["link.write_pointer_sync[*].sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The link FIFO write pointer is Gray coded in clk_link and enters clk_core through one sync_2ff per bit, so the core sees at most one bit change at a time."

[[crossing]]
scheme = "synchroniser"
from = ["link.read_pointer_sync[*].sync.d_reg"]
to = ["link.read_pointer_sync[*].sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The link FIFO read pointer is Gray coded in clk_core and enters clk_link through one sync_2ff per bit, where it decides link_ready."

[[crossing]]
scheme = "qualified"
from = ["link.entry_word[*]_reg"]
to = ["link.head_data[*]_reg", "link.head_start_reg"]
modes = ["func", "func_1g"]
reason = "A link FIFO entry is written in clk_link and stays unchanged until it is read. The core loads it into the head word through a clock gate enabled only while the synchronized write pointer shows the entry filled."

# lane FIFO, clk_core and clk_px
[[crossing]]
scheme = "synchroniser"
from = ["pointers.write_pointer_sync[*].sync.d_reg"]
to = ["pointers.write_pointer_sync[*].sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The single lane FIFO write pointer, shared by all four lanes, is Gray coded in clk_core and enters clk_px through one sync_2ff per bit."

[[crossing]]
scheme = "synchroniser"
from = ["pointers.read_pointer_sync[*].sync.d_reg"]
to = ["pointers.read_pointer_sync[*].sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The single lane FIFO read pointer is Gray coded in clk_px and enters clk_core through one sync_2ff per bit, where it decides when the FIFO is full."

[[crossing]]
scheme = "qualified"
from = ["lane[*].pixel.entry_word[*]_reg"]
to = ["tx_data[*]_reg"]
modes = ["func", "func_1g"]
reason = "A lane FIFO entry is written in clk_core and stays unchanged until it is read. The lane output registers load it through a clock gate enabled by read_enable, which is high only while the synchronized write pointer shows the entry filled."

# configuration ring, clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["ring.update_sync.d_reg"]
to = ["ring.update_sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The update toggle is a single clk_ring bit, inverted by an UPDATE write or by a rise of the ring's copy of core ready, and enters clk_core through sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["ring.snapshot_rows[*]_reg", "ring.snapshot_bits[*]_reg", "ring.snapshot_valid_reg"]
to = ["ring.pending_rows[*]_reg", "ring.pending_bits[*]_reg"]
modes = ["func", "func_1g"]
reason = "The snapshot and its valid bit change only in the ring cycle that inverts the update toggle. The core copies them into its pending configuration through a clock gate enabled by the toggle change after sync_2ff, within five clk_core cycles, which is less than one clk_ring period."

[[crossing]]
scheme = "synchroniser"
from = ["ring.core_ready_reg"]
to = ["ring.core_ready_sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "Core ready is a single clk_core bit, set in the first cycle after the core leaves reset, and enters clk_ring through sync_2ff. It follows the core's synchronized reset, but it is a plain level to the ring, which only looks for its rise."

[[crossing]]
scheme = "synchroniser"
from = ["ring.status_request_reg"]
to = ["ring.status_request_sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The status request is a single clk_ring bit of the level handshake for the picture count, and enters clk_core through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["ring.status_ack_reg"]
to = ["ring.status_ack_sync.first_stage_reg"]
modes = ["func", "func_1g"]
reason = "The status acknowledge is a single clk_core bit of the level handshake for the picture count, and enters clk_ring through sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["ring.pictures_hold[*]_reg"]
to = ["ring.pictures_copy[*]_reg"]
modes = ["func", "func_1g"]
reason = "The core loads the picture count into the hold register only while request and acknowledge differ. The ring copies it through a clock gate enabled once the synchronized acknowledge equals request, so the hold register is still while the ring takes it."

# resets
# Where reset_sync has no delay, its second stage is also its early output, and synthesis names the flop
# after that output (ahead_reg), so the pixel and ring entries end there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_px_n"]
to = ["core_reset.first_stage_reg", "core_reset.retime.d_reg", "link_reset.first_stage_reg", "link_reset.retime.d_reg", "px_reset.first_stage_reg", "px_reset.ahead_reg"]
modes = ["func", "func_1g"]
reason = "The three asynchronous data-path reset pins form one reset request, which clears only the two asynchronous-reset flops of the reset_sync in each of the core, link and pixel domains. Each domain leaves reset through them and asserts and releases it through the sync_2ff that follows, on its own clock edges."

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["ring_reset.first_stage_reg", "ring_reset.ahead_reg"]
modes = ["func", "func_1g"]
reason = "The asynchronous ring reset pin clears only the two asynchronous-reset flops of the ring domain's reset_sync, and the sync_2ff that follows asserts and releases the ring's reset on clk_ring edges."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "rst_px_n", "rst_ring_n"]
modes = ["shift"]
reason = "In shift, test_mode is 1 and each reset_sync passes its raw reset request to the synchronous reset logic of its whole domain, so the pins reach flops beyond the synchronizers. The pins are held high while the chains shift, and the shift constraints bound these paths to 1,176 ps."

# Power and static drop are judged in func_1g, where the block draws most, with the workload's clk_core at
# the mode's 1,000 ps: the bench reads the first +period_ns, so this one stands ahead of the 1.176 ns that
# the sign-off appends.
[power]
mode = "$power_mode"
workload = "$power_workload"

# Workload power of release 1.2 in func_1g at TT, the macros' allowance included, from the specification's
# power targets (10% under release 1.1's 104.45 mW). The 850 MHz grade's 87.5 mW is judged by the power
# check alone in func.
[[goal]]
figure = "power_mw"
max = 94.0

# deliberate faults for the project's own checks
[[fault]]
patch = "tests/faults/reconvergent_snapshot.patch"
command = "make meta"
says = "meta: FAILED"

[[fault]]
patch = "tests/faults/binary_pointer.patch"
command = "make meta"
says = "meta: FAILED"

[[fault]]
patch = "tests/faults/unreset_link_pointer.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# A project of over 3 GB is copied without its built files of over 1 MB unless a fault needs them: without
# the final database and the views, make check-dropin would build the abstract again over the damage
# (run r29).
[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py"
command = "make check-dropin"
says = "DROPIN FAIL"
needs = ["build/vdcm_decoder/6_final.odb", "build/vdcm_decoder/views/vdcm_decoder.lef",
  "build/vdcm_decoder/views/vdcm_decoder_pins.csv", "build/vdcm_decoder/views/vdcm_decoder.v",
  "build/vdcm_decoder/views/vdcm_decoder_physical.v"]
