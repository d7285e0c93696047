.PHONY: ir-maps hot-spots power-density tap-density current-density current-density-fault joint-voltages \
	ir-combined

# hot spots of both levels from the sign-off runs and the final layouts
SIGNOFF_DIR ?= build/signoff
POWER_OUT ?= build/h_power
POWER_SCALE ?= 1.25
POWER_BIN ?= 20
IR_BIN ?= 8

# the scripts are single-threaded and NumPy's pools are held to one thread.
# since the scripts import each other, no bytecode is written into the checkout
POWER_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3

POWER_TECH_LEF := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_CELL_LEFS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
POWER_LEFS = $(addprefix --lef ,$(POWER_CELL_LEFS) $(SLICE_ABSTRACT)/demod_slice.lef)

# every step runs, and the target fails if any of them failed
hot-spots:
	@failed=0; \
	for step in power-density tap-density current-density ir-combined; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

power-density:
	@mkdir -p $(POWER_OUT); set -o pipefail; \
	$(POWER_PYTHON) scripts/power_density.py $(SIGNOFF_DIR)/demod_slice/power/instances.tsv \
	  $(LAYOUT_DIR)/demod_slice/final.def $(POWER_LEFS) --bin $(POWER_BIN) \
	  --png $(POWER_OUT)/power_demod_slice.png --report $(POWER_OUT)/power_demod_slice.tsv && \
	$(POWER_PYTHON) scripts/power_density.py $(SIGNOFF_DIR)/demod/power/instances.tsv \
	  $(LAYOUT_DIR)/demod/final.def $(POWER_LEFS) --bin $(POWER_BIN) \
	  --block demod_slice=$(SIGNOFF_DIR)/demod_slice/power/instances.tsv \
	  --png $(POWER_OUT)/power_demod.png --report $(POWER_OUT)/power_demod.tsv

tap-density:
	@mkdir -p $(POWER_OUT)
	@$(POWER_PYTHON) scripts/tap_density.py $(LAYOUT_DIR)/demod_slice/final.def $(POWER_LEFS) --bin $(POWER_BIN) \
	  --report $(POWER_OUT)/tap_density.tsv

# each rail of each level, all four judged before the target fails
current-density:
	@mkdir -p $(POWER_OUT); failed=0; \
	for level in demod_slice demod; do \
	  for net in VDD VSS; do \
	    echo "== $$level $$net"; \
	    $(POWER_PYTHON) scripts/current_density.py $(SIGNOFF_DIR)/$$level/ir/$$net.current.csv \
	      $(LAYOUT_DIR)/$$level/final.def --net $$net --tech-lef $(POWER_TECH_LEF) $(POWER_LEFS) \
	      --scale $(POWER_SCALE) --report $(POWER_OUT)/current_$${level}_$$net.tsv || failed=$$((failed + 1)); \
	  done; \
	done; \
	test $$failed -eq 0

# cut from the slice's VDD run of the release build, so they need its final DEF
CURRENT_CASES := tests/cases
current-density-fault:
	@mkdir -p $(POWER_OUT); \
	run() { $(POWER_PYTHON) scripts/current_density.py $(CURRENT_CASES)/$$1 $(LAYOUT_DIR)/demod_slice/final.def \
	  --net VDD --tech-lef $(POWER_TECH_LEF) $(POWER_LEFS) --scale $(POWER_SCALE) >$(POWER_OUT)/fault_$$1.log 2>&1; }; \
	run current_clean.csv || { cat $(POWER_OUT)/fault_current_clean.csv.log; \
	  echo "current-density-fault: the clean cut failed, so the faults prove nothing"; exit 1; }; \
	echo "current-density-fault: current_clean.csv passed"; tail -1 $(POWER_OUT)/fault_current_clean.csv.log; \
	failed=0; \
	for fault in "current_overload.csv:CURRENT FAIL.*over the limit on TopMetal1" \
	  "current_truncated.csv:line not read"; do \
	  case=$${fault%%:*}; \
	  if run $$case; then echo "current-density-fault: $$case passed"; failed=1; \
	  elif grep -q "$${fault#*:}" $(POWER_OUT)/fault_$$case.log; then \
	    echo "current-density-fault: $$case failed as it should"; tail -2 $(POWER_OUT)/fault_$$case.log; \
	  else echo "current-density-fault: $$case failed for another reason"; cat $(POWER_OUT)/fault_$$case.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# the top's drop at the slice's joints, rebuilt from its current file and held
# against its cell pin voltages
joint-voltages:
	@mkdir -p $(POWER_OUT); set -o pipefail; \
	for net in VDD VSS; do \
	  $(POWER_PYTHON) scripts/joint_voltages.py $(SIGNOFF_DIR)/demod/ir/$$net.current.csv \
	    $(SIGNOFF_DIR)/demod/ir/$$net.voltage.csv $(LAYOUT_DIR)/demod/final.def --net $$net \
	    $$(test $$net = VSS && echo --ground) --tech-lef $(POWER_TECH_LEF) $(POWER_LEFS) \
	    --joints signoff/demod_slice.common.toml --scale $(POWER_SCALE) --report $(POWER_OUT)/joints_$$net.tsv \
	    | tee $(POWER_OUT)/joints_$$net.log || exit 1; \
	done

# the top's joint drops added to the slice's own map
ir_combined = $(POWER_PYTHON) scripts/ir_map.py $(SIGNOFF_DIR)/demod_slice/ir/$(1).voltage.csv $(2) \
	--def $(LAYOUT_DIR)/demod_slice/final.def $(POWER_LEFS) --sources signoff/demod_slice.common.toml \
	--net $(1) $(if $(filter VSS,$(1)),--ground) --scale $(POWER_SCALE) --bin $(IR_BIN) \
	--joint-drops $(POWER_OUT)/joints_$(1).tsv

ir-combined: joint-voltages
	@set -o pipefail; \
	$(call ir_combined,VDD,$(POWER_OUT)/ir_combined_VDD.png) | tee $(POWER_OUT)/ir_combined_VDD.log && \
	$(call ir_combined,VSS,$(POWER_OUT)/ir_combined_VSS.png) | tee $(POWER_OUT)/ir_combined_VSS.log

# IR maps of both levels from each level's sign-off run
IR_IMAGES ?= doc/images
ir_level = $(POWER_PYTHON) scripts/ir_map.py $(SIGNOFF_DIR)/$(1)/ir/$(2).voltage.csv $(IR_IMAGES)/hot_ir_$(1)_$(2).png \
	--def $(LAYOUT_DIR)/$(1)/final.def $(POWER_LEFS) --sources signoff/$(1).common.toml \
	--net $(2) $(if $(filter VSS,$(2)),--ground) --scale $(POWER_SCALE) --bin $(IR_BIN) \
	$(if $(filter demod,$(1)),--block-def $(LAYOUT_DIR)/demod_slice/final.def)

ir-maps: joint-voltages
	$(call ir_level,demod_slice,VDD)
	$(call ir_level,demod_slice,VSS)
	$(call ir_level,demod,VDD)
	$(call ir_level,demod,VSS)
	$(call ir_combined,VDD,$(IR_IMAGES)/hot_ir_combined_VDD.png)
	$(call ir_combined,VSS,$(IR_IMAGES)/hot_ir_combined_VSS.png)
