# simulator options of the project's own checks
# netlists run from X as zero-delay logic, without the specify blocks of the
# kit's cell models
CHECK_SIM_OPTIONS ?= --threads 2 --timescale 1ns/1ps +define+FUNCTIONAL
CHECK_NETLIST_OPTIONS ?= -nospecify

# timer sessions
CHECK_PNR_OPTIONS ?= -no_init -threads 2 -exit
