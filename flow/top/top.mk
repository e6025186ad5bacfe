# ============================================================================
# top.mk : top-level synthesis, layout, GDS and checks
# ============================================================================

TOP_BUILD      := $(BUILD)/vgb_top
TOP_RTL        := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_FUNC_SDC   := constraints/vgb_top.func.sdc
TOP_SHIFT_SDC  := constraints/vgb_top.shift.sdc
TOP_FLOW_SDC   := $(TOP_FUNC_SDC) constraints/vgb_top.shift_ports.sdc
TOP_SETTINGS   := flow/common/libs.tcl flow/top/settings.tcl

# The partition enters as its routed views: LEF for the layout, the SS view
# for synthesis and placement, SS and FF for the tree and routing, and its GDS
# for the merge.
TOP_PART_FINAL   := $(PART_BUILD)/final
TOP_PART_LEF     ?= $(TOP_PART_FINAL)/vgb_part.lef
TOP_PART_LIB     ?= $(TOP_PART_FINAL)/vgb_part_SS.lib
TOP_PART_LIB_FF  ?= $(TOP_PART_FINAL)/vgb_part_FF.lib
TOP_PART_GDS     ?= $(TOP_PART_FINAL)/vgb_part.gds
TOP_PART_VIEWS   := VGB_PART_LEF=$(TOP_PART_LEF) VGB_PART_LIB=$(TOP_PART_LIB) VGB_PART_LIB_FF=$(TOP_PART_LIB_FF)

# The views are summed with each stage's inputs but are no prerequisites, so
# that a top run never sets off a rebuild of the partition. Run the
# partition's targets first; the top then follows any change of its views.
define top_input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth-top floorplan-top pdn-top place-top clean-top

synth-top:     $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top:       $(TOP_BUILD)/3_pdn.odb
place-top:     $(TOP_BUILD)/4_place.odb

# ===========================================================================
# Synthesis
# ===========================================================================
# The partition is a black box at the top, given by its SS view, which
# synthesis reads after the cell libraries.
$(TOP_BUILD)/sums/synth: $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl flow/common/libs.tcl FORCE
	$(call top_input_sums,$(TOP_PART_LIB))

$(TOP_BUILD)/1_synth.v: export VGB_EXTRA_LIBS := $(TOP_PART_LIB)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/sums/synth
	$(call synthesize,vgb_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_BUILD))

# ===========================================================================
# Floorplan, power grid, placement
# ===========================================================================
$(TOP_BUILD)/sums/floorplan: flow/top/floorplan.tcl flow/common/scan.tcl $(TOP_SETTINGS) \
                             $(TOP_FUNC_SDC) FORCE
	$(call top_input_sums,$(TOP_PART_LEF) $(TOP_PART_LIB))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/sums/floorplan
	$(call layout,flow/top/floorplan.tcl,$(TOP_BUILD),2_floorplan,$(TOP_PART_VIEWS))
	@cat $(TOP_BUILD)/reports/floorplan_size.txt

$(TOP_BUILD)/sums/pdn: flow/top/pdn.tcl $(TOP_SETTINGS) FORCE
	$(input_sums)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/sums/pdn
	$(call layout,flow/top/pdn.tcl,$(TOP_BUILD),3_pdn,$(TOP_PART_VIEWS))

$(TOP_BUILD)/sums/place: flow/top/place.tcl flow/top/stitch.tcl flow/common/scan.tcl \
                         flow/common/padding.tcl flow/common/report.tcl $(TOP_SETTINGS) \
                         $(TOP_FUNC_SDC) FORCE
	$(input_sums)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/sums/place
	$(call layout,flow/top/place.tcl,$(TOP_BUILD),4_place,$(TOP_PART_VIEWS))
	@head -3 $(TOP_BUILD)/reports/place_timing.txt

$(TOP_BUILD)/4_place.def: $(TOP_BUILD)/4_place.odb

clean-top:
	rm -rf $(TOP_BUILD)

# ===========================================================================
# Clock tree, routing, final database
# ===========================================================================
TOP_FINAL := $(TOP_BUILD)/final

.PHONY: cts-top route-top final-top views-top dfm-top dfm-top-bad signoff-top-timing signoff-top

cts-top:   $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_route.odb
final-top: $(TOP_FINAL)/vgb_top.def $(TOP_FINAL)/vgb_top.gds $(TOP_FINAL)/vgb_top.png

$(TOP_BUILD)/sums/cts: flow/top/cts.tcl flow/top/trunk.tcl flow/common/corners.tcl flow/common/clocks.tcl \
                       flow/common/padding.tcl flow/common/report.tcl $(TOP_SETTINGS) $(TOP_FLOW_SDC) FORCE
	$(call top_input_sums,$(TOP_PART_LIB_FF))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/sums/cts
	$(call layout,flow/top/cts.tcl,$(TOP_BUILD),5_cts,$(TOP_PART_VIEWS))
	@cat $(TOP_BUILD)/reports/slack_cts.txt
	@head -5 $(TOP_BUILD)/reports/cts_clock.txt

$(TOP_BUILD)/sums/route: flow/top/route.tcl flow/common/corners.tcl flow/common/padding.tcl \
                         flow/common/report.tcl flow/common/clock_nets.tcl $(TOP_SETTINGS) $(TOP_FLOW_SDC) FORCE
	$(input_sums)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/sums/route
	$(call layout,flow/top/route.tcl,$(TOP_BUILD),6_route,$(TOP_PART_VIEWS))
	@cat $(TOP_BUILD)/reports/slack_route.txt $(TOP_BUILD)/reports/route_drc_count.txt

$(TOP_BUILD)/sums/final: flow/top/final.tcl flow/common/corners.tcl flow/common/clocks.tcl \
                         $(TOP_SETTINGS) $(TOP_FLOW_SDC) FORCE
	$(input_sums)

$(TOP_FINAL)/vgb_top.def: $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/sums/final
	$(call layout,flow/top/final.tcl,$(TOP_BUILD),7_final,$(TOP_PART_VIEWS))
	@cat $(TOP_BUILD)/reports/final_slack.txt

$(TOP_FINAL)/vgb_top.odb $(TOP_FINAL)/vgb_top.v $(TOP_FINAL)/vgb_top.spef: $(TOP_FINAL)/vgb_top.def

# GDS merged by KLayout from the DEF, the cells' GDS and the partition's;
# the register files inside the partition stay empty black boxes. Cells that
# both GDS files hold get their shapes twice, so the repeats are removed.
# KLayout finds a relative LEF path from the DEF's folder, and without the
# partition's LEF it flips the south row off the die, so that LEF goes by
# its full path.
TOP_LEFS  = $(PART_LEFS) $(abspath $(TOP_PART_LEF))
TOP_GDS   = $(PART_CELL_GDS) $(TOP_PART_GDS)

$(TOP_FINAL)/vgb_top.gds: $(TOP_FINAL)/vgb_top.def flow/common/stream_gds.py flow/top/dedupe_gds.py
	klayout -zz -r flow/common/stream_gds.py \
	    -rd design=vgb_top -rd def_file=$< -rd out=$@ \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" -rd allow_empty='fake.*' \
	    > $(TOP_BUILD)/logs/7_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/7_gds.log; exit 1; }
	klayout -zz -r flow/top/dedupe_gds.py -rd gds=$@ \
	    >> $(TOP_BUILD)/logs/7_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/7_gds.log; exit 1; }
	@tail -3 $(TOP_BUILD)/logs/7_gds.log

$(TOP_FINAL)/vgb_top.png: $(TOP_FINAL)/vgb_top.def flow/common/picture.tcl
	VGB_PICTURE_LEFS="$(TOP_LEFS)" VGB_PICTURE_DEF=$< VGB_PICTURE_PNG=$@ VGB_PICTURE_WIDTH=800 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl \
	    > $(TOP_BUILD)/logs/7_picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/7_picture.log; exit 1; }

# placed utilization
.PHONY: util-top
util-top: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/4_place.odb
	@mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; { echo "starting, $(word 1,$^)"; $(call check_layout,scripts/utilization.tcl,$(word 1,$^)); \
	    echo "placed, $(word 2,$^)"; $(call check_layout,scripts/utilization.tcl,$(word 2,$^)); } \
	    | tee $(TOP_BUILD)/reports/utilization.txt

# reach of the power grid from every free row, and a grid whose south margin
# stacks are taken out, which must fail
.PHONY: grid-reach-top grid-reach-bad
grid-reach-top: $(TOP_BUILD)/3_pdn.odb
	@mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; $(call check_layout,scripts/grid_reach.tcl,$<) | tee $(TOP_BUILD)/reports/grid_reach.txt

grid-reach-bad: $(TOP_BUILD)/3_pdn.odb
	@mkdir -p $(TOP_BUILD)/logs
	@if $(call check_layout,tests/cases/grid_reach_south_cut.tcl,$<) > $(TOP_BUILD)/logs/grid_reach_bad.log 2>&1; then \
	    echo "grid reach check passed a grid without south margin stacks"; exit 1; \
	fi
	@grep -E "^south +VDD .*MISS" $(TOP_BUILD)/logs/grid_reach_bad.log
	@echo "grid-reach-bad: the check failed as it must"

# manufacturability rules report, clock trunks on M6 and M7
dfm-top: $(TOP_FINAL)/vgb_top.odb
	@mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; VGB_CLOCK_LAYERS="M6 M7" $(call check_layout,scripts/dfm_report.tcl,$<) | tee $(TOP_BUILD)/reports/dfm.txt

# a tap net moved to M5, which the report must count
dfm-top-bad: $(TOP_FINAL)/vgb_top.odb
	@mkdir -p $(TOP_BUILD)/logs
	@if VGB_CLOCK_LAYERS="M6 M7" VGB_BAD_DRIVER=clk_tap_0 VGB_BAD_LAYER=M5 \
	    $(call check_layout,tests/cases/dfm_clock_net_lowered.tcl,$<) > $(TOP_BUILD)/logs/dfm_bad_clock.log 2>&1; then \
	    echo "manufacturability report passed a tap net on M5"; exit 1; \
	fi
	@grep -E "trunk wire off M6/M7 +[1-9]" $(TOP_BUILD)/logs/dfm_bad_clock.log
	@echo "manufacturability report rejects the tap net on M5, as it must"

# sign-off: timing groups between layouts, then the whole run, which needs
# the partition's own whole run for its check of levels
signoff-top-timing: final-top
	signoff run signoff/vgb_top.toml --only slack,electrical,clocks --out $(BUILD)/signoff_top_timing -j 4

signoff-top: final-top
	signoff run signoff/vgb_top.toml --out $(BUILD)/signoff_top -j 8
