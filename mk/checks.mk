include tools/checks.mk

CHECKS_OUT ?= build/checks
CHECK_SEED ?= 1

# a run that passes its time-out fails
CHECK_SIM_SECONDS ?= 600
CHECK_PNR_SECONDS ?= 900

# LEVEL picks one level, and NETLIST then replaces that level's netlist
LEVEL ?=
NETLIST ?=
CHECK_SLICE_NETLIST ?= $(SLICE_PLACED_NETLIST)
CHECK_TOP_NETLIST ?= $(LAYOUT_DIR)/demod/placed.v
check_netlist = $(or $(if $(LEVEL),$(NETLIST)),$(CHECK_$(1)_NETLIST))

CHECK_CELLS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_RAMS := $(SRAM_MODEL_CORE) $(SRAM_MODEL)
check_sim = timeout $(CHECK_SIM_SECONDS) $(SIM) $(CHECK_SIM_OPTIONS) $(addprefix -v ,$(CHECK_CELLS)) $(CHECK_RAMS)

# flip-flops of a netlist, scan and plain
count_flops = grep -cE '^\s*sg13g2_s?df' $(1)

# a simulation passes on exit 0 and its pass line, with no fail line
check_log = { grep -q '^$(2) PASS$$' $(1) && ! grep -q '^$(2) FAIL' $(1); }

.PHONY: scan-shift scan-shift-demod_slice scan-shift-demod reset-sim flat-timing flat-estimate clock-paths reset-arcs

# scan shift
scan-shift: $(addprefix scan-shift-,$(or $(LEVEL),demod_slice demod))

scan-shift-demod_slice:
	@netlist=$(call check_netlist,SLICE); \
	test -f "$$netlist" || { echo "scan-shift: no slice netlist at '$$netlist'"; exit 1; }; \
	mkdir -p $(CHECKS_OUT)/scan_shift; \
	log=$(CHECKS_OUT)/scan_shift/demod_slice.log; \
	flops=$$($(call count_flops,$$netlist)); \
	echo "scan-shift demod_slice: $$netlist, $$flops flops"; \
	start=$$(date +%s); \
	$(check_sim) $(CHECK_NETLIST_OPTIONS) --top scan_shift_tb $$netlist checks/scan_shift_tb.sv \
	  +flops=$$flops +seed=$(CHECK_SEED) >$$log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "scan-shift: timed out after $(CHECK_SIM_SECONDS) s"; \
	grep -E '^(chain |SCAN |[0-9]+ chains)' $$log | head -40; \
	echo "$$(( $$(date +%s) - start )) s, log in $$log"; \
	test $$status -eq 0 && $(call check_log,$$log,SCAN)

# the top's chains pass through the four slices, whose netlist is the slice's
scan-shift-demod:
	@netlist=$(call check_netlist,TOP); \
	slice=$(CHECK_SLICE_NETLIST); \
	test -f "$$netlist" || { echo "scan-shift: no top netlist at '$$netlist'"; exit 1; }; \
	test -f "$$slice" || { echo "scan-shift: no slice netlist at '$$slice'"; exit 1; }; \
	mkdir -p $(CHECKS_OUT)/scan_shift; \
	log=$(CHECKS_OUT)/scan_shift/demod.log; \
	slices=$$(grep -cE '^\s*demod_slice\s' $$netlist); \
	flops=$$(( $$($(call count_flops,$$netlist)) + slices * $$($(call count_flops,$$slice)) )); \
	echo "scan-shift demod: $$netlist with $$slices slices of $$slice, $$flops flops"; \
	start=$$(date +%s); \
	$(check_sim) $(CHECK_NETLIST_OPTIONS) +define+TOP_LEVEL --top scan_shift_tb $$slice $$netlist \
	  checks/scan_shift_tb.sv +flops=$$flops +seed=$(CHECK_SEED) >$$log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "scan-shift: timed out after $(CHECK_SIM_SECONDS) s"; \
	grep -E '^(chain |SCAN |[0-9]+ chains)' $$log | head -40; \
	echo "$$(( $$(date +%s) - start )) s, log in $$log"; \
	test $$status -eq 0 && $(call check_log,$$log,SCAN)

# reset from X
# the RTL of demod by default; LEVEL=demod_slice runs the slice alone, and
# NETLIST a netlist of the level in place of its RTL
reset_level = $(or $(LEVEL),demod)
reset_sources = $(if $(NETLIST),$(CHECK_NETLIST_OPTIONS) $(if $(filter demod,$(reset_level)),$(CHECK_SLICE_NETLIST)) \
	$(NETLIST),$(if $(filter demod,$(reset_level)),$(TOP_FILES),$(SLICE_FILES)))

reset-sim:
	@case $(reset_level) in demod|demod_slice) ;; *) echo "reset-sim: LEVEL is demod or demod_slice"; exit 1;; esac; \
	for file in $(filter-out -%,$(reset_sources)); do \
	  test -f $$file || { echo "reset-sim: no file '$$file'"; exit 1; }; \
	done; \
	mkdir -p $(CHECKS_OUT)/reset_sim; \
	log=$(CHECKS_OUT)/reset_sim/$(reset_level)$(if $(NETLIST),_netlist).log; \
	echo "reset-sim $(reset_level): $(if $(NETLIST),$(NETLIST),RTL)"; \
	start=$$(date +%s); \
	$(check_sim) $(if $(filter demod_slice,$(reset_level)),+define+SLICE_LEVEL) --top reset_sim_tb \
	  $(reset_sources) checks/reset_sim_tb.sv >$$log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "reset-sim: timed out after $(CHECK_SIM_SECONDS) s"; \
	grep -E '^(RESET |resets |STATUS|sts_ready|unknown)' $$log | head -40; \
	echo "$$(( $$(date +%s) - start )) s, log in $$log"; \
	test $$status -eq 0 && $(call check_log,$$log,RESET)

# flat timing
# both levels' netlists, the slice's for each instance, with each level's
# parasitics; until the layouts are extracted these are placement estimates
FLAT_OUT := $(CHECKS_OUT)/flat_timing
FLAT_ESTIMATE := $(FLAT_OUT)/estimate
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_NETLIST)
FLAT_TOP_DEF ?= $(LAYOUT_DIR)/demod/placed.def
FLAT_SLICE_DEF ?= $(SLICE_PLACED_DEF)
FLAT_TOP_SPEF_SLOW ?= $(FLAT_ESTIMATE)/demod.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_ESTIMATE)/demod.spef
FLAT_SLICE_SPEF_SLOW ?= $(FLAT_ESTIMATE)/demod_slice.spef
FLAT_SLICE_SPEF_FAST ?= $(FLAT_ESTIMATE)/demod_slice.spef

# core clock from the top's port to every slice flop
FLAT_LATENCY_NS := 5.1
FLAT_SKEW_NS := 0.7

flat_libs_slow = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
flat_libs_fast = $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
flat_top_spef_slow = $(FLAT_TOP_SPEF_SLOW)
flat_top_spef_fast = $(FLAT_TOP_SPEF_FAST)
flat_slice_spef_slow = $(FLAT_SLICE_SPEF_SLOW)
flat_slice_spef_fast = $(FLAT_SLICE_SPEF_FAST)
flat_spefs = $(foreach corner,$(FLAT_CORNERS),$(flat_top_spef_$(corner)) $(flat_slice_spef_$(corner)))

# one session for each mode and corner: $(call flat_session,MODE,CORNER)
flat_session = \
	log=$(FLAT_OUT)/$(1)_$(2).log; start=$$(date +%s); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/demod_$(1).sdc FLAT_LIBS="$(flat_libs_$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(flat_top_spef_$(2)) FLAT_SLICE_SPEF=$(flat_slice_spef_$(2)) \
	FLAT_LATENCY_NS=$(FLAT_LATENCY_NS) FLAT_SKEW_NS=$(FLAT_SKEW_NS) \
	timeout $(CHECK_PNR_SECONDS) $(PNR_EXE) $(CHECK_PNR_OPTIONS) checks/flat_timing.tcl >$$log 2>&1; \
	status=$$?; test $$status -eq 0 || failed=$$((failed + 1)); \
	test $$status -ne 124 || echo "FLAT FAIL $(1) $(2): timed out after $(CHECK_PNR_SECONDS) s"; \
	grep -E '^(FLAT |clocks are ideal)' $$log \
	  || { echo "FLAT FAIL $(1) $(2): no result"; grep -m3 -E 'ERROR|Error' $$log; failed=$$((failed + 1)); }; \
	echo "  $(1) $(2): $$(( $$(date +%s) - start )) s, log in $$log";

flat-timing: $(if $(filter $(FLAT_ESTIMATE)/%,$(flat_spefs)),flat-estimate)
	@mkdir -p $(FLAT_OUT)
	@echo "flat-timing: $(FLAT_TOP_NETLIST) with $(FLAT_SLICE_NETLIST)"
	@echo "parasitics: $(sort $(flat_spefs))"
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner)))) \
	test $$failed -eq 0

# reset clear arcs
# the flat timing check's netlists and parasitics, with the output budgets
# kept and the flops' clear and preset arcs timed
RESET_ARCS_OUT := $(CHECKS_OUT)/reset_arcs
RESET_ARCS_MODES ?= func mbist
RESET_ARCS_CORNERS ?= slow fast
RESET_ARCS_EXCEPTIONS ?= checks/reset_arcs.exceptions
reset_arcs_spefs = $(foreach corner,$(RESET_ARCS_CORNERS),$(flat_top_spef_$(corner)) $(flat_slice_spef_$(corner)))

# one session for each mode and corner: $(call reset_arcs_session,MODE,CORNER)
reset_arcs_session = \
	log=$(RESET_ARCS_OUT)/$(1)_$(2).log; start=$$(date +%s); \
	RESET_ARCS_MODE=$(1) RESET_ARCS_CORNER=$(2) RESET_ARCS_SDC=constraints/demod_$(1).sdc \
	RESET_ARCS_LIBS="$(flat_libs_$(2))" RESET_ARCS_EXCEPTIONS=$(RESET_ARCS_EXCEPTIONS) \
	RESET_ARCS_TOP_NETLIST=$(FLAT_TOP_NETLIST) RESET_ARCS_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	RESET_ARCS_TOP_SPEF=$(flat_top_spef_$(2)) RESET_ARCS_SLICE_SPEF=$(flat_slice_spef_$(2)) \
	timeout $(CHECK_PNR_SECONDS) $(PNR_EXE) $(CHECK_PNR_OPTIONS) checks/reset_arcs.tcl >$$log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "RESET_ARCS FAIL $(1) $(2): timed out after $(CHECK_PNR_SECONDS) s"; \
	grep -E '^(RESET_ARCS |arcs |launching |ports not timed|clocks are ideal)' $$log; \
	grep -qE '^RESET_ARCS (PASS|FAIL) ' $$log \
	  || { echo "RESET_ARCS FAIL $(1) $(2): no result"; grep -m3 -E 'ERROR|Error' $$log; status=1; }; \
	test $$status -eq 0 && grep -q '^RESET_ARCS PASS ' $$log || failed=$$((failed + 1)); \
	echo "  $(1) $(2): $$(( $$(date +%s) - start )) s, log in $$log";

reset-arcs: $(if $(filter $(FLAT_ESTIMATE)/%,$(reset_arcs_spefs)),flat-estimate)
	@mkdir -p $(RESET_ARCS_OUT)
	@echo "reset-arcs: $(FLAT_TOP_NETLIST) with $(FLAT_SLICE_NETLIST)"
	@echo "parasitics: $(sort $(reset_arcs_spefs))"
	@failed=0; \
	$(foreach corner,$(RESET_ARCS_CORNERS),$(foreach mode,$(RESET_ARCS_MODES),$(call reset_arcs_session,$(mode),$(corner)))) \
	test $$failed -eq 0

# clock paths of the routed levels
# the slow corner's arrival at every slice flop, part by part, for the skew
CLOCK_PATHS_OUT := $(CHECKS_OUT)/clock_paths

clock-paths:
	@mkdir -p $(CLOCK_PATHS_OUT)
	@FLAT_SDC=constraints/demod_func.sdc FLAT_LIBS="$(flat_libs_slow)" \
	FLAT_TOP_NETLIST=$(TOP_VIEWS_DIR)/demod.v FLAT_SLICE_NETLIST=$(SLICE_VIEWS_DIR)/demod_slice.v \
	FLAT_TOP_SPEF=$(TOP_VIEWS_DIR)/demod_slow.spef FLAT_SLICE_SPEF=$(SLICE_VIEWS_DIR)/demod_slice_slow.spef \
	CLOCK_PATHS_TABLE=$(CLOCK_PATHS_OUT)/flops.tsv \
	  timeout $(CHECK_PNR_SECONDS) $(PNR_EXE) $(CHECK_PNR_OPTIONS) checks/clock_paths.tcl >$(CLOCK_PATHS_OUT)/clock_paths.log 2>&1 \
	  || { tail -5 $(CLOCK_PATHS_OUT)/clock_paths.log; exit 1; }
	@grep -E '^clock paths: [0-9]' $(CLOCK_PATHS_OUT)/clock_paths.log

# placement estimates of each level's parasitics
flat-estimate:
	@mkdir -p $(FLAT_ESTIMATE)
	@echo "parasitics of demod_slice from $(FLAT_SLICE_DEF)"
	@FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" FLAT_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	FLAT_DEF=$(FLAT_SLICE_DEF) FLAT_RC=$(KIT_PLATFORM)/setRC.tcl FLAT_SPEF=$(FLAT_ESTIMATE)/demod_slice.spef \
	  timeout $(CHECK_PNR_SECONDS) $(PNR_EXE) $(CHECK_PNR_OPTIONS) checks/flat_parasitics.tcl >$(FLAT_ESTIMATE)/demod_slice.log 2>&1 \
	  || { tail -5 $(FLAT_ESTIMATE)/demod_slice.log; exit 1; }
	@echo "parasitics of demod from $(FLAT_TOP_DEF)"
	@FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SLICE_ABSTRACT)/demod_slice.lef" \
	FLAT_LIBS="$(CELL_LIB_SLOW) $(SLICE_ABSTRACT)/demod_slice_slow.lib" \
	FLAT_DEF=$(FLAT_TOP_DEF) FLAT_RC=$(KIT_PLATFORM)/setRC.tcl FLAT_SPEF=$(FLAT_ESTIMATE)/demod.spef \
	  timeout $(CHECK_PNR_SECONDS) $(PNR_EXE) $(CHECK_PNR_OPTIONS) checks/flat_parasitics.tcl >$(FLAT_ESTIMATE)/demod.log 2>&1 \
	  || { tail -5 $(FLAT_ESTIMATE)/demod.log; exit 1; }

# antennas by the stricter deck
# The kit's antenna deck passes a net that has a diode anywhere on it, even
# one that only a higher metal joins, and sign-off's antenna check sees only
# what the LEF views state. A copy of the deck, made at run time and never
# committed, counts no diode at all. Both levels run side by side.
ANTENNA_DECKS := $(KIT_DIR)/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := $(CHECKS_OUT)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_SECONDS ?= 3600

.PHONY: antenna-strict antenna-strict-fault

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< >$@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "antenna: the deck copy did not take all four edits"; rm -f $@; exit 1; }

antenna_run = timeout $(ANTENNA_SECONDS) klayout -b -r $(abspath $(ANTENNA_OUT))/strict.drc \
	-rd input=$(abspath $(2)) -rd topcell=$(1) -rd report=$(abspath $(ANTENNA_OUT))/$(1).lyrdb \
	-rd threads=$(ANTENNA_THREADS) >$(ANTENNA_OUT)/$(1).log 2>&1

antenna-strict: $(ANTENNA_OUT)/strict.drc
	@rm -f $(ANTENNA_OUT)/*.lyrdb
	@for level in demod_slice demod; do test -f $(LAYOUT_DIR)/$$level/final.gds || { echo "antenna: no GDS of $$level"; exit 1; }; done
	@start=$$(date +%s); \
	( $(call antenna_run,demod_slice,$(LAYOUT_DIR)/demod_slice/final.gds) ) & slice=$$!; \
	( $(call antenna_run,demod,$(LAYOUT_DIR)/demod/final.gds) ) & top=$$!; \
	wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	echo "antenna: $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for level in demod_slice demod; do \
	  python3 checks/antenna_report.py $(ANTENNA_OUT)/$$level.lyrdb $(ANTENNA_OUT)/$$level.log || failed=1; \
	done; \
	test $$slice_status -eq 0 && test $$top_status -eq 0 && test $$failed -eq 0

# an inverter whose input hangs on a long wire must fail the check
antenna-strict-fault: $(ANTENNA_OUT)/strict.drc
	@rm -f $(ANTENNA_OUT)/antenna_fault.*
	python3 checks/antenna_fault.py $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ANTENNA_OUT)/fault.gds
	@$(call antenna_run,antenna_fault,$(ANTENNA_OUT)/fault.gds); \
	if python3 checks/antenna_report.py $(ANTENNA_OUT)/antenna_fault.lyrdb $(ANTENNA_OUT)/antenna_fault.log; then \
	  echo "antenna-strict-fault: the faulty GDS passed"; exit 1; \
	else \
	  echo "antenna-strict-fault: the faulty GDS failed, as it must"; \
	fi
