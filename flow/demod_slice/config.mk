export DESIGN_NAME = demod_slice
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/demod_slice/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/demod_slice/synth.sdc

# memories
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan
# cells take 53% of the core less the RAMs, keep-outs and pin channels
export DIE_AREA = 0 0 1016.64 1912.68
export CORE_AREA = 4.8 3.78 1011.84 1908.9
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl
export RAM_HALO = 6.0
export RAM_CHANNEL = 80.0
export SOUTH_LANE_WIDTH = 90.0

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_checks.tcl
export SLICE_STRAP_WIDTH = 5.0
export SLICE_STRAP_PITCH = 60.0
export SLICE_STRAP_OFFSET = 10.0
export SLICE_DENSE_WIDTH = 460.0

# placement
# scan chains are stitched once the flops have their places
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# reset trees ahead of the repair, setup repair once the cells are legal
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/reset_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
