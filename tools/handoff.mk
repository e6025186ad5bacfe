# ============================================================================
# handoff.mk : hand-off views, their check and the rules report
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_PART    := $(HANDOFF)/vgb_part
HANDOFF_TOP     := $(HANDOFF)/vgb_top
HANDOFF_SCRATCH := $(HANDOFF)/scratch
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS := 4

# The partition's timing views that the top's own views are written with
HANDOFF_PART_LIB_SS := $(TOP_PART_LIB)
HANDOFF_PART_LIB_TT := $(TOP_PART_FINAL)/vgb_part_TT.lib
HANDOFF_PART_LIB_FF := $(TOP_PART_LIB_FF)

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)

.PHONY: handoff handoff-manifest handoff-check handoff-check-bad rules-report rules-report-bad

# ===========================================================================
# Built views
# ===========================================================================
# The levels' final views are summed, not named as prerequisites, so that a
# hand-off never sets off a rebuild of either level. Build the levels first;
# the hand-off then follows any change of their views.
HANDOFF_PART_BUILT := $(addprefix $(PART_FINAL)/,vgb_part.gds vgb_part.lef vgb_part.v vgb_part.spef \
                      vgb_part.odb $(foreach corner,$(HANDOFF_CORNERS),vgb_part_$(corner).lib)) \
                      $(PART_BUILD)/4_place.odb
HANDOFF_TOP_BUILT  := $(addprefix $(TOP_FINAL)/,vgb_top.gds vgb_top.v vgb_top.spef vgb_top.odb) \
                      $(TOP_BUILD)/4_place.odb $(TOP_PART_LEF) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_LIB_$(corner)))

define handoff_sums
	@mkdir -p $(@D)
	@for file in $(1); do \
	    [ -s $$file ] || { echo "$$file is missing: build that level's final views first"; exit 1; }; \
	done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(HANDOFF)/sums/part: FORCE
	$(call handoff_sums,$(HANDOFF_PART_BUILT))

$(HANDOFF)/sums/top: FORCE
	$(call handoff_sums,$(HANDOFF_TOP_BUILT))

# ===========================================================================
# Partition
# ===========================================================================
HANDOFF_PART_COPIES := vgb_part.gds vgb_part.lef vgb_part.v vgb_part.spef \
                       $(foreach corner,$(HANDOFF_CORNERS),vgb_part_$(corner).lib)

$(addprefix $(HANDOFF_PART)/,$(HANDOFF_PART_COPIES)): $(HANDOFF_PART)/%: $(HANDOFF)/sums/part
	@mkdir -p $(@D)
	cp $(PART_FINAL)/$* $@

$(HANDOFF_PART)/vgb_part.%.sdc: constraints/vgb_part.%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/vgb_part.physical.v: HANDOFF_VARS := VGB_NETLIST_KIND=physical VGB_NETLIST_DB=$(PART_FINAL)/vgb_part.odb
$(HANDOFF_PART)/vgb_part.scan.v:     HANDOFF_VARS := VGB_NETLIST_KIND=scan VGB_NETLIST_DB=$(PART_BUILD)/4_place.odb

$(HANDOFF_PART)/vgb_part.%.v: $(HANDOFF)/sums/part flow/handoff/netlist.tcl flow/common/libs.tcl
	$(call layout,flow/handoff/netlist.tcl,$(HANDOFF),part_$*,$(HANDOFF_VARS) VGB_NETLIST_OUT=$@)

# ===========================================================================
# Top
# ===========================================================================
HANDOFF_TOP_COPIES := vgb_top.gds vgb_top.v vgb_top.spef
HANDOFF_TOP_VIEWS  := flow/handoff/top_views.tcl flow/common/libs.tcl flow/common/corners.tcl \
                      flow/top/settings.tcl $(TOP_FUNC_SDC)

# The top's GDS is merged with the partition's by its own flow (top.mk).
$(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_COPIES)): $(HANDOFF_TOP)/%: $(HANDOFF)/sums/top
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/$* $@

$(HANDOFF_TOP)/vgb_top.%.sdc: constraints/vgb_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_TOP_INPUTS = VGB_HANDOFF_OUT=$(HANDOFF_TOP) VGB_TOP_FINAL=$(TOP_FINAL) VGB_PART_LEF=$(TOP_PART_LEF)

$(HANDOFF_TOP)/vgb_top.lef: $(HANDOFF)/sums/top $(HANDOFF_TOP_VIEWS)
	$(call layout,flow/handoff/top_views.tcl,$(HANDOFF),top_abstract,$(HANDOFF_TOP_INPUTS))
	@grep "supply pin\|kept tracks" $(HANDOFF)/logs/top_abstract.log

# one session a corner, with the partition's view of the same corner
$(HANDOFF_TOP)/vgb_top_%.lib: $(HANDOFF)/sums/top $(HANDOFF_TOP_VIEWS)
	$(call layout,flow/handoff/top_views.tcl,$(HANDOFF),top_view_$*,$(HANDOFF_TOP_INPUTS) VGB_CORNER=$* VGB_PART_LIB=$(HANDOFF_PART_LIB_$*))

$(HANDOFF_TOP)/vgb_top.physical.v: HANDOFF_VARS := VGB_NETLIST_KIND=physical VGB_NETLIST_DB=$(TOP_FINAL)/vgb_top.odb
$(HANDOFF_TOP)/vgb_top.scan.v:     HANDOFF_VARS := VGB_NETLIST_KIND=scan VGB_NETLIST_DB=$(TOP_BUILD)/4_place.odb

$(HANDOFF_TOP)/vgb_top.%.v: $(HANDOFF)/sums/top flow/handoff/netlist.tcl flow/common/libs.tcl
	$(call layout,flow/handoff/netlist.tcl,$(HANDOFF),top_$*,$(HANDOFF_VARS) VGB_NETLIST_OUT=$@ VGB_PART_LEF=$(TOP_PART_LEF))

# ===========================================================================
# Manufacturability rules report
# ===========================================================================
# The report runs of dfm-part and dfm-top, kept here with their exit status,
# so that the summary below is written whatever they find.
$(HANDOFF)/rules/vgb_part.txt: $(HANDOFF)/sums/part scripts/dfm_report.tcl flow/common/clock_nets.tcl
	@mkdir -p $(@D)
	VGB_CLOCK_LAYERS="M4 M5" VGB_CHECK_DB=$(PART_FINAL)/vgb_part.odb \
	$(ROUTER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/dfm_report.tcl > $@.new 2>&1; \
	echo "exit status $$?" >> $@.new
	@mv -f $@.new $@

$(HANDOFF)/rules/vgb_top.txt: $(HANDOFF)/sums/top scripts/dfm_report.tcl flow/common/clock_nets.tcl
	@mkdir -p $(@D)
	VGB_CLOCK_LAYERS="M6 M7" VGB_CHECK_DB=$(TOP_FINAL)/vgb_top.odb \
	$(ROUTER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/dfm_report.tcl > $@.new 2>&1; \
	echo "exit status $$?" >> $@.new
	@mv -f $@.new $@

rules-report: $(HANDOFF)/rules/vgb_part.txt $(HANDOFF)/rules/vgb_top.txt scripts/rules_report.py
	@python3 scripts/rules_report.py --out $(HANDOFF)/rules_report.txt --commit $(HANDOFF_COMMIT) \
	    vgb_part=$(HANDOFF)/rules/vgb_part.txt vgb_top=$(HANDOFF)/rules/vgb_top.txt; \
	status=$$?; cat $(HANDOFF)/rules_report.txt 2>/dev/null; exit $$status

rules-report-bad:
	@mkdir -p $(HANDOFF_SCRATCH)
	@if python3 scripts/rules_report.py --out $(HANDOFF_SCRATCH)/rules_unpadded.txt --commit none \
	    vgb_part=tests/cases/dfm_unpadded.txt; then \
	    echo "rules report passed two unpadded instances"; exit 1; \
	fi
	@grep "fault: vgb_part unpadded instances reads 2" $(HANDOFF_SCRATCH)/rules_unpadded.txt
	@if python3 scripts/rules_report.py --out $(HANDOFF_SCRATCH)/rules_cut.txt --commit none \
	    vgb_top=tests/cases/dfm_cut.txt > $(HANDOFF_SCRATCH)/rules_cut.log 2>&1; then \
	    echo "rules report passed a report without its kept-track count"; exit 1; \
	fi
	@grep "no line for 'signal wire on kept tracks'" $(HANDOFF_SCRATCH)/rules_cut.log
	@echo "rules report rejects the unpadded and the cut report, as it must"

# ===========================================================================
# Hand-off, manifest and check
# ===========================================================================
HANDOFF_MODES := func shift

HANDOFF_PART_FILES := $(addprefix $(HANDOFF_PART)/,$(HANDOFF_PART_COPIES) vgb_part.physical.v vgb_part.scan.v \
                      $(foreach mode,$(HANDOFF_MODES),vgb_part.$(mode).sdc))
HANDOFF_TOP_FILES  := $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_COPIES) vgb_top.lef vgb_top.physical.v vgb_top.scan.v \
                      $(foreach corner,$(HANDOFF_CORNERS),vgb_top_$(corner).lib) \
                      $(foreach mode,$(HANDOFF_MODES),vgb_top.$(mode).sdc))

# FILE:STAGE:SCRIPT for the manifest, the stage being the make target that
# wrote the file or its database
HANDOFF_ENTRIES := \
    vgb_part/vgb_part.gds:final-part:flow/common/stream_gds.py \
    vgb_part/vgb_part.lef:views-part:flow/part/final.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),vgb_part/vgb_part_$(corner).lib:views-part:flow/part/final.tcl) \
    vgb_part/vgb_part.v:final-part:flow/part/final.tcl \
    vgb_part/vgb_part.physical.v:final-part:flow/handoff/netlist.tcl \
    vgb_part/vgb_part.scan.v:place-part:flow/handoff/netlist.tcl \
    vgb_part/vgb_part.spef:final-part:flow/part/final.tcl \
    $(foreach mode,$(HANDOFF_MODES),vgb_part/vgb_part.$(mode).sdc:constraints:constraints/vgb_part.$(mode).sdc) \
    vgb_top/vgb_top.gds:final-top:flow/common/stream_gds.py \
    vgb_top/vgb_top.lef:handoff:flow/handoff/top_views.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),vgb_top/vgb_top_$(corner).lib:handoff:flow/handoff/top_views.tcl) \
    vgb_top/vgb_top.v:final-top:flow/top/final.tcl \
    vgb_top/vgb_top.physical.v:final-top:flow/handoff/netlist.tcl \
    vgb_top/vgb_top.scan.v:place-top:flow/handoff/netlist.tcl \
    vgb_top/vgb_top.spef:final-top:flow/top/final.tcl \
    $(foreach mode,$(HANDOFF_MODES),vgb_top/vgb_top.$(mode).sdc:constraints:constraints/vgb_top.$(mode).sdc) \
    rules_report.txt:rules-report:scripts/rules_report.py

# The router runs of the hand-off keep to their own thread count, whatever
# the flow's stages use.
$(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES): THREADS := $(HANDOFF_THREADS)

# Rewritten on every run, so that the commit is the one the views were last
# confirmed against.
handoff-manifest: $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES) rules-report
	@python3 flow/handoff/manifest.py --root $(HANDOFF) --out $(HANDOFF)/manifest.txt $(HANDOFF_ENTRIES)

handoff: handoff-manifest

# The check reads the folder as it stands and builds nothing.
handoff-check:
	python3 scripts/check_handoff.py --root $(HANDOFF) --manifest $(HANDOFF)/manifest.txt

handoff-check-bad: $(HANDOFF_PART_FILES)
	@rm -rf $(HANDOFF_SCRATCH)/vgb_part
	python3 tests/cases/handoff_break.py $(HANDOFF_PART) $(HANDOFF_SCRATCH)/vgb_part
	@if python3 scripts/check_handoff.py --root $(HANDOFF_SCRATCH) --levels vgb_part \
	    > $(HANDOFF_SCRATCH)/check_bad.log 2>&1; then \
	    echo "hand-off check passed a LEF without core_rst_n and a cut Liberty"; exit 1; \
	fi
	@grep "FAIL: vgb_part pins: LEF signal pins lacks 1 of netlist ports" $(HANDOFF_SCRATCH)/check_bad.log
	@grep "FAIL: vgb_part_TT.lib: does not read in the timer" $(HANDOFF_SCRATCH)/check_bad.log
	@echo "hand-off check rejects the missing pin and the cut Liberty, as it must"
