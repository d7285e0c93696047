-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/demod_pkg.sv
rtl/clock_gate.sv
rtl/dfe_tap_file.sv
tb/unit/tap_ring_reference.sv
tb/unit/tap_banks_tb.sv
