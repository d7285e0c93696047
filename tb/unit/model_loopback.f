model/demod_model_pkg.sv
model/vsb_tx_pkg.sv
tb/unit/model_loopback_tb.sv
