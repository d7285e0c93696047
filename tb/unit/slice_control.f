+define+FUNCTIONAL
rtl/demod_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/slice_framer.sv
rtl/slice_input.sv
rtl/slice_reader.sv
rtl/seg_sched.sv
rtl/ctx_ctrl.sv
rtl/slice_restart.sv
rtl/mbist_collar.sv
rtl/byte_pack.sv
rtl/deinterleaver.sv
rtl/demod_slice.sv
tb/unit/slice_control_tb.sv
