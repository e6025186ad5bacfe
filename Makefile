# ============================================================================
# Makefile : Iguazu-VGB synthesis, layout, views and checks
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD      := build
PART_BUILD := $(BUILD)/vgb_part

include tools/flow.mk
-include tools/sim.mk
-include model/model.mk
-include flow/top/top.mk
-include tools/eq.mk
-include tools/reset.mk
-include tools/scan_shift.mk
-include tools/sta.mk

.PHONY: FORCE
FORCE:

# A stage is redone when the content of its inputs changes: each stage keeps
# the sums of its inputs in a file that is rewritten only when they differ.
define input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ===========================================================================
# Partition
# ===========================================================================
PART_RTL       := $(sort $(wildcard rtl/common/*.sv rtl/part/*.sv))
PART_FUNC_SDC  := constraints/vgb_part.func.sdc
PART_SHIFT_SDC := constraints/vgb_part.shift.sdc
PART_SETTINGS  := flow/common/libs.tcl flow/part/settings.tcl
PART_CORNERS   := ss tt ff

.PHONY: synth-part floorplan-part pdn-part place-part abstract-part
.PHONY: check-floorplan-part check-floorplan-part-bad

synth-part:     $(PART_BUILD)/1_synth.v
floorplan-part: $(PART_BUILD)/2_floorplan.odb
pdn-part:       $(PART_BUILD)/3_pdn.odb
place-part:     $(PART_BUILD)/4_place.odb
abstract-part:  $(PART_BUILD)/abstract/vgb_part.lef \
                $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/abstract/vgb_part_$(corner).lib)

# synthesis
$(PART_BUILD)/sums/synth: $(PART_RTL) $(PART_FUNC_SDC) tools/synth.tcl flow/common/libs.tcl FORCE
	$(input_sums)

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/sums/synth
	$(call synthesize,vgb_part,$(PART_RTL),$(PART_FUNC_SDC),$(PART_BUILD))

# floorplan, power grid, placement
$(PART_BUILD)/sums/floorplan: flow/part/floorplan.tcl flow/part/macros.tcl flow/common/scan.tcl \
                              $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/1_synth.v $(PART_BUILD)/sums/floorplan
	$(call layout,flow/part/floorplan.tcl,$(PART_BUILD),2_floorplan)
	@cat $(PART_BUILD)/reports/floorplan_size.txt

$(PART_BUILD)/sums/pdn: flow/part/pdn.tcl $(PART_SETTINGS) FORCE
	$(input_sums)

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/2_floorplan.odb $(PART_BUILD)/sums/pdn
	$(call layout,flow/part/pdn.tcl,$(PART_BUILD),3_pdn)

$(PART_BUILD)/sums/place: flow/part/place.tcl flow/common/scan.tcl flow/common/padding.tcl \
                          flow/common/report.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_BUILD)/4_place.odb: $(PART_BUILD)/3_pdn.odb $(PART_BUILD)/sums/place
	$(call layout,flow/part/place.tcl,$(PART_BUILD),4_place)
	@head -3 $(PART_BUILD)/reports/place_timing.txt

$(PART_BUILD)/4_place.def: $(PART_BUILD)/4_place.odb

# placed abstract, one session a corner
$(PART_BUILD)/sums/abstract: flow/part/abstract.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_BUILD)/abstract/vgb_part_%.lib: $(PART_BUILD)/4_place.odb $(PART_BUILD)/sums/abstract
	$(call layout,flow/part/abstract.tcl,$(PART_BUILD),abstract_$*,VGB_CORNER=$(shell echo $* | tr a-z A-Z))

$(PART_BUILD)/abstract/vgb_part.lef: $(PART_BUILD)/abstract/vgb_part_ss.lib

# clock tree, routing and final database
PART_FINAL := $(PART_BUILD)/final

.PHONY: cts-part route-part final-part views-part signoff-part signoff-part-timing
.PHONY: dfm-part dfm-part-bad

cts-part:   $(PART_BUILD)/5_cts.odb
route-part: $(PART_BUILD)/6_eco.odb
final-part: $(PART_FINAL)/vgb_part.def $(PART_FINAL)/vgb_part.gds
views-part: $(PART_FINAL)/vgb_part.lef \
            $(foreach corner,SS TT FF,$(PART_FINAL)/vgb_part_$(corner).lib) \
            $(PART_FINAL)/vgb_part.png

$(PART_BUILD)/sums/cts: flow/part/cts.tcl flow/common/corners.tcl flow/common/clocks.tcl \
                        flow/common/padding.tcl flow/common/report.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_BUILD)/5_cts.odb: $(PART_BUILD)/4_place.odb $(PART_BUILD)/sums/cts
	$(call layout,flow/part/cts.tcl,$(PART_BUILD),5_cts)
	@cat $(PART_BUILD)/reports/slack_cts.txt
	@head -5 $(PART_BUILD)/reports/cts_clock.txt

$(PART_BUILD)/sums/route: flow/part/route.tcl flow/common/corners.tcl flow/common/padding.tcl \
                          flow/common/report.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_BUILD)/6_route.odb: $(PART_BUILD)/5_cts.odb $(PART_BUILD)/sums/route
	$(call layout,flow/part/route.tcl,$(PART_BUILD),6_route)
	@cat $(PART_BUILD)/reports/slack_route.txt $(PART_BUILD)/reports/route_drc_count.txt

# Violations that the router leaves knotted at macro pins are rerouted
# around each place with other seeds.
$(PART_BUILD)/sums/eco: flow/part/eco.tcl flow/common/corners.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_BUILD)/6_eco.odb: $(PART_BUILD)/6_route.odb $(PART_BUILD)/sums/eco
	$(call layout,flow/part/eco.tcl,$(PART_BUILD),6_eco)
	@cat $(PART_BUILD)/reports/route_drc_count.txt

$(PART_BUILD)/sums/final: flow/part/final.tcl flow/common/corners.tcl flow/common/clocks.tcl \
                          $(PART_SETTINGS) $(PART_FUNC_SDC) FORCE
	$(input_sums)

$(PART_FINAL)/vgb_part.def: $(PART_BUILD)/6_eco.odb $(PART_BUILD)/sums/final
	$(call layout,flow/part/final.tcl,$(PART_BUILD),7_final)
	@cat $(PART_BUILD)/reports/final_slack.txt

$(PART_FINAL)/vgb_part.odb $(PART_FINAL)/vgb_part.v $(PART_FINAL)/vgb_part.spef: $(PART_FINAL)/vgb_part.def

# GDS merged by KLayout from the DEF, the cells' GDS and the macro's, which
# the kit ships without a layout and which stays an empty black box.
PART_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(PART_FINAL)/vgb_part.gds: $(PART_FINAL)/vgb_part.def flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py \
	    -rd design=vgb_part -rd def_file=$< -rd out=$@ \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(PART_LEFS)" -rd gds="$(PART_CELL_GDS)" -rd allow_empty='fake.*' \
	    > $(PART_BUILD)/logs/7_gds.log 2>&1 || { tail -20 $(PART_BUILD)/logs/7_gds.log; exit 1; }
	@tail -3 $(PART_BUILD)/logs/7_gds.log

# timing views, one session a corner, and the abstract
$(PART_FINAL)/vgb_part_%.lib: $(PART_FINAL)/vgb_part.def $(PART_BUILD)/sums/final
	$(call layout,flow/part/final.tcl,$(PART_BUILD),7_view_$*,VGB_CORNER=$*)

$(PART_FINAL)/vgb_part.lef: $(PART_FINAL)/vgb_part_SS.lib

$(PART_FINAL)/vgb_part.png: $(PART_FINAL)/vgb_part.def flow/common/picture.tcl
	VGB_PICTURE_LEFS="$(PART_LEFS)" VGB_PICTURE_DEF=$< VGB_PICTURE_PNG=$@ VGB_PICTURE_WIDTH=600 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl \
	    > $(PART_BUILD)/logs/7_picture.log 2>&1 || { tail -20 $(PART_BUILD)/logs/7_picture.log; exit 1; }

# manufacturability rules report, and a case that it must reject
dfm-part: $(PART_FINAL)/vgb_part.odb
	@mkdir -p $(PART_BUILD)/reports
	set -o pipefail; VGB_CLOCK_LAYERS="M4 M5" $(call check_layout,scripts/dfm_report.tcl,$<) | tee $(PART_BUILD)/reports/dfm.txt

dfm-part-bad: $(PART_FINAL)/vgb_part.odb
	@mkdir -p $(PART_BUILD)/logs
	@if VGB_CLOCK_LAYERS="M4 M5" $(call check_layout,tests/cases/dfm_abutted_cell.tcl,$<) \
	    > $(PART_BUILD)/logs/dfm_bad.log 2>&1; then \
	    echo "manufacturability report passed an abutted many-pin cell"; exit 1; \
	fi
	@grep -E "unpadded instances +[1-9]" $(PART_BUILD)/logs/dfm_bad.log
	@if VGB_CLOCK_LAYERS="M4 M5" VGB_BAD_LAYER=M3 $(call check_layout,tests/cases/dfm_clock_net_lowered.tcl,$<) \
	    > $(PART_BUILD)/logs/dfm_bad_clock.log 2>&1; then \
	    echo "manufacturability report passed a clock gate's net on M3"; exit 1; \
	fi
	@grep -E "trunk wire off M4/M5 +[1-9]" $(PART_BUILD)/logs/dfm_bad_clock.log
	@echo "manufacturability report rejects the abutted cell and the lowered clock net, as it must"

# sign-off: timing groups between layouts, then the whole run
signoff-part-timing: final-part views-part
	signoff run signoff/vgb_part.toml --only slack,electrical,clocks --out $(BUILD)/signoff_part_timing -j 4

signoff-part: final-part views-part
	signoff run signoff/vgb_part.toml --out $(BUILD)/signoff_part -j 8

# floorplan and scan check, and a case that it must reject
# placed utilization, and its rejection of a limit below the measured figure
.PHONY: util-part util-part-bad
util-part: $(PART_BUILD)/2_floorplan.odb $(PART_BUILD)/4_place.odb
	@mkdir -p $(PART_BUILD)/reports
	set -o pipefail; { echo "starting, $(word 1,$^)"; $(call check_layout,scripts/utilization.tcl,$(word 1,$^)); \
	    echo "placed, $(word 2,$^)"; $(call check_layout,scripts/utilization.tcl,$(word 2,$^)); } \
	    | tee $(PART_BUILD)/reports/utilization.txt

util-part-bad: $(PART_BUILD)/4_place.odb
	@mkdir -p $(PART_BUILD)/logs
	@if VGB_UTIL_LIMIT=10 $(call check_layout,scripts/utilization.tcl,$<) > $(PART_BUILD)/logs/util_bad.log 2>&1; then \
	    echo "utilization check passed a limit of 10%"; exit 1; \
	fi
	@grep "FAIL: utilization above 10%" $(PART_BUILD)/logs/util_bad.log
	@echo "utilization check rejects the low limit, as it must"

check-floorplan-part: $(PART_BUILD)/4_place.odb
	$(call check_layout,scripts/check_floorplan.tcl,$<)

check-floorplan-part-bad: $(PART_BUILD)/4_place.odb
	@mkdir -p $(PART_BUILD)/logs
	@if $(call check_layout,tests/cases/floorplan_pin_north.tcl,$<) > $(PART_BUILD)/logs/check_bad.log 2>&1; then \
	    echo "floorplan check passed a pin on the north edge"; exit 1; \
	fi
	@grep "FAIL: pin ev_ready is not on the south edge" $(PART_BUILD)/logs/check_bad.log
	@echo "floorplan check rejects the moved pin, as it must"

.PHONY: clean-part
clean-part:
	rm -rf $(PART_BUILD)

# ===========================================================================
# Continuous integration
# ===========================================================================
.PHONY: ci check-slack-bad
ci:
	bash scripts/ci.sh

# the slack gate must reject a negative slack that is not pending
check-slack-bad:
	@if tclsh scripts/slack_gate.tcl vgb_part placed tests/cases/slack_negative.txt; then \
	    echo "slack gate passed a negative placed slack"; exit 1; \
	fi
	@if tclsh scripts/slack_gate.tcl vgb_top routed tests/cases/slack_negative_routed.txt; then \
	    echo "slack gate passed a negative routed slack"; exit 1; \
	fi
	@echo "slack gate rejects each unlisted negative slack, as it must"

# SLVT share of the logic of each routed level, and a case it must reject
.PHONY: check-slvt check-slvt-bad
check-slvt:
	scripts/slvt_share.sh $(PART_BUILD)/final/vgb_part.def
	scripts/slvt_share.sh $(BUILD)/vgb_top/final/vgb_top.def

check-slvt-bad:
	@if scripts/slvt_share.sh tests/cases/slvt_heavy.def; then \
	    echo "SLVT share check passed two SLVT cells of three"; exit 1; \
	fi
	@echo "SLVT share check rejects the SLVT-heavy case, as it must"

# Supply feed points of the top's sign-off configuration, generated from the
# routed top (top-sources); the check regenerates them and compares, and must
# reject the feed points of another layout.
.PHONY: top-sources check-top-sources check-top-sources-bad
top-sources:
	python3 scripts/supply_sources.py $(BUILD)/vgb_top/final/vgb_top.def signoff/vgb_top.sources.toml

check-top-sources:
	python3 scripts/supply_sources.py $(BUILD)/vgb_top/final/vgb_top.def $(BUILD)/vgb_top.sources.toml
	@cmp -s $(BUILD)/vgb_top.sources.toml signoff/vgb_top.sources.toml || \
	    { echo "signoff/vgb_top.sources.toml does not match the routed top; run make top-sources"; exit 1; }
	@echo "supply feed points match the routed top"

check-top-sources-bad:
	@python3 scripts/supply_sources.py tests/cases/sources_moved.def $(BUILD)/sources_moved.toml
	@if cmp -s $(BUILD)/sources_moved.toml signoff/vgb_top.sources.toml; then \
	    echo "feed point check passed the straps of another layout"; exit 1; \
	fi
	@echo "feed point check rejects the straps of another layout, as it must"

# layout pictures for the documents, from the routed levels
.PHONY: pictures
pictures: $(PART_BUILD)/final/vgb_part.png $(BUILD)/vgb_top/final/vgb_top.png
	cp $(PART_BUILD)/final/vgb_part.png doc/images/vgb_part.png
	cp $(BUILD)/vgb_top/final/vgb_top.png doc/images/vgb_top.png

# both levels rebuilt and signed off in order, then every project check
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# hand-off views and LANES trials, which read the variables above
-include tools/handoff.mk
-include tools/lanes.mk
