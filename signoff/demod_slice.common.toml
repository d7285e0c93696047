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

# the clock muxes and reset bypasses of test mode all stand in the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no clock mux or reset bypass, so test_mode reaches no cell; the port stays in the slice's fixed port list"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the first global placement"

[power]
mode = "func"
# fed only where the top's TopMetal2 combs join the TopMetal1 straps, at each
# strap end's joint nearest the middle of the slice and only where all four
# copies have it (make feed-points)
sources.VDD = [
  ["TopMetal1", 44.80, 1815.18],
  ["TopMetal1", 44.80, 137.16],
  ["TopMetal1", 59.80, 1815.18],
  ["TopMetal1", 59.80, 137.16],
  ["TopMetal1", 104.80, 1815.18],
  ["TopMetal1", 104.80, 137.16],
  ["TopMetal1", 119.80, 1815.18],
  ["TopMetal1", 119.80, 137.16],
  ["TopMetal1", 224.80, 1815.18],
  ["TopMetal1", 224.80, 137.16],
  ["TopMetal1", 239.80, 1815.18],
  ["TopMetal1", 239.80, 137.16],
  ["TopMetal1", 284.80, 1815.18],
  ["TopMetal1", 284.80, 137.16],
  ["TopMetal1", 299.80, 1815.18],
  ["TopMetal1", 299.80, 137.16],
  ["TopMetal1", 344.80, 1815.18],
  ["TopMetal1", 344.80, 137.16],
  ["TopMetal1", 359.80, 1815.18],
  ["TopMetal1", 359.80, 137.16],
  ["TopMetal1", 464.80, 1815.18],
  ["TopMetal1", 464.80, 137.16],
  ["TopMetal1", 479.80, 1815.18],
  ["TopMetal1", 479.80, 137.16],
  ["TopMetal1", 524.80, 1815.18],
  ["TopMetal1", 524.80, 137.16],
  ["TopMetal1", 584.80, 1815.18],
  ["TopMetal1", 584.80, 137.16],
  ["TopMetal1", 644.80, 1815.18],
  ["TopMetal1", 644.80, 137.16],
  ["TopMetal1", 704.80, 1815.18],
  ["TopMetal1", 704.80, 137.16],
  ["TopMetal1", 764.80, 1815.18],
  ["TopMetal1", 764.80, 137.16],
  ["TopMetal1", 884.80, 1815.18],
  ["TopMetal1", 884.80, 137.16],
  ["TopMetal1", 944.80, 1815.18],
  ["TopMetal1", 944.80, 137.16],
]
sources.VSS = [
  ["TopMetal1", 74.80, 1824.18],
  ["TopMetal1", 74.80, 146.16],
  ["TopMetal1", 89.80, 1824.18],
  ["TopMetal1", 89.80, 146.16],
  ["TopMetal1", 134.80, 1824.18],
  ["TopMetal1", 134.80, 146.16],
  ["TopMetal1", 149.80, 1824.18],
  ["TopMetal1", 149.80, 146.16],
  ["TopMetal1", 254.80, 1824.18],
  ["TopMetal1", 254.80, 146.16],
  ["TopMetal1", 269.80, 1824.18],
  ["TopMetal1", 269.80, 146.16],
  ["TopMetal1", 314.80, 1824.18],
  ["TopMetal1", 314.80, 146.16],
  ["TopMetal1", 329.80, 1824.18],
  ["TopMetal1", 329.80, 146.16],
  ["TopMetal1", 374.80, 1824.18],
  ["TopMetal1", 374.80, 146.16],
  ["TopMetal1", 434.80, 1824.18],
  ["TopMetal1", 434.80, 146.16],
  ["TopMetal1", 449.80, 1824.18],
  ["TopMetal1", 449.80, 146.16],
  ["TopMetal1", 494.80, 1824.18],
  ["TopMetal1", 494.80, 146.16],
  ["TopMetal1", 554.80, 1824.18],
  ["TopMetal1", 554.80, 146.16],
  ["TopMetal1", 674.80, 1824.18],
  ["TopMetal1", 674.80, 146.16],
  ["TopMetal1", 734.80, 1824.18],
  ["TopMetal1", 734.80, 146.16],
  ["TopMetal1", 794.80, 1824.18],
  ["TopMetal1", 794.80, 146.16],
  ["TopMetal1", 854.80, 1824.18],
  ["TopMetal1", 854.80, 146.16],
  ["TopMetal1", 914.80, 1824.18],
  ["TopMetal1", 914.80, 146.16],
  ["TopMetal1", 974.80, 1824.18],
  ["TopMetal1", 974.80, 146.16],
]
