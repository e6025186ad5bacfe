# ============================================================================
# flow.mk : command lines of synthesis and the router
# ============================================================================
# Every call of the team's tools stands here; the Makefile only names the
# functions below.

SYNTH       ?= gatesyn
ROUTER      ?= laypnr
THREADS     ?= 8
SDC_HELPERS ?= /opt/signoff

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER)
define synthesize
	@mkdir -p $(4)/logs $(4)/reports
	@rm -rf $(4)/stages
	VGB_TOP=$(1) VGB_RTL="$(2)" VGB_SDC=$(3) VGB_SDC_DIR=$(SDC_HELPERS) \
	VGB_OUT=$(4) VGB_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(4)/reports/1_synth.run.json tools/synth.tcl \
	    > $(4)/logs/1_synth.log 2>&1 || { tail -30 $(4)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(4)/logs/1_synth.log || true
	@cat $(4)/reports/synth_counts.txt
endef

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(call layout,SCRIPT,OUTPUT FOLDER,LOG NAME[,MORE VARIABLES])
define layout
	@mkdir -p $(2)/logs $(2)/reports
	VGB_OUT=$(2) $(4) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(1) \
	    > $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }
endef

# $(call check_layout,SCRIPT,DATABASE)
define check_layout
	VGB_CHECK_DB=$(2) $(ROUTER) -no_init -no_splash -exit $(1)
endef
