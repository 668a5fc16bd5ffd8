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


# Inputs that the specification defines and the slice has no use for
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "enq_data[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which the slave treats alike, no register is wider than 16 bits, and the enqueue event's new flag does not change how its start tag is taken, since every stored tag is judged by its age"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.sync_stage1", "u_core_rst_sync.sync_stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.sync_stage1", "u_fab_rst_sync.sync_stage2"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.sync_stage2", "u_fab_rst_sync.sync_stage2"]
modes = ["func"]
reason = "each domain's released reset enters the other domain only through a two-flop synchronizer in the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req_toggle", "u_cfg_sync.ack_toggle", "u_cfg_sync.core_busy"]
reason = "request and acknowledge toggles of the register crossing, and the core's busy level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_write", "u_cfg_sync.held_addr", "u_cfg_sync.held_wdata"]
to = ["u_cfg_sync.core_write", "u_cfg_sync.core_addr", "u_cfg_sync.core_wdata"]
reason = "held by the fabric half from its request until the acknowledge, and copied when the synchronized request toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.answer_rdata", "u_cfg_sync.answer_error"]
to = ["u_cfg_sync.fab_rdata_q", "u_cfg_sync.fab_error_q"]
reason = "held by the core half from its acknowledge, and copied when the synchronized acknowledge toggle is seen"
