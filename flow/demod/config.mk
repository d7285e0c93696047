export DESIGN_NAME = demod
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# netlist and constraints from synthesis, with each slice a black box
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/demod/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/demod/synth.sdc

# slices
# the abstract and timing views come from the placed slice
export SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/layout/demod_slice/abstract
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/demod_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SLICE_ABSTRACT)/demod_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_ABSTRACT)/demod_slice_fast.lib
export CORNERS = slow fast

# floorplan
# cells take 58% of the band, and the die is twice as wide as tall
export DIE_AREA = 0 0 4147.2 2062.62
export CORE_AREA = 10.08 11.34 4137.12 2056.32
export SLICE_CHANNEL = 20.16
export SLICE_HALO = 5.0
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_checks.tcl

# placement
# scan chains are stitched once the flops have their places
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# reset trees ahead of the repair, setup repair once the cells are legal
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/reset_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# routing
# signals stop at TopMetal1, and TopMetal2 carries only the supplies
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
