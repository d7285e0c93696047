SYNTH_OUT ?= build/synth

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_FILES := $(call design_files,design.json)
SLICE_FILES := $(call design_files,designs/demod_slice.json)

TOP_CLOCKS := core_clk hclk scan_clk
SLICE_CLOCKS := core_clk

export CELL_LIB_SLOW SRAM_LIB_SLOW TECH_LEF SYNTH_THREADS SYNTH EQUIV

.PHONY: synth synth-slice synth-top equiv equiv-slice equiv-top equiv-netlist synth-cells

synth: synth-slice synth-top

synth-slice: $(SYNTH_OUT)/demod_slice/synth.v

synth-top: $(SYNTH_OUT)/demod/synth.v

# slice, with the ram views
$(SYNTH_OUT)/demod_slice/synth.v: $(SLICE_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH) tools/synth.tcl demod_slice $(@D) constraints/demod_slice_func.sdc -reset core_rst_n $(SLICE_FILES) >$(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" >$(@D)/seconds.txt
	@echo "source $(abspath constraints/demod_slice_func.sdc)" >$(@D)/synth.sdc
	@echo "synthesis of demod_slice: $$(cat $(@D)/seconds.txt) s, log in $(@D)/synth.log"

# top, with every slice as a black box
$(SYNTH_OUT)/demod/synth.v: $(TOP_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH) tools/synth.tcl demod $(@D) constraints/demod_func.sdc -reset core_rst_n -reset hresetn -blackbox demod_slice $(TOP_FILES) >$(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" >$(@D)/seconds.txt
	@echo "source $(abspath constraints/demod_func.sdc)" >$(@D)/synth.sdc
	@echo "synthesis of demod: $$(cat $(@D)/seconds.txt) s, log in $(@D)/synth.log"

# cell counts, with buffers, ties and macros apart
synth-cells: synth
	@for level in demod_slice demod; do \
	  awk -v level=$$level '/^ *(sg13g2_|RM_IHPSG13|demod_slice )/ { \
	      if ($$1 ~ /^sg13g2_(buf|tie)/) other++; else if ($$1 ~ /^sg13g2_/) logic++; else macros++ } \
	    END { printf "%s: %d logic cells, %d buffers and ties, %d macros\n", level, logic, other, macros }' \
	    $(SYNTH_OUT)/$$level/synth.v; \
	done

# equivalence with the rtl
equiv: equiv-slice equiv-top

equiv-slice: $(SYNTH_OUT)/demod_slice/synth.v
	sh tools/equiv.sh demod_slice $< $(SYNTH_OUT)/demod_slice/stages $(SYNTH_OUT)/demod_slice/equiv \
	  "$(SLICE_CLOCKS)" -reset core_rst_n $(SLICE_FILES)

equiv-top: $(SYNTH_OUT)/demod/synth.v
	sh tools/equiv.sh demod $< $(SYNTH_OUT)/demod/stages $(SYNTH_OUT)/demod/equiv \
	  "$(TOP_CLOCKS)" -reset core_rst_n -reset hresetn -blackbox demod_slice $(TOP_FILES)

# a netlist of the layout flow, with its scan chains, against the rtl
EQUIV_LEVEL ?= demod_slice
EQUIV_NETLIST ?=
EQUIV_OUT ?= build/ci/$(EQUIV_LEVEL).equiv
equiv-netlist: $(SYNTH_OUT)/$(EQUIV_LEVEL)/synth.v
	@test -n "$(EQUIV_NETLIST)" && test -f "$(EQUIV_NETLIST)" || { echo "no netlist at '$(EQUIV_NETLIST)'"; exit 1; }
	sh tools/equiv.sh $(EQUIV_LEVEL) $(EQUIV_NETLIST) $(SYNTH_OUT)/$(EQUIV_LEVEL)/stages \
	  $(EQUIV_OUT) \
	  "$(if $(filter demod,$(EQUIV_LEVEL)),$(TOP_CLOCKS),$(SLICE_CLOCKS))" -scan -reset core_rst_n \
	  $(if $(filter demod,$(EQUIV_LEVEL)),-reset hresetn -blackbox demod_slice $(TOP_FILES),$(SLICE_FILES))
