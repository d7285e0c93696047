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

# clock tree
# Leaves of at most eight, the library's fanout limit. The tree builder
# balances the band's flops against the slices' own insertion delay, which
# their timing views give, and the fabric tree is then delayed to meet the
# core tree for scan capture.
export CTS_CLUSTER_SIZE = 8
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_balance.tcl

# repair behind the tree
# the hook reads the constraints again and repairs both corners itself
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export SKIP_PIN_SWAP = 1

# routing
# signals stop at TopMetal1, and TopMetal2 carries only the supplies
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_pin_antennas.tcl

# repair on the routed wires
# the global route's own repair is left out, since its routes still overflow
# where the detailed routes later run long, and the repair follows the
# detailed route on extracted wires
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/routed_repair.tcl

# final layout
# filler cells only, since the decap cells break rule M1.b, and the routed
# slices merged into the GDS
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SLICE_GDS ?= $(PROJECT_DIR)/build/layout/demod_slice/final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
