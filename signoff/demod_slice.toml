include = "signoff/demod_slice.limits.toml"
design = "designs/demod_slice.json"

[files]
synth = "build/synth/demod_slice/synth.v"
def = "build/layout/demod_slice/final.def"
gds = "build/layout/demod_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demod_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/demod_slice_mbist.sdc"]

# capture runs every flop on the scan clock, like shift
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# port budgets, which leave the top most of each port path
[[timing.port]]
name = ["smp_*", "cfg_*", "bist_*", "byte_*", "sts_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]

# the top's flops on the scan clock, half its period from the edge
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads where the chip gives none
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the first global placement"

[power]
mode = "func"
