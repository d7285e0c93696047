include = ["signoff/demod_slice.limits.toml", "signoff/demod_slice.common.toml"]
design = "designs/demod_slice.json"

[files]
synth = "build/synth/demod_slice/synth.v"
def = "build/layout/demod_slice/final.def"
gds = "build/layout/demod_slice/final.gds"

# bist against stuck ram bits, through the top
[[extra_bench]]
top = "mbist_fault_tb"
files = ["rtl/input_dist.sv", "rtl/ahb_regs.sv", "rtl/cfg_sync.sv", "rtl/merge_fifo.sv", "rtl/byte_merge.sv",
         "rtl/mbist_ctrl.sv", "rtl/top_counters.sv", "rtl/top_reset_ctrl.sv", "rtl/demod.sv", "tb/mbist_fault_tb.sv"]
plusargs = ["+fault=0", "+fault=1", "+fault=2", "+fault=3"]
