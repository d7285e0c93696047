SHELL := /bin/bash

include tools/tools.mk
include mk/synth.mk
-include mk/bench.mk
-include mk/layout.mk
-include mk/checks.mk
-include mk/power.mk
-include mk/eco.mk
-include mk/handoff.mk

SIGNOFF_JOBS ?= 4

# the layout flow names these, and the defaults follow its folders
SLICE_PLACED_DEF ?= build/layout/demod_slice/placed.def
SLICE_PLACED_NETLIST ?= build/layout/demod_slice/placed.v

.PHONY: all rtl-lint early early-slice early-top check signoff signoff-slice signoff-top signoff-own ci \
	ci-tools ci-function ci-place ci-equiv ci-early-slice ci-early-top ci-floorplan

all: synth

# lint
# kit models are read as libraries, and their own warnings are waived
KIT_MODELS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODEL) $(SRAM_MODEL_CORE)

rtl-lint:
	@mkdir -p build/lint
	@printf '`verilator_config\nlint_off -file "%s/*"\n' "$(KIT_DIR)" >build/lint/kit.vlt
	$(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module demod \
	  build/lint/kit.vlt $(TOP_FILES) $(addprefix -v ,$(KIT_MODELS))

# sign-off's early checks
# the slice on its placed layout, the top on its synthesized netlist
early: early-slice early-top

early-slice:
	@test -f $(SLICE_PLACED_DEF) || { echo "no placed slice at $(SLICE_PLACED_DEF): run make place"; exit 1; }
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/demod_slice.toml --early $(SLICE_PLACED_DEF)

early-top: $(SYNTH_OUT)/demod/synth.v
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/demod.toml --early $<

# checks that need only the sources
check:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/demod.toml --only lock,design,bench --out build/signoff/demod.function

# full sign-off, slice then top
# each level is built to its GDS first, and the project's own checks follow
SIGNOFF_SLICE_BUILD ?= slice-final
SIGNOFF_TOP_BUILD ?= top-final
OWN_CHECKS ?= scan-shift reset-sim flat-timing reset-arcs floorplan-check antenna-strict current-density joint-voltages

# every step runs, whatever the one before gave, and the target fails if any
# of them failed. With SIGNOFF_FLAGS=--release it is the release run.
signoff:
	@failed=0; \
	for step in signoff-slice signoff-top signoff-own; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

signoff-slice:
	$(MAKE) --no-print-directory $(SIGNOFF_SLICE_BUILD)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/demod_slice.toml

signoff-top:
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_BUILD)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/demod.toml

# the own checks read both routed netlists and their extracted parasitics
SLICE_VIEWS_DIR := build/layout/demod_slice/views
TOP_VIEWS_DIR := build/layout/demod/views
ROUTED_CHECKS := CHECK_SLICE_NETLIST=$(SLICE_VIEWS_DIR)/demod_slice.v CHECK_TOP_NETLIST=$(TOP_VIEWS_DIR)/demod.v \
	NETLIST=$(TOP_VIEWS_DIR)/demod.v \
	FLAT_TOP_SPEF_SLOW=$(TOP_VIEWS_DIR)/demod_slow.spef FLAT_TOP_SPEF_FAST=$(TOP_VIEWS_DIR)/demod_fast.spef \
	FLAT_SLICE_SPEF_SLOW=$(SLICE_VIEWS_DIR)/demod_slice_slow.spef \
	FLAT_SLICE_SPEF_FAST=$(SLICE_VIEWS_DIR)/demod_slice_fast.spef

signoff-own:
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(ROUTED_CHECKS)

# continuous integration
CI_STEPS := ci-tools ci-function ci-place ci-equiv ci-early-slice ci-early-top ci-floorplan unit

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step >build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -15 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-tools:
	@for command in $(firstword $(SYNTH)) $(PNR_EXE) $(firstword $(SIM)) $(EQUIV) $(VERILATOR) $(SIGNOFF) openroad; do \
	  command -v $$command >/dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# the integration run has the machine to itself, so the mutants take most cores
CI_JOBS ?= 12

ci-function:
	$(SIGNOFF) run -j $(CI_JOBS) signoff/demod.toml --only lock,design,bench,mutants,coverage --out build/ci/demod.function

ci-place:
	$(MAKE) --no-print-directory place

ci-equiv:
	$(MAKE) --no-print-directory equiv-netlist EQUIV_LEVEL=demod_slice EQUIV_NETLIST=$(SLICE_PLACED_NETLIST)

ci-early-slice:
	$(MAKE) --no-print-directory early-slice

ci-early-top:
	$(MAKE) --no-print-directory early-top

ci-floorplan:
	$(MAKE) --no-print-directory floorplan-check
