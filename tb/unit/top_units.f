--timescale 1ns/1ps
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/top_reset_ctrl.sv
rtl/input_dist.sv
rtl/merge_fifo.sv
rtl/byte_merge.sv
rtl/top_counters.sv
rtl/cfg_sync.sv
rtl/ahb_regs.sv
rtl/mbist_ctrl.sv
tb/unit/top_units_tb.sv
