# ============================================================================
# reset.mk : four-state reset check of vgb_top in the simulator
# ============================================================================

RESET_SIM      ?= poppy
RESET_THREADS  ?= 2
RESET_TIMEOUT  ?= 900
RESET_OUT      ?= build/reset_check
RESET_TB       := tb/reset_check_tb.sv
RESET_REGFILE  := tb/models/fakeregfile_128x64.sv
RESET_ICG      := tb/models/ICGx1_ASAP7_75t_R.sv
RESET_TOP_NET  ?= build/vgb_top/final/vgb_top.v
RESET_PART_NET ?= build/vgb_part/final/vgb_part.v
RESET_KIT      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

RESET_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/vgb_top.json'))['files']))")

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit models only the R cells. The L and SL cells behave the same, so
# each gets a renamed copy of the R models, made here at run time with the
# shared UDP primitives left out.
RESET_KIT_FILES = $(sort $(wildcard $(RESET_KIT)/asap7sc7p5t_*_RVT_*.v))
RESET_CELLS     = $(RESET_KIT_FILES) $(RESET_OUT)/cells/asap7_L.v $(RESET_OUT)/cells/asap7_SL.v

$(RESET_OUT)/cells/asap7_%.v: $(RESET_KIT_FILES)
	@test -n "$(RESET_KIT_FILES)" || { echo "FAIL reset-check: no cell models in $(RESET_KIT)"; exit 1; }
	@mkdir -p $(@D)
	@for file in $(RESET_KIT_FILES); do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$file \
	        | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' || exit 1; \
	done > $@.new
	@test $$(grep -c '^module .*_ASAP7_75t_$*\b' $@.new) -gt 100 \
	    || { echo "FAIL reset-check: $@ holds too few cells"; exit 1; }
	@mv -f $@.new $@

# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------
# $(call reset_run,NAME,FILES,SIMULATOR OPTIONS,PLUSARGS,EXPECTED ERROR)
#
# Without an expected error the run passes on exit 0 with a PASS line. With
# one it passes only when the check ran to its end and failed with that
# error, so a compile error never counts as the wanted failure.
define reset_run
	@folder=$(RESET_OUT)/$(1); log=$$folder/run.log; start=$$(date +%s.%N); \
	elapsed() { awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f s", b - a }'; }; \
	mkdir -p $$folder; \
	for file in $(2); do \
	    test -f $$file || { echo "FAIL reset-check $(1): missing $$file"; exit 1; }; \
	done; \
	timeout $(RESET_TIMEOUT) $(RESET_SIM) sim $(3) $(2) --top reset_check_tb --timescale 1ns/1ps \
	    --seed 1 --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --cache $$folder/cache \
	    +label=$(1) $(4) > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E '^RESET_CHECK (PASS|FAIL) ' $$log | tail -n 1); \
	first=$$(grep -m 1 '^ERROR at' $$log | sed 's/^ERROR at [^:]*: //'); \
	test -n "$$first" || first=$$(grep -m 1 -i 'error' $$log | cut -c1-160); \
	if [ -z "$(5)" ]; then \
	    if [ $$status -eq 0 ] && [ "$${verdict#RESET_CHECK PASS }" != "$$verdict" ]; then \
	        echo "PASS reset-check $${verdict#RESET_CHECK PASS } ($$(elapsed), $$log)"; \
	    else \
	        echo "FAIL reset-check $(1): exit $$status, $${verdict:-no verdict}, $${first:-no error line} ($$(elapsed), $$log)"; \
	        exit 1; \
	    fi; \
	else \
	    if [ $$status -ne 0 ] && [ "$${verdict#RESET_CHECK FAIL }" != "$$verdict" ] && grep -q '^ERROR.*$(5)' $$log; then \
	        echo "PASS reset-check-bad $(1): the check failed as it must, $$first ($$(elapsed), $$log)"; \
	    else \
	        echo "FAIL reset-check-bad $(1): exit $$status, $${verdict:-no verdict}, wanted '$(5)' ($$(elapsed), $$log)"; \
	        exit 1; \
	    fi; \
	fi
endef

# ---------------------------------------------------------------------------
# RTL and routed netlists
# ---------------------------------------------------------------------------
# Each level runs with inputs held at 0, and then with the stream and
# AXI4-Lite inputs unknown while their reset is asserted in both release
# orders and with each reset released alone.
RESET_RTL_FILES = $(RESET_TB) $(RESET_RTL) $(RESET_REGFILE) $(RESET_ICG)
RESET_NET_FILES = $(RESET_TB) $(RESET_TOP_NET) $(RESET_PART_NET) $(RESET_REGFILE)
RESET_NET_OPTS  = +define+RESET_CHECK_NETLIST -nospecify $(addprefix -v ,$(RESET_CELLS))

.PHONY: reset-check-rtl reset-check-netlist reset-check-bad

reset-check-rtl:
	@test -n "$(RESET_RTL)" || { echo "FAIL reset-check: no RTL list from designs/vgb_top.json"; exit 1; }
	$(call reset_run,rtl-zero,$(RESET_RTL_FILES),,)
	$(call reset_run,rtl-x,$(RESET_RTL_FILES),,+x_inputs)
	$(call reset_run,rtl-core-first,$(RESET_RTL_FILES),,+x_inputs +order=core_first)
	$(call reset_run,rtl-csr-only,$(RESET_RTL_FILES),,+x_inputs +order=csr_only)
	$(call reset_run,rtl-core-only,$(RESET_RTL_FILES),,+x_inputs +order=core_only)

reset-check-netlist: $(RESET_OUT)/cells/asap7_L.v $(RESET_OUT)/cells/asap7_SL.v
	@test -n "$(RESET_KIT_FILES)" || { echo "FAIL reset-check: no cell models in $(RESET_KIT)"; exit 1; }
	$(call reset_run,netlist-zero,$(RESET_NET_FILES),$(RESET_NET_OPTS),)
	$(call reset_run,netlist-x,$(RESET_NET_FILES),$(RESET_NET_OPTS),+x_inputs)
	$(call reset_run,netlist-core-first,$(RESET_NET_FILES),$(RESET_NET_OPTS),+x_inputs +order=core_first)
	$(call reset_run,netlist-csr-only,$(RESET_NET_FILES),$(RESET_NET_OPTS),+x_inputs +order=csr_only)
	$(call reset_run,netlist-core-only,$(RESET_NET_FILES),$(RESET_NET_OPTS),+x_inputs +order=core_only)

# ---------------------------------------------------------------------------
# Broken inputs
# ---------------------------------------------------------------------------
# rtl-reset-bad: the reset of csr_bvalid_q in a copy of vgb_csr.sv is
# deleted, so s_csr_bvalid stays unknown once csr_rst_n is released.
# rtl-gating-bad: a copy of vgb_clk_rst.sv drives s_evt_tready without the
# reset gating, so it is unknown, not low, when the resets fall.
# netlist-reset-bad: the last stage of the csr_clk divider's reset
# synchronizer in a copy of the top's netlist loses its reset and takes a
# constant 1, so the divider flop is never cleared and csr_clk and
# csr_clk_out never become known.
# rtl-order-bad: the csr_bvalid_q copy above, released core first.
RESET_BAD_CSR    = $(RESET_OUT)/rtl-reset-bad/vgb_csr.sv
RESET_BAD_GATING = $(RESET_OUT)/rtl-gating-bad/vgb_clk_rst.sv
RESET_BAD_NET    = $(RESET_OUT)/netlist-reset-bad/vgb_top.v

# $(call reset_edit,ORIGINAL,COPY,CHANGED DIFF LINES)
define reset_edit
	@test $$(diff $(1) $(2) | grep -c '^[<>]') -eq $(3) \
	    || { echo "FAIL reset-check-bad: the edit of $(1) did not change the expected lines"; exit 1; }
endef

reset-check-bad: $(RESET_OUT)/cells/asap7_L.v $(RESET_OUT)/cells/asap7_SL.v
	@test -n "$(RESET_KIT_FILES)" || { echo "FAIL reset-check-bad: no cell models in $(RESET_KIT)"; exit 1; }
	@test -n "$(RESET_RTL)" || { echo "FAIL reset-check-bad: no RTL list from designs/vgb_top.json"; exit 1; }
	@mkdir -p $(dir $(RESET_BAD_CSR)) $(dir $(RESET_BAD_GATING)) $(dir $(RESET_BAD_NET))
	@sed "/if (!rst_n) begin/{n;/^ *csr_bvalid_q <= 1'b0;$$/d}" rtl/top/vgb_csr.sv > $(RESET_BAD_CSR)
	$(call reset_edit,rtl/top/vgb_csr.sv,$(RESET_BAD_CSR),1)
	@sed 's/\(assign s_evt_tready *= evt_tready_q\) & core_port_enable;/\1;/' \
	    rtl/top/vgb_clk_rst.sv > $(RESET_BAD_GATING)
	$(call reset_edit,rtl/top/vgb_clk_rst.sv,$(RESET_BAD_GATING),2)
	@sed '/\\u_clk_rst\.u_divider_rst_sync\.q\$$_DFF_[A-Z0-9]*_  (/,/;/{s/\.RESETN([^)]*)/.RESETN(1'"'"'b1)/;s/\.D([^)]*)/.D(1'"'"'b1)/}' \
	    $(RESET_TOP_NET) > $(RESET_BAD_NET)
	$(call reset_edit,$(RESET_TOP_NET),$(RESET_BAD_NET),4)
	$(call reset_run,rtl-reset-bad,$(RESET_TB) $(patsubst rtl/top/vgb_csr.sv,$(RESET_BAD_CSR),$(RESET_RTL)) $(RESET_REGFILE) $(RESET_ICG),,,s_csr_bvalid unknown after reset)
	$(call reset_run,rtl-gating-bad,$(RESET_TB) $(patsubst rtl/top/vgb_clk_rst.sv,$(RESET_BAD_GATING),$(RESET_RTL)) $(RESET_REGFILE) $(RESET_ICG),,,s_evt_tready is x after the resets fell)
	$(call reset_run,rtl-order-bad,$(RESET_TB) $(patsubst rtl/top/vgb_csr.sv,$(RESET_BAD_CSR),$(RESET_RTL)) $(RESET_REGFILE) $(RESET_ICG),,+x_inputs +order=core_first,s_csr_bvalid unknown after reset)
	$(call reset_run,netlist-reset-bad,$(RESET_TB) $(RESET_BAD_NET) $(RESET_PART_NET) $(RESET_REGFILE),$(RESET_NET_OPTS),,csr_clk_out unknown after reset)
