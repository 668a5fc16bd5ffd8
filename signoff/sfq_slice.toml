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
