# a functional ECO on the routed layouts of the main line
# The patches in eco/ (RTL, model and bench, for patch -p1) are applied to a
# copy of the sources, so that the sources of the main line still build its
# databases. The main line holds no patch: release 1.1 was made this way on
# the layouts of 1.0 (its release commit keeps its patches and sign-off
# configurations), and these rules stand for the next ECO.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

$(ECO_SRC)/patched: $(ECO_PATCHES) $(TOP_FILES) $(wildcard model/*.sv tb/*.sv tb/*.f tb/unit/*) \
    design.json designs/demod_slice.json scripts/eco_designs.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) <$$patch || exit 1; \
	done
	python3 scripts/eco_designs.py $(ECO_SRC) $(ECO_DIR)
	touch $@

eco-sources: $(ECO_SRC)/patched

ECO_TOP_FILES = $(call design_files,$(ECO_DIR)/design.json)
ECO_SLICE_FILES = $(call design_files,$(ECO_DIR)/designs/demod_slice.json)

# synthesis of the patched slice, by the main line's rules with the copy's sources
ECO_SYNTH := $(ECO_DIR)/synth
ECO_MAKE = $(MAKE) --no-print-directory SYNTH_OUT=$(ECO_SYNTH) SLICE_FILES="$(ECO_SLICE_FILES)"

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SYNTH)/demod_slice/synth.v

eco-equiv: eco-synth
	$(ECO_MAKE) equiv-slice

# the patch: both netlists simulated side by side (scripts/eco_patch.py)
ECO_PATCH := $(ECO_DIR)/patch
SLICE_ECO_RESULTS := $(call flow_results,demod_slice,eco)
SLICE_ECO_DIR := $(ECO_DIR)/layout/demod_slice
ECO_LIBERTY := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

.PHONY: eco-patch eco-slice eco-slice-views

$(ECO_PATCH)/routed.dump: $(SLICE_DIR)/final.def flow/scripts/eco_dump.tcl
	@mkdir -p $(@D)
	$(call flow,demod_slice,eco) run RUN_SCRIPT=$(abspath flow/scripts/eco_dump.tcl) RUN_LOG_NAME_STEM=eco_dump_routed \
	  ECO_DUMP_SOURCE=$(abspath $(SLICE_RESULTS)/6_final.odb) ECO_DUMP_FILE=$(abspath $@)

$(ECO_PATCH)/patched.dump: $(ECO_SYNTH)/demod_slice/synth.v flow/scripts/eco_dump.tcl
	@mkdir -p $(@D)
	$(call flow,demod_slice,eco) run RUN_SCRIPT=$(abspath flow/scripts/eco_dump.tcl) RUN_LOG_NAME_STEM=eco_dump_patched \
	  ECO_DUMP_SOURCE=$(abspath $<) ECO_DUMP_FILE=$(abspath $@)

# the rule of mk/synth.mk makes this file in the inner make
ifneq ($(SYNTH_OUT),$(ECO_SYNTH))
$(ECO_SYNTH)/demod_slice/synth.v: $(ECO_SRC)/patched tools/synth.tcl $(wildcard constraints/*.sdc)
	$(ECO_MAKE) $@
endif

$(ECO_PATCH)/edits.tcl: $(ECO_PATCH)/routed.dump $(ECO_PATCH)/patched.dump scripts/eco_patch.py
	PYTHONHASHSEED=0 python3 scripts/eco_patch.py --old $(ECO_PATCH)/routed.dump --new $(ECO_PATCH)/patched.dump \
	  --liberty $(ECO_LIBERTY) --inserted 'scan_out.*' --edits $@ --report $(ECO_PATCH)/patch.json

eco-patch: $(ECO_PATCH)/edits.tcl

# the ECO stage on the routed slice of the main line, then the flow's own fill and
# final stages in a variant of their own
$(SLICE_ECO_RESULTS)/5_2_eco_patch.odb: $(ECO_PATCH)/edits.tcl flow/scripts/eco_apply.tcl
	rm -rf $(foreach folder,results logs reports objects,$(SLICE_DIR)/$(folder)/ihp-sg13g2/demod_slice/eco/[0-9]*)
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_RESULTS)/5_1_grt.sdc $(@D)/
	$(call flow,demod_slice,eco) run RUN_SCRIPT=$(abspath flow/scripts/eco_apply.tcl) RUN_LOG_NAME_STEM=5_2_eco_patch \
	  ECO_START_ODB=$(abspath $(SLICE_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(SLICE_RESULTS)/6_final.sdc) \
	  ECO_EDITS=$(abspath $(ECO_PATCH)/edits.tcl)
	test -f $@

# a proof of the patched netlist against the patched RTL before any repair
$(ECO_PATCH)/proved: $(SLICE_ECO_RESULTS)/5_2_eco_patch.odb
	$(ECO_MAKE) equiv-netlist EQUIV_LEVEL=demod_slice EQUIV_NETLIST=$(SLICE_ECO_RESULTS)/5_2_eco_patch.v \
	  EQUIV_OUT=$(ECO_PATCH)/equiv
	touch $@

$(SLICE_ECO_RESULTS)/5_2_route.odb: $(ECO_PATCH)/proved flow/scripts/eco_repair.tcl $(ROUTE_SCRIPTS)
	$(call flow,demod_slice,eco) run RUN_SCRIPT=$(abspath flow/scripts/eco_repair.tcl) RUN_LOG_NAME_STEM=5_2_eco_repair
	test -f $@

# own checks run with the ECO's folder as LAYOUT_DIR, where these
# files would also match the main line's rules
ifneq ($(LAYOUT_DIR),$(ECO_DIR)/layout)
$(SLICE_ECO_DIR)/final.def: $(SLICE_ECO_RESULTS)/5_2_route.odb
	$(call flow,demod_slice,eco) do-5_3_fillcell do-5_route do-5_route.sdc $(FINAL_STEPS)
	mkdir -p $(@D)
	cp $(SLICE_ECO_RESULTS)/6_final.def $@
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(@D)/final.gds

eco-slice: $(SLICE_ECO_DIR)/final.def

$(SLICE_ECO_DIR)/views/demod_slice.lef: $(SLICE_ECO_DIR)/final.def flow/scripts/write_views.tcl
	for corner in fast typ slow; do \
	  $(call flow,demod_slice,eco) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(@D)) VIEWS_MODEL=1 || exit 1; \
	done

eco-slice-views: $(SLICE_ECO_DIR)/views/demod_slice.lef

# the top keeps its netlist, floorplan, grid and routing; its GDS merges the
# slice of the ECO, and its views read the slice's new views
TOP_ECO_RESULTS := $(call flow_results,demod,eco)
TOP_ECO_DIR := $(ECO_DIR)/layout/demod
ECO_TOP_FLOW = $(call flow,demod,eco) SLICE_ABSTRACT=$(abspath $(SLICE_ECO_DIR)/views) \
  SLICE_GDS=$(abspath $(SLICE_ECO_DIR)/final.gds)

.PHONY: eco-top eco-top-views eco

$(TOP_ECO_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_ECO_DIR)/final.def $(SLICE_ECO_DIR)/views/demod_slice.lef
	rm -rf $(foreach folder,results logs reports objects,$(TOP_DIR)/$(folder)/ihp-sg13g2/demod/eco)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_DIR)/logs/ihp-sg13g2/demod/eco $(@D)
	cp $(addprefix $(TOP_FINAL)/,6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef) $(TOP_ECO_RESULTS)/
	$(ECO_TOP_FLOW) do-gds
	cp $(TOP_FINAL)/6_final.def $(@D)/final.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

eco-top: $(TOP_ECO_DIR)/final.gds

$(TOP_ECO_DIR)/views/demod.v: $(TOP_ECO_DIR)/final.gds flow/scripts/write_views.tcl
	for corner in fast typ slow; do \
	  $(ECO_TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(@D)) VIEWS_MODEL=1 \
	    ADDITIONAL_TYP_LIBS=$(abspath $(SLICE_ECO_DIR))/views/demod_slice_typ.lib || exit 1; \
	done

eco-top-views: $(TOP_ECO_DIR)/views/demod.v
endif

eco: eco-slice-views eco-top-views

# the top after an ECO of the slice is the top's DEF before it byte for
# byte, placement, pins and outline with it; the fault moves the first fixed
# cell of a copy by 100 um
TOP_KEPT_START ?= $(TOP_DIR)/final.def
TOP_KEPT_FINAL ?= $(TOP_ECO_DIR)/final.def
top_kept = test -f $(TOP_KEPT_START) && cmp -s $(TOP_KEPT_START) $(1) \
	&& echo "eco-top-kept: $(1) is the top's DEF before the ECO, $(TOP_KEPT_START)" \
	|| { echo "eco-top-kept: $(1) differs from the top's DEF before the ECO, $(TOP_KEPT_START)"; false; }

.PHONY: eco-top-kept eco-top-kept-fault

eco-top-kept:
	@test "$(abspath $(TOP_KEPT_START))" != "$(abspath $(TOP_KEPT_FINAL))" \
	  || { echo "eco-top-kept: both DEFs are $(TOP_KEPT_FINAL)"; exit 1; }
	@$(call top_kept,$(TOP_KEPT_FINAL))

eco-top-kept-fault:
	@mkdir -p $(ECO_DIR)/faults
	@sed '0,/ FIXED ( /s/ FIXED ( \([0-9]*\)/ FIXED ( 1\1/' $(TOP_KEPT_FINAL) >$(ECO_DIR)/faults/moved.def
	@if $(call top_kept,$(ECO_DIR)/faults/moved.def); then echo "eco-top-kept-fault: the moved cell passed"; exit 1; \
	else echo "eco-top-kept-fault: failed as it should"; fi

# pictures: the slice after the ECO, and the ECO's cells alone over the RAMs
.PHONY: eco-images

eco-images: $(SLICE_ECO_DIR)/final.def scripts/eco_cells_def.py
	@mkdir -p $(ECO_DIR)/images -m 700 $(LAYOUT_DIR)/xdg
	python3 scripts/eco_cells_def.py $< $(ECO_DIR)/images/eco_cells.def eco_
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR)/xdg) \
	$(call flow,demod_slice,eco) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(abspath flow/scripts/write_images.tcl) \
	  RUN_LOG_NAME_STEM=images_routed IMAGE_DEF=$(abspath $<) IMAGE_ROUTED=1 IMAGE_WIDTH=700 \
	  IMAGE_HIDDEN_LAYERS= IMAGE_FILE=$(abspath doc/images)/demod_slice_eco_routed.png
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR)/xdg) \
	$(call flow,demod_slice,eco) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(abspath flow/scripts/write_images.tcl) \
	  RUN_LOG_NAME_STEM=images_cells IMAGE_DEF=$(abspath $(ECO_DIR)/images/eco_cells.def) IMAGE_ROUTED=0 \
	  IMAGE_WIDTH=700 IMAGE_HIDDEN_LAYERS="Metal5 TopMetal1 TopMetal2" \
	  IMAGE_FILE=$(abspath doc/images)/demod_slice_eco_cells.png \
	  IMAGE_CONGESTION=$(abspath $(ECO_DIR)/images)/eco_cells_congestion.png
