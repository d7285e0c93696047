--timescale 1ns/1ps
+define+FUNCTIONAL
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/sync_2ff.sv
rtl/sync_2ff_clear.sv
rtl/top_reset_ctrl.sv
rtl/input_dist.sv
rtl/clock_gate.sv
rtl/store_latch.sv
rtl/merge_fifo.sv
rtl/byte_merge.sv
rtl/top_counters.sv
rtl/cfg_sync.sv
rtl/ahb_regs.sv
rtl/mbist_ctrl.sv
tb/unit/top_units_tb.sv
