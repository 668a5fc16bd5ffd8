# Sign-off configuration of the slice, as implemented
include = "signoff/sfq_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sfq_slice.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sfq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfq_slice.sdc"]

# Ports: the drivers and loads that the constraints set. The shift-mode budgets repeat the locked function-mode ones,
# because the constraints keep the same port delays in both modes.
[[timing.port]]
name = "enq_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The scan ports get a fifth of their chain's period in the constraints, in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# macros of the release-applied kit
[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/lef/fakeram7_128x64.lef"
lib = { typical = "build/kit/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

