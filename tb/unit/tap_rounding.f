-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/demod_pkg.sv
rtl/clock_gate.sv
rtl/dfe_lane.sv
rtl/dfe_slicer.sv
rtl/dfe_tap_file.sv
rtl/dfe_training.sv
rtl/dfe_core.sv
model/demod_model_pkg.sv
tb/unit/tap_rounding_tb.sv
