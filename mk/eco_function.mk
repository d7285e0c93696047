# benches of release 1.1
ECO_UNIT_OUT := $(ECO_DIR)/unit
ECO_FROZEN_UNIT_OUT := $(ECO_DIR)/unit_frozen
ECO_BENCH_OUT := $(ECO_DIR)/bench
ECO_ADAPTATION_OUT := $(ECO_DIR)/adaptation

# a root with the frozen rtl/ and model/ beside the patched tb/, in which a
# bench of 1.1 runs on the design and model of 1.0
ECO_FROZEN_ROOT := $(ECO_DIR)/frozen

.PHONY: eco-unit eco-unit-frozen eco-bench eco-adaptation

$(ECO_FROZEN_ROOT)/linked: $(ECO_SRC)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s $(abspath rtl) $(@D)/rtl
	ln -s $(abspath model) $(@D)/model
	ln -s $(abspath $(ECO_SRC)/tb) $(@D)/tb
	touch $@

# every unit bench that the patched copy lists in tb/unit, built and run there
eco-unit: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO_SRC) UNIT_OUT=$(ECO_UNIT_OUT) \
	  UNIT_BENCHES="$$(cd $(ECO_SRC)/tb/unit && ls *.f | sed 's/\.f$$//' | tr '\n' ' ')"

# tap_rounding on the frozen RTL and model must build, run to its summary and
# report terms that differ from the rounded rule; the target fails otherwise
eco-unit-frozen: $(ECO_FROZEN_ROOT)/linked
	@rm -rf $(ECO_FROZEN_UNIT_OUT)
	@if $(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO_FROZEN_ROOT) UNIT_OUT=$(ECO_FROZEN_UNIT_OUT) \
	  UNIT_BENCHES=tap_rounding; then \
	  echo "tap_rounding passed on the 1.0 rule, so it cannot tell the rules apart"; exit 1; \
	fi; \
	log=$(ECO_FROZEN_UNIT_OUT)/tap_rounding.log; \
	test -x $(ECO_FROZEN_UNIT_OUT)/tap_rounding/Vtap_rounding_tb || { echo "tap_rounding did not build on 1.0"; exit 1; }; \
	grep -q 'differ from the rule' $$log || { echo "tap_rounding stopped before its summary on 1.0, see $$log"; exit 1; }; \
	first=$$(grep -m1 '^FAIL ' $$log) || { echo "tap_rounding reported no mismatch on 1.0, see $$log"; exit 1; }; \
	echo "tap_rounding fails on the 1.0 rule, as it must. First mismatch:"; \
	echo "  $$first"; \
	grep ' terms, .* differ from the rule, ' $$log | sed 's/^/  /'

# the runs of make bench on the patched copy, with the bench files of its design description
$(ECO_BENCH_OUT)/demod_tb.f: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	  $(ECO_DIR)/design.json >$@

eco-bench: $(ECO_BENCH_OUT)/demod_tb.f
	@$(MAKE) --no-print-directory bench BENCH_OUT=$(ECO_BENCH_OUT) BENCH_LIST=$< \
	  BENCH_DESIGN=$(ECO_DIR)/design.json TOP_FILES="$(ECO_TOP_FILES)"

# tb/figures/tap_adaptation with the model of 1.0 and with that of 1.1, same
# seeds, then both compared; make -j 2 eco-adaptation runs the two at once
eco-adaptation: $(ECO_ADAPTATION_OUT)/1.0/tap_adaptation.log $(ECO_ADAPTATION_OUT)/1.1/tap_adaptation.log
	python3 scripts/tap_adaptation.py $^ | tee $(ECO_ADAPTATION_OUT)/figures.log

adaptation_run = rm -rf $(@D) && mkdir -p $(@D) && \
	$(MAKE) --no-print-directory unit UNIT_ROOT=$(1) UNIT_DIR=tb/figures UNIT_OUT=$(@D) \
	  UNIT_BENCHES=tap_adaptation || { rm -f $@; exit 1; }

$(ECO_ADAPTATION_OUT)/1.0/tap_adaptation.log: $(ECO_FROZEN_ROOT)/linked
	@$(call adaptation_run,$(ECO_FROZEN_ROOT))

$(ECO_ADAPTATION_OUT)/1.1/tap_adaptation.log: $(ECO_SRC)/patched
	@$(call adaptation_run,$(ECO_SRC))
