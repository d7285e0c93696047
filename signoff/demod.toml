include = "signoff/demod.limits.toml"
design = "design.json"
patience = 3

[vars]
slice_views = "build/layout/demod_slice/abstract"

[files]
synth = "build/synth/demod/synth.v"
def = "build/layout/demod/final.def"
gds = "build/layout/demod/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demod_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/demod_mbist.sdc"]

# capture runs every flop on the scan clock, like shift
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# port budgets that the specification leaves to the block
[[timing.port]]
name = "core_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]

# the tester, a quarter of the scan period from the edge
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads where the chip gives none
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "demod_slice"
lef = "$slice_views/demod_slice.lef"
gds = "build/layout/demod_slice/final.gds"
lib = { slow = "$slice_views/demod_slice_slow.lib", typical = "$slice_views/demod_slice_typ.lib", fast = "$slice_views/demod_slice_fast.lib" }

# configuration and status handshakes between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_request", "u_cfg_sync.cfg_ack", "u_cfg_sync.status_request", "u_cfg_sync.status_ack"]
reason = "toggles of the configuration and status handshakes, each into a sync_2ff of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.cfg_hold", "u_cfg_sync.status_hold"]
reason = "held configuration and status words, loaded only when the synchronized toggle changes"

# the register file's reset on hclk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "core_rst_n enters the hclk domain only through the reset_sync of the register file"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the first global placement"

[power]
mode = "func"
