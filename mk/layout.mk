# floorplan, power grid and placement of both levels
LAYOUT_DIR ?= build/layout
# the layout repeats exactly at a fixed thread count; the recorded figures
# (runs/signoff.csv) come from eight
LAYOUT_THREADS ?= 8
LAYOUT_VARIANT ?= base
OPENROAD ?= openroad

SLICE_NETLIST ?= $(SYNTH_OUT)/demod_slice/synth.v
SLICE_SDC ?= $(SYNTH_OUT)/demod_slice/synth.sdc
TOP_NETLIST ?= $(SYNTH_OUT)/demod/synth.v
TOP_SDC ?= $(SYNTH_OUT)/demod/synth.sdc
SLICE_ABSTRACT := $(LAYOUT_DIR)/demod_slice/abstract

# the flow, run for one level: $(call flow,LEVEL[,VARIANT]) TARGETS
# The top's final variant places the routed slices by their own views, and
# the base variant by those of the placed slice.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)/$(1)) \
  FLOW_VARIANT=$(or $(2),$(LAYOUT_VARIANT)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(call flow_results,$(1),$(2))/1_2_yosys.v) \
  SLICE_ABSTRACT=$(abspath $(if $(filter final,$(2)),$(SLICE_VIEWS),$(SLICE_ABSTRACT)))
flow_results = $(LAYOUT_DIR)/$(1)/results/ihp-sg13g2/$(1)/$(or $(2),$(LAYOUT_VARIANT))

# the flow takes the synthesized netlist as its own and must not synthesize again
flow_skip = -o $(abspath $(call flow_results,$(1),$(2))/1_2_yosys.v) \
  -o $(abspath $(call flow_results,$(1),$(2))/1_2_yosys.sdc)

SLICE_RESULTS := $(call flow_results,demod_slice)
TOP_RESULTS := $(call flow_results,demod)
SHARED_SCRIPTS := $(addprefix flow/scripts/,make_tracks.tcl scan_swap.tcl scan_stitch.tcl reset_tree.tcl \
  place_repair.tcl supply_checks.tcl placed_checks.tcl)
SLICE_SCRIPTS := $(SHARED_SCRIPTS) $(addprefix flow/scripts/,slice_floorplan.tcl slice_pdn.tcl slice_pins.tcl)
TOP_SCRIPTS := $(SHARED_SCRIPTS) $(addprefix flow/scripts/,top_floorplan.tcl top_pdn.tcl top_pins.tcl)
PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
CTS_STEPS := do-3_place do-3_place.sdc do-4_1_cts do-4_cts
ROUTE_STEPS := do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
CTS_SCRIPTS := $(addprefix flow/scripts/,cts_repair.tcl fence_repairs.tcl test_modes.tcl)
ROUTE_SCRIPTS := $(addprefix flow/scripts/,route_layers.tcl routed_repair.tcl fence_repairs.tcl test_modes.tcl)

.PHONY: floorplan place slice-floorplan slice-place slice-abstract slice-cts slice-route slice-final slice-views \
	top-floorplan top-place top-cts top-route top-final top-views feed-points \
	floorplan-check check-floorplan layout-images layout-images-routed layout-congestion

floorplan: slice-floorplan top-floorplan

place: slice-place

# each constraints file comes with its netlist
$(SLICE_SDC): $(SLICE_NETLIST)
$(TOP_SDC): $(TOP_NETLIST)

# slice
# a new netlist or constraint starts the level afresh
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC) $(wildcard constraints/*.sdc)
	rm -rf $(addprefix $(LAYOUT_DIR)/demod_slice/,results logs reports objects)
	mkdir -p $(@D)
	cp $(SLICE_SDC) $(@D)/1_2_yosys.sdc
	cp $(SLICE_NETLIST) $@

$(LAYOUT_DIR)/demod_slice/floorplan.done: $(SLICE_RESULTS)/1_2_yosys.v flow/demod_slice/config.mk $(SLICE_SCRIPTS)
	$(call flow,demod_slice) $(call flow_skip,demod_slice) do-1_synth do-floorplan
	touch $@

$(LAYOUT_DIR)/demod_slice/placed.def: $(LAYOUT_DIR)/demod_slice/floorplan.done
	$(call flow,demod_slice) $(call flow_skip,demod_slice) $(PLACE_STEPS)
	$(call flow,demod_slice) run RUN_SCRIPT=$(abspath flow/scripts/placed_checks.tcl) \
	  RUN_LOG_NAME_STEM=3_9_placed_checks PLACED_DIR=$(abspath $(@D))

slice-floorplan: $(LAYOUT_DIR)/demod_slice/floorplan.done

slice-place: $(LAYOUT_DIR)/demod_slice/placed.def

# slice abstract
# the LEF and one timing view a corner, each corner in a session of its own,
# from the placed slice; timing through the slice is then an estimate
$(SLICE_ABSTRACT)/demod_slice.lef: $(LAYOUT_DIR)/demod_slice/placed.def flow/scripts/slice_abstract.tcl
	for corner in slow typ fast; do \
	  $(call flow,demod_slice) run RUN_SCRIPT=$(abspath flow/scripts/slice_abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_DIR=$(abspath $(@D)) || exit 1; \
	done

slice-abstract: $(SLICE_ABSTRACT)/demod_slice.lef

# slice clock tree, routing and final layout
# each stage starts from the database of the one before
SLICE_DIR := $(LAYOUT_DIR)/demod_slice
SLICE_CTS_SCRIPTS := $(CTS_SCRIPTS) $(addprefix flow/scripts/,slice_cts.tcl ram_clock_detach.tcl clock_points.tcl channel_gates.tcl \
  ram_clock_schedule.tcl ram_input_buffers.tcl)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_DIR)/placed.def $(SLICE_CTS_SCRIPTS)
	$(call flow,demod_slice) $(call flow_skip,demod_slice) $(CTS_STEPS)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(call flow,demod_slice) $(call flow_skip,demod_slice) $(ROUTE_STEPS)

$(SLICE_DIR)/final.def: $(SLICE_RESULTS)/5_route.odb
	$(call flow,demod_slice) $(call flow_skip,demod_slice) $(FINAL_STEPS)
	cp $(SLICE_RESULTS)/6_final.def $@
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_DIR)/final.gds

slice-cts: $(SLICE_RESULTS)/4_cts.odb

slice-route: $(SLICE_RESULTS)/5_route.odb

slice-final: $(SLICE_DIR)/final.def

# slice views for the top and for hand-off
# the LEF abstract, a timing view and parasitics for each corner, each corner
# in a session of its own, with the final netlist and constraints
SLICE_VIEWS := $(SLICE_DIR)/views

$(SLICE_VIEWS)/demod_slice.lef: $(SLICE_DIR)/final.def flow/scripts/write_views.tcl
	for corner in fast typ slow; do \
	  $(call flow,demod_slice) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(@D)) VIEWS_MODEL=1 || exit 1; \
	done

slice-views: $(SLICE_VIEWS)/demod_slice.lef

# top
# only this variant is cleared, since the final one is what sign-off
# has read
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(wildcard constraints/*.sdc)
	rm -rf $(foreach folder,results logs reports objects,$(LAYOUT_DIR)/demod/$(folder)/ihp-sg13g2/demod/$(LAYOUT_VARIANT))
	mkdir -p $(@D)
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

$(LAYOUT_DIR)/demod/floorplan.done: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_ABSTRACT)/demod_slice.lef \
    flow/demod/config.mk $(TOP_SCRIPTS)
	$(call flow,demod) $(call flow_skip,demod) do-1_synth do-floorplan
	touch $@

$(LAYOUT_DIR)/demod/placed.def: $(LAYOUT_DIR)/demod/floorplan.done
	$(call flow,demod) $(call flow_skip,demod) $(PLACE_STEPS)
	$(call flow,demod) run RUN_SCRIPT=$(abspath flow/scripts/placed_checks.tcl) \
	  RUN_LOG_NAME_STEM=3_9_placed_checks PLACED_DIR=$(abspath $(@D))

# top, final variant
# It is laid out anew from the floorplan on with the routed slice's views,
# whose abstract carries the antenna areas of the slice pins.
TOP_DIR := $(LAYOUT_DIR)/demod
TOP_FINAL := $(call flow_results,demod,final)

$(TOP_FINAL)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(wildcard constraints/*.sdc)
	rm -rf $(foreach folder,results logs reports objects,$(TOP_DIR)/$(folder)/ihp-sg13g2/demod/final)
	mkdir -p $(@D)
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

$(TOP_DIR)/final_place/placed.def: $(TOP_FINAL)/1_2_yosys.v $(SLICE_VIEWS)/demod_slice.lef \
    flow/demod/config.mk $(TOP_SCRIPTS)
	mkdir -p $(@D)
	$(call flow,demod,final) $(call flow_skip,demod,final) do-1_synth do-floorplan $(PLACE_STEPS)
	$(call flow,demod,final) run RUN_SCRIPT=$(abspath flow/scripts/placed_checks.tcl) \
	  RUN_LOG_NAME_STEM=3_9_placed_checks PLACED_DIR=$(abspath $(@D))

$(TOP_FINAL)/4_cts.odb: $(TOP_DIR)/final_place/placed.def $(CTS_SCRIPTS) flow/scripts/top_clock_balance.tcl
	$(call flow,demod,final) $(call flow_skip,demod,final) $(CTS_STEPS)

$(TOP_FINAL)/5_route.odb: $(TOP_FINAL)/4_cts.odb $(ROUTE_SCRIPTS) flow/scripts/slice_pin_antennas.tcl
	$(call flow,demod,final) $(call flow_skip,demod,final) $(ROUTE_STEPS)

$(TOP_DIR)/final.def: $(TOP_FINAL)/5_route.odb $(SLICE_DIR)/final.gds
	$(call flow,demod,final) $(call flow_skip,demod,final) $(FINAL_STEPS)
	cp $(TOP_FINAL)/6_final.def $@
	cp $(TOP_FINAL)/6_final.gds $(TOP_DIR)/final.gds

# the top's views for hand-off and flat timing: LEF abstract, netlist,
# constraints, and a timing view and parasitics for each corner, each corner
# in a session of its own
$(TOP_DIR)/views/demod.v: $(TOP_DIR)/final.def flow/scripts/write_views.tcl
	for corner in fast typ slow; do \
	  $(call flow,demod,final) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(@D)) VIEWS_MODEL=1 \
	    ADDITIONAL_TYP_LIBS=$(abspath $(SLICE_VIEWS))/demod_slice_typ.lib || exit 1; \
	done

# feed points of the slice's IR run, from the top's grid
$(TOP_DIR)/feed_points.toml: $(TOP_DIR)/final.def flow/scripts/feed_points.tcl
	$(call flow,demod,final) run RUN_SCRIPT=$(abspath flow/scripts/feed_points.tcl) \
	  RUN_LOG_NAME_STEM=feed_points FEED_ODB=6_final.odb FEED_FILE=$(abspath $@)
	cat $@

top-cts: $(TOP_FINAL)/4_cts.odb

top-route: $(TOP_FINAL)/5_route.odb

top-final: $(TOP_DIR)/final.def

top-views: $(TOP_DIR)/views/demod.v

feed-points: $(TOP_DIR)/feed_points.toml

top-floorplan: $(LAYOUT_DIR)/demod/floorplan.done

top-place: $(LAYOUT_DIR)/demod/placed.def

# floorplan and scan check
# it reads each level's placed DEF in the open layout tool, with the flow's
# settings for that level
floorplan-check: $(LAYOUT_DIR)/demod_slice/placed.def $(LAYOUT_DIR)/demod/placed.def
	for level in demod_slice demod; do \
	  $(call flow,$$level) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(abspath $(LAYOUT_DIR))/$$level/placed.def \
	    CHECK_PENDING=$(abspath signoff/pending) CHECK_RELEASE=$(if $(filter --release,$(SIGNOFF_FLAGS)),1,0) || exit 1; \
	done

check-floorplan: floorplan-check

# pictures
# one picture a level for the documents, and the estimated congestion beside
# it in the build folder
layout-images: $(LAYOUT_DIR)/demod_slice/placed.def $(LAYOUT_DIR)/demod/placed.def
	@mkdir -p doc/images $(LAYOUT_DIR)/images
	@mkdir -p -m 700 $(LAYOUT_DIR)/xdg
	for level in demod_slice demod; do \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR)/xdg) \
	  $(call flow,$$level) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(abspath flow/scripts/write_images.tcl) \
	    RUN_LOG_NAME_STEM=images IMAGE_DEF=$(abspath $(LAYOUT_DIR))/$$level/placed.def IMAGE_ROUTED=0 \
	    IMAGE_WIDTH=$$( [ $$level = demod ] && echo 1600 || echo 700 ) \
	    IMAGE_HIDDEN_LAYERS="$$( [ $$level = demod ] && echo Metal5 TopMetal1 )" \
	    IMAGE_FILE=$(abspath doc/images)/$$level.png \
	    IMAGE_CONGESTION=$(abspath $(LAYOUT_DIR)/images)/$${level}_congestion.png || exit 1; \
	done

# the routed levels, each with its own views
layout-images-routed: $(SLICE_DIR)/final.def $(TOP_DIR)/final.def
	@mkdir -p -m 700 $(LAYOUT_DIR)/xdg
	for level in demod_slice demod; do \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR)/xdg) \
	  $(call flow,$$level,$$( [ $$level = demod ] && echo final || echo base )) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(abspath flow/scripts/write_images.tcl) \
	    RUN_LOG_NAME_STEM=images_routed IMAGE_DEF=$(abspath $(LAYOUT_DIR))/$$level/final.def IMAGE_ROUTED=1 \
	    IMAGE_WIDTH=$$( [ $$level = demod ] && echo 1600 || echo 700 ) \
	    IMAGE_HIDDEN_LAYERS="$$( [ $$level = demod ] && echo TopMetal2 )" \
	    IMAGE_FILE=$(abspath doc/images)/$${level}_routed.png || exit 1; \
	done

# congestion of each placed level by a global route, outside the CI
layout-congestion: $(LAYOUT_DIR)/demod_slice/placed.def $(LAYOUT_DIR)/demod/placed.def
	for level in demod_slice demod; do \
	  $(call flow,$$level) run RUN_SCRIPT=$(abspath flow/scripts/route_estimate.tcl) \
	    RUN_LOG_NAME_STEM=route_estimate || exit 1; \
	done
