include = "signoff/vdcm_decoder.limits.toml"
design = "design.json"
patience = 4

# database to judge; a partial run can name an earlier stage, e.g. -D stage=3_place
[vars]
stage = "6_final"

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

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement"

[power]
workload = "test=workload"

# deliberate faults for the project's own checks
[[fault]]
patch = "tests/faults/reconvergent_snapshot.patch"
command = "make meta"
says = "meta: FAILED"

[[fault]]
patch = "tests/faults/unreset_link_pointer.patch"
command = "make xcheck"
says = "XCHECK FAIL"
