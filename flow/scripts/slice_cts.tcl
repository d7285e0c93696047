source $::env(FLOW_SCRIPTS)/channel_gates.tcl
source $::env(FLOW_SCRIPTS)/ram_clock_schedule.tcl
source $::env(FLOW_SCRIPTS)/ram_input_buffers.tcl
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
