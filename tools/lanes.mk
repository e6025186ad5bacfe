# ============================================================================
# lanes.mk : partition at LANES 1, 2 and 4, proof and runs
# ============================================================================

# The bad cases call make again on this file, so it is read once only.
ifndef LANES_MK
LANES_MK := $(lastword $(MAKEFILE_LIST))
LANES_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(LANES_MK)

LANES_BUILD  ?= build/lanes
LANES_SIM    ?= $(LANES_BUILD)/sim
LANES_FROZEN ?= 8359ac0
LANES_RUNS   ?= random:1 random:2 backpressure drops edges saturation time config \
                core_reset csr_reset directed hotstripe

# ---------------------------------------------------------------------------
# Trial synthesis at each setting
# ---------------------------------------------------------------------------
.PHONY: lanes-synth
lanes-synth: $(foreach lanes,1 2 4,$(LANES_BUILD)/synth_L$(lanes)/1_synth.v)
	@for lanes in 1 2 4; do \
	    reports=$(LANES_BUILD)/synth_L$$lanes/reports; \
	    total=$$(awk '$$1 == "total" { print $$2 }' $$reports/synth_counts.txt); \
	    flops=$$(awk '$$1 == "flops" { print $$2 }' $$reports/synth_counts.txt); \
	    area=$$(awk '$$1 == "area" { print $$2 }' $$reports/synth_results.txt); \
	    test -n "$$total" -a -n "$$flops" -a -n "$$area" || { echo "lanes-synth: no counts in $$reports"; exit 1; }; \
	    echo "LANES = $$lanes  cells $$total  flops $$flops  area $$area um2"; \
	done

$(LANES_BUILD)/synth_L%/1_synth.v: export VGB_PARAMS = LANES=$*
$(LANES_BUILD)/synth_L%/1_synth.v: $(PART_RTL) $(PART_FUNC_SDC) tools/synth.tcl flow/common/libs.tcl
	$(call synthesize,vgb_part,$(PART_RTL),$(PART_FUNC_SDC),$(LANES_BUILD)/synth_L$*)

# ---------------------------------------------------------------------------
# LANES = 2 against the frozen RTL
# ---------------------------------------------------------------------------
# The frozen partition RTL is taken from git into the build folder. The
# netlist of the present RTL at LANES = 2 is proved equal to the frozen RTL
# and to the present RTL, so the two RTLs are equal. The bad case proves the
# LANES = 4 netlist against the frozen RTL and must fail.
LANES_FROZEN_DIR = $(LANES_BUILD)/frozen
LANES_FROZEN_RTL = $(patsubst %,$(LANES_FROZEN_DIR)/%,$(PART_RTL))

$(LANES_FROZEN_DIR)/%.sv: FORCE
	@mkdir -p $(@D)
	git show $(LANES_FROZEN):$*.sv > $@

.PHONY: lanes-eq lanes-eq-bad
lanes-eq: EQ_BUILD = $(LANES_BUILD)/eq
lanes-eq: $(LANES_BUILD)/synth_L2/1_synth.v $(LANES_FROZEN_RTL)
	$(call equivalence,frozen_L2,vgb_part,$(LANES_FROZEN_RTL),,$(LANES_BUILD)/synth_L2/1_synth.v,$(LANES_BUILD)/synth_L2/stages,tools/eq/part.yaml)
	$(call equivalence,present_L2,vgb_part,$(PART_RTL),,$(LANES_BUILD)/synth_L2/1_synth.v,$(LANES_BUILD)/synth_L2/stages,tools/eq/part.yaml)

lanes-eq-bad: EQ_BUILD = $(LANES_BUILD)/eq
lanes-eq-bad: $(LANES_BUILD)/synth_L4/1_synth.v $(LANES_FROZEN_RTL)
	@if $(LANES_MAKE) lanes-eq-bad-run; then \
	    echo "FAIL lanes-eq-bad: the LANES = 4 netlist was proved equal to the frozen RTL"; exit 1; \
	else \
	    echo "PASS lanes-eq-bad: the LANES = 4 netlist is not the frozen RTL"; \
	fi

.PHONY: lanes-eq-bad-run
lanes-eq-bad-run: EQ_BUILD = $(LANES_BUILD)/eq
lanes-eq-bad-run:
	$(call equivalence,frozen_L4,vgb_part,$(LANES_FROZEN_RTL),,$(LANES_BUILD)/synth_L4/1_synth.v,$(LANES_BUILD)/synth_L4/stages,tools/eq/part.yaml)

# ---------------------------------------------------------------------------
# Testbench runs at LANES = 1 and 4
# ---------------------------------------------------------------------------
# $(call lanes_runs,LANES,OUTPUT FOLDER,MORE SIMULATOR ARGUMENTS)
# Every run is judged by its exit and its last bench line. The hot-stripe
# rate is printed for the record.
define lanes_runs
	@mkdir -p $(2)
	@passed=0; failed=0; \
	for run in $(LANES_RUNS); do \
	    test=$${run%%:*}; seed=$${run#*:}; \
	    if [ "$$seed" = "$$run" ]; then seed=1; fi; \
	    log=$(2)/$$test-$$seed.log; \
	    $(SIM) sim -f $(SIM_FILES) $(3) --top $(SIM_TOP) -D VGB_LANES=$(1) --timescale 1ns/1ps \
	        --seed $$seed --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	        --cache $(2)/cache \
	        +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); result=PASS; \
	    else \
	        failed=$$((failed + 1)); result=FAIL; \
	    fi; \
	    printf 'LANES = %s  %-14s seed %-3s %-5s %s\n' $(1) $$test $$seed $$result $$log; \
	    if [ $$test = hotstripe ]; then \
	        rate=$$(grep -h '^FIGURE hotstripe_rate' $$log); \
	        if [ -z "$$rate" ]; then echo "LANES = $(1)  no hot-stripe rate in $$log"; failed=$$((failed + 1)); \
	        else echo "LANES = $(1)  $$rate"; fi; \
	    fi; \
	done; \
	echo "lanes-check LANES = $(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: lanes-check lanes-check-1 lanes-check-4 lanes-check-bad
lanes-check: lanes-check-4 lanes-check-1

lanes-check-4:
	$(call lanes_runs,4,$(LANES_SIM)/L4)

lanes-check-1:
	$(call lanes_runs,1,$(LANES_SIM)/L1)

# The bad case turns the bank index of the footprint at LANES = 4 by one row,
# so cells land in the wrong macros and the tiles must differ from the model.
lanes-check-bad:
	@if $(LANES_MAKE) lanes-check-bad-run; then \
	    echo "FAIL lanes-check-bad: the runs passed with a wrong bank index"; exit 1; \
	else \
	    echo "PASS lanes-check-bad: the wrong bank index was caught"; \
	fi

.PHONY: lanes-check-bad-run
lanes-check-bad-run: LANES_RUNS = directed
lanes-check-bad-run:
	$(call lanes_runs,4,$(LANES_SIM)/L4_bad,tb/lanes_bad.sv --top lanes_bad)

endif
