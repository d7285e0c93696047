--timescale 1ns/1ps
+define+FUNCTIONAL
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/demod_pkg.sv
rtl/sram_512x64.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_2ff.sv
rtl/sync_2ff_clear.sv
rtl/slice_framer.sv
rtl/slice_input.sv
rtl/slice_reader.sv
rtl/seg_sched.sv
rtl/ctx_ctrl.sv
rtl/dfe_lane.sv
rtl/dfe_tap_file.sv
rtl/dfe_slicer.sv
rtl/dfe_training.sv
rtl/dfe_core.sv
rtl/trellis_dec.sv
rtl/byte_pack.sv
rtl/deinterleaver.sv
rtl/mbist_collar.sv
rtl/slice_restart.sv
rtl/demod_slice.sv
rtl/input_dist.sv
rtl/ahb_regs.sv
rtl/cfg_sync.sv
rtl/store_latch.sv
rtl/merge_fifo.sv
rtl/byte_merge.sv
rtl/mbist_ctrl.sv
rtl/top_counters.sv
rtl/top_reset_ctrl.sv
rtl/demod.sv
model/vsb_tx_pkg.sv
model/demod_model_pkg.sv
tb/demod_tb_pkg.sv
tb/ram_model.sv
tb/unit/register_reset_tb.sv
