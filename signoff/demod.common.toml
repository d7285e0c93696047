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

# configuration and status handshakes between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_request", "u_cfg_sync.cfg_ack", "u_cfg_sync.status_request", "u_cfg_sync.status_ack"]
gated_by = ["u_reset_ctrl.register_delay"]
reason = "toggles of the configuration and status handshakes, each into a two-flop synchronizer of the other domain; the hclk ones are cleared by the register file's synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.cfg_hold", "u_cfg_sync.status_hold"]
reason = "held configuration and status words, loaded only when the synchronized toggle changes"

# the register file's clear on hclk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.register_delay"]
modes = ["func", "mbist"]
reason = "core_rst_n enters the hclk domain only through the register file's two-flop copy, whose second stage is the register file's synchronous clear"

# merge FIFO storage
[[allow]]
what = "latch"
names = ["u_byte_merge.g_channel*.u_fifo.g_entry*.g_bit*.u_latch.q"]
reason = "the store of each merge FIFO is a latch array, one clock gate an entry, written from a register and read only once closed"

# register file bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]",
  "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "registers are word-aligned, SEQ is taken like NONSEQ, and no register has a writable field in the write data bits listed"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]"]
reason = "bits that every readable register returns as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the first global placement"

[power]
mode = "func"
# the six TopMetal2 taps of each net, three on the north edge and three on the south
sources.VDD = [
  ["TopMetal2", 20.00, 5.00],
  ["TopMetal2", 1662.88, 5.00],
  ["TopMetal2", 3305.76, 5.00],
  ["TopMetal2", 20.00, 2057.62],
  ["TopMetal2", 1662.88, 2057.62],
  ["TopMetal2", 3305.76, 2057.62],
]
sources.VSS = [
  ["TopMetal2", 841.44, 5.00],
  ["TopMetal2", 2484.32, 5.00],
  ["TopMetal2", 4127.20, 5.00],
  ["TopMetal2", 841.44, 2057.62],
  ["TopMetal2", 2484.32, 2057.62],
  ["TopMetal2", 4127.20, 2057.62],
]

# the band's utilization, which sign-off does not measure: the routed cell
# area over the band's 525,372 um2 (floorplan check), held to the
# specification's 58% within 3 points. It reads higher than the floorplan
# check's figure after scan insertion, by the clock tree and the repairs.
[[goal]]
figure = "band_utilization_pct"
value = "100 * cell_area_um2 / 525372"
min = 55.0
max = 61.0
