# =============================================================================
# Makefile  Synthesis and layout of the lane and the top
# =============================================================================

BUILD    := build
THREADS  := 4

# Settings given on the command line stay with this make. The stock flow's
# make passes its own command line on again, quoted, which breaks on lists.
MAKEOVERRIDES :=
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(PLATFORM)/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
VTS         := RVT LVT SLVT
vt_libs      = $(foreach vt,$(VTS),\
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS   := $(call vt_libs,SS)
FAST_LIBS   := $(call vt_libs,FF)
TYPICAL_LIBS:= $(call vt_libs,TT)
SYNTH_LIBS  := $(SLOW_LIBS)

# DFFHQx4 has no scan twin, and the other flops with a true output have none
# either, so synthesis maps every register to a DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FILL_CELLS     := FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Speed grades
# -----------------------------------------------------------------------------
# Release 1.1 runs clk_dac at 1000 ps and the 9 GS/s grade at 888 ps. The
# constraints read the period as CLK_DAC_PERIOD, and each level's stages keep
# it among their inputs. The grade's levels build in folders of their own.
lane_PERIOD     := 1000
timc_PERIOD     := 1000
lane_9gs_PERIOD := 888
timc_9gs_PERIOD := 888
eco_PERIOD      := 1000

# The grade's lane has no room to grow in its outline, so its synthesis is
# held to release 1.1's netlist and the layout closes the shorter period.
lane_9gs_SYNTH_PERIOD := 1000

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
LANE_RTL := rtl/timc_pkg.sv rtl/common/timc_clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))

# $(call lane_settings,LEVEL): the lane's sources, constraints and stage inputs
define lane_settings
$(1)_TOP        := timc_lane
$(1)_RTL        := $(LANE_RTL)
$(1)_SDC        := constraints/lane_func.sdc
$(1)_TEST_SDC   := constraints/lane_shift.sdc
$(1)_BOXES      :=
$(1)_MACRO_LIBS :=

$(1)_STAGES              := 1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 4_1_cts \
                            5_2_route
$(1)_1_synth             := $(BUILD)/$(1)/synth.v constraints/lane_func.sdc $(sort flow/lane/config.mk flow/$(1)/config.mk)
$(1)_2_1_floorplan       := flow/common/scan_swap.tcl flow/lane/floorplan.tcl flow/common/pins.tcl
$(1)_2_4_floorplan_pdn   := flow/lane/pdn.tcl
$(1)_3_3_place_gp        := flow/common/scan_stitch.tcl
$(1)_3_4_place_resized   := flow/common/repair_placed.tcl
$(1)_4_1_cts             := flow/common/clock_cells.tcl flow/common/clock_wires.tcl flow/common/clock_roots.tcl \
                            flow/lane/clock_delay.tcl \
                            flow/common/test_mode.tcl flow/common/repair_clocked.tcl constraints/lane_shift.sdc
$(1)_5_2_route           := tools/routed_repair.tcl
$(1)_FLOW_FILES          := $$(foreach stage,$$($(1)_STAGES),$$($(1)_$$(stage)))
endef

$(eval $(call lane_settings,lane))
$(eval $(call lane_settings,lane_9gs))

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The lanes are hardened blocks here, read as the placed lane's abstract and
# timing views, and the SRAMs are the kit's macros. The grade's top is built
# from release 1.1's sources, the 1.0 RTL with the patches of eco/.
SRAMS       := fakeram_256x128 fakeregfile_128x64 fakeram_256x64
TOP_SOURCES := rtl/timc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

timc_LANE     := lane
timc_9gs_LANE := lane_9gs
timc_RTL      := $(TOP_SOURCES)
timc_9gs_RTL  := $(addprefix $(BUILD)/eco/src/,$(TOP_SOURCES))

# $(call top_settings,LEVEL): the top's constraints, views and stage inputs
define top_settings
$(1)_TOP        := timc
$(1)_SDC        := constraints/timc_func.sdc
$(1)_TEST_SDC   := constraints/timc_shift.sdc
$(1)_BOXES      :=
$(1)_LANE_DIR   := $(BUILD)/$$($(1)_LANE)
$(1)_MACRO_LIBS := $$($(1)_LANE_DIR)/$$($(1)_LANE)_slow.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
$(1)_MACRO_LEFS := $$($(1)_LANE_DIR)/$$($(1)_LANE).lef $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)

$(1)_STAGES              := 1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 4_1_cts \
                            5_2_route
$(1)_1_synth             := $(BUILD)/$(1)/synth.v constraints/timc_func.sdc $(sort flow/timc/config.mk flow/$(1)/config.mk) \
                            $$($(1)_LANE_DIR)/$$($(1)_LANE).lef $$($(1)_LANE_DIR)/$$($(1)_LANE)_slow.lib \
                            $$($(1)_LANE_DIR)/$$($(1)_LANE)_fast.lib
$(1)_2_1_floorplan       := flow/common/scan_swap.tcl flow/timc/floorplan.tcl flow/common/pins.tcl
$(1)_2_4_floorplan_pdn   := flow/timc/pdn.tcl
$(1)_3_3_place_gp        := flow/common/scan_stitch.tcl
$(1)_3_4_place_resized   := flow/common/repair_placed.tcl
$(1)_4_1_cts             := flow/timc/cts_pre.tcl flow/common/clock_cells.tcl flow/common/clock_wires.tcl \
                            flow/common/clock_roots.tcl flow/timc/cts_post.tcl flow/common/test_mode.tcl \
                            flow/common/repair_clocked.tcl flow/timc/clock_delay.tcl constraints/timc_shift.sdc
$(1)_5_2_route           := tools/routed_repair.tcl
$(1)_FLOW_FILES          := $$(foreach stage,$$($(1)_STAGES),$$($(1)_$$(stage)))
endef

$(eval $(call top_settings,timc))
$(eval $(call top_settings,timc_9gs))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.DELETE_ON_ERROR:

.PHONY: all pictures signoff signoff-8gs signoff-9gs ci ci-flow ci-equivalence early clean \
        $(foreach level,lane lane_9gs timc timc_9gs,\
          $(addsuffix -$(level),synth place cts route final abstract))

all: place-lane abstract-lane place-timc pictures

pictures:      runs/lane_placed.png runs/timc_placed.png runs/timc_small.png \
               runs/lane_final.png runs/timc_final.png runs/lane_9gs_final.png runs/timc_9gs_final.png

early: $(BUILD)/lane/placed.def $(BUILD)/timc/placed.def

# Every level to GDS, sign-off of the lane before the top, then the own checks
SIGNOFF_CORES := 12

# RELEASE=1 runs the sign-off with the release bars, and RECORD=1 writes its
# figures into runs/signoff.csv. The cross-ratio and idle report is written
# from the checks' tables even when a check fails, and the recipe then fails
# on the checks.
SIGNOFF_FLAGS = -j $(SIGNOFF_CORES) $(if $(RELEASE),--release) $(if $(RECORD),--record)

# Release 1.1: 1.0 is rebuilt and signed off as before, the ECO is applied to
# its routed top and signed off as the level timc_eco1, and the own checks and
# the report are run on the ECO's top. The 9 GS/s grade is built beside it,
# its leakage is recovered on the routed lane and top, and the recovered
# layouts are signed off at lane_9gs and timc_9gs and checked and reported on
# their own. The two products build side by side, and a lock
# lets one sign-off run at a time, since a top's run takes most of the memory.
SIGNOFF_LOCK = flock $(BUILD)/.signoff.lock

signoff:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -j 2 signoff-8gs signoff-9gs

# Each product runs all its sign-offs, checks and its report, and fails at
# the end if any of them failed.
signoff-8gs: final-lane abstract-lane final-timc abstract-timc eco-layout eco-views eco-report signoff/timc_eco1.frozen.toml bench-src
	@status=0; \
	$(SIGNOFF_LOCK) signoff run signoff/lane.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_LOCK) signoff run signoff/timc.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_LOCK) signoff run signoff/timc_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks ECO=1 || status=1; \
	$(MAKE) --no-print-directory report ECO=1 RUN=$(RUN) || status=1; \
	exit $$status

signoff-9gs: final-lane_9gs abstract-lane_9gs final-timc_9gs abstract-timc_9gs recovery $(BUILD)/lane/final.def eco-layout \
             bench-src
	@status=0; \
	$(SIGNOFF_LOCK) signoff run signoff/lane_9gs.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_LOCK) signoff run signoff/timc_9gs.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks GRADE=1 || status=1; \
	$(MAKE) --no-print-directory report GRADE=1 RUN=$(RUN) || status=1; \
	exit $$status

# Each routed level gets its last hold buffers in sessions of one corner and
# one mode, and is then timed again in each.
ECO_FILES := tools/hold_eco.tcl tools/routed_def.tcl scripts/routed_extract.tcl

# $(call level_targets,LEVEL): the stages of a level from synthesis to its final layout
define level_targets
synth-$(1):    $(BUILD)/$(1)/synth.v
place-$(1):    $(BUILD)/$(1)/placed.def
cts-$(1):      $(BUILD)/$(1)/clocked.def
route-$(1):    $(BUILD)/$(1)/routed.def
final-$(1):    $(BUILD)/$(1)/final.def
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib \
               $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typical.lib

$(BUILD)/$(1)/placed.def: $$($(1)_FLOW_FILES) flow/common/placed.tcl
	$$(call place,$(1),3_place)
	$$(call placed_report,$(1),3_place,$$@,1)

$(BUILD)/$(1)/clocked.def: $(BUILD)/$(1)/placed.def $$($(1)_FLOW_FILES)
	$$(call place,$(1),4_cts)
	$$(call placed_report,$(1),4_cts,$$@,1,1)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/routed.def $$($(1)_FLOW_FILES) $$($(1)_FINAL_FILES)
	$$(call place,$(1),finish)
	cp $$(call orfs_results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $$(call orfs_results,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $$(call orfs_results,$(1))/6_final.def $(BUILD)/$(1)/final.def
endef

# $(call lane_targets,LEVEL): synthesis, hold rounds and views of a lane level
define lane_targets
$(BUILD)/$(1)/synth.v: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl
	$$(call synthesize,$(1))

$(BUILD)/$(1)/routed.def: $(BUILD)/$(1)/clocked.def $$($(1)_FLOW_FILES) $$(ECO_FILES)
	$$(call place,$(1),5_route)
	$$(call hold_eco,$(1),5_route,slow_func,slow,$$(SLOW_LIBS),1,func)
	$$(call hold_eco,$(1),5_route,slow_shift,slow,$$(SLOW_LIBS),1,shift)
	$$(call hold_eco,$(1),5_route,fast_func,fast,$$(FAST_LIBS),1,func)
	$$(call hold_eco,$(1),5_route,fast_shift,fast,$$(FAST_LIBS),1,shift)
	$$(call hold_eco,$(1),5_route,slow_func_check,slow,$$(SLOW_LIBS),0,func)
	$$(call hold_eco,$(1),5_route,slow_shift_check,slow,$$(SLOW_LIBS),0,shift)
	$$(call hold_eco,$(1),5_route,fast_func_check,fast,$$(FAST_LIBS),0,func)
	$$(call hold_eco,$(1),5_route,fast_shift_check,fast,$$(FAST_LIBS),0,shift)
	$$(call placed_report,$(1),5_route,$$@,1,1)

# Views are written from an SDC without set_driving_cell.
$(BUILD)/$(1)/abstract.sdc: $$($(1)_SDC)
	@mkdir -p $(BUILD)/$(1)
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl
	$$(call abstract,$(1),6_final,slow,$$(SLOW_LIBS),$$(abspath $(BUILD)/$(1)/$(1).lef))

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl
	$$(call abstract,$(1),6_final,fast,$$(FAST_LIBS),)

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl
	$$(call abstract,$(1),6_final,typical,$$(TYPICAL_LIBS),)
endef

# $(call top_targets,LEVEL): synthesis, hold rounds and views of a top level
define top_targets
$(1)_FINAL_FILES      = $$($(1)_LANE_DIR)/final.def flow/timc/layer_rc.tcl
$(1)_FAST_MACRO_LIBS  = $$(subst _slow.lib,_fast.lib,$$($(1)_MACRO_LIBS))
$(1)_VIEW_LIBS        = $$(abspath $$(foreach sram,$$(SRAMS),$$(LIB_DIR)/$$(sram).lib))

$(BUILD)/$(1)/synth.v: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_LANE_DIR)/$$($(1)_LANE)_slow.lib tools/synth.tcl
	$$(call synthesize,$(1))

$(BUILD)/$(1)/routed.def: $(BUILD)/$(1)/clocked.def $$($(1)_FLOW_FILES) $$(ECO_FILES)
	$$(call place,$(1),5_route)
	$$(call hold_eco,$(1),5_route,slow_func,slow,$$(SLOW_LIBS) $$($(1)_MACRO_LIBS),1,func)
	$$(call hold_eco,$(1),5_route,slow_shift,slow,$$(SLOW_LIBS) $$($(1)_MACRO_LIBS),1,shift)
	$$(call hold_eco,$(1),5_route,fast_func,fast,$$(FAST_LIBS) $$($(1)_FAST_MACRO_LIBS),1,func)
	$$(call hold_eco,$(1),5_route,fast_shift,fast,$$(FAST_LIBS) $$($(1)_FAST_MACRO_LIBS),1,shift)
	$$(call hold_eco,$(1),5_route,fast_func_2,fast,$$(FAST_LIBS) $$($(1)_FAST_MACRO_LIBS),1,func)
	$$(call hold_eco,$(1),5_route,fast_shift_2,fast,$$(FAST_LIBS) $$($(1)_FAST_MACRO_LIBS),1,shift)
	$$(call hold_eco,$(1),5_route,slow_func_check,slow,$$(SLOW_LIBS) $$($(1)_MACRO_LIBS),0,func)
	$$(call hold_eco,$(1),5_route,slow_shift_check,slow,$$(SLOW_LIBS) $$($(1)_MACRO_LIBS),0,shift)
	$$(call hold_eco,$(1),5_route,fast_func_check,fast,$$(FAST_LIBS) $$($(1)_FAST_MACRO_LIBS),0,func)
	$$(call hold_eco,$(1),5_route,fast_shift_check,fast,$$(FAST_LIBS) $$($(1)_FAST_MACRO_LIBS),0,shift)
	$$(call placed_report,$(1),5_route,$$@,1,1)

# The top's hand-off views, in the functional mode with the test inputs held.
$(BUILD)/$(1)/abstract.sdc: constraints/timc_func_case.sdc $$($(1)_SDC)
	@mkdir -p $(BUILD)/$(1)
	cat $$^ | grep -v '^set_driving_cell' > $$@

$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl
	$$(call abstract,$(1),6_final,slow,$$(SLOW_LIBS) $$(abspath $$($(1)_LANE_DIR)/$$($(1)_LANE)_slow.lib) $$($(1)_VIEW_LIBS),$$(abspath $(BUILD)/$(1)/$(1).lef))

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl
	$$(call abstract,$(1),6_final,fast,$$(FAST_LIBS) $$(abspath $$($(1)_LANE_DIR)/$$($(1)_LANE)_fast.lib) $$($(1)_VIEW_LIBS),)

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl
	$$(call abstract,$(1),6_final,typical,$$(TYPICAL_LIBS) $$(abspath $$($(1)_LANE_DIR)/$$($(1)_LANE)_typical.lib) $$($(1)_VIEW_LIBS),)
endef

$(foreach level,lane lane_9gs,$(eval $(call lane_targets,$(level))))
$(foreach level,timc timc_9gs,$(eval $(call top_targets,$(level))))
$(foreach level,lane lane_9gs timc timc_9gs,$(eval $(call level_targets,$(level))))

# The grade's top reads release 1.1's patched sources.
$(timc_9gs_RTL): $(BUILD)/eco/src/.applied

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

runs/%_placed.png: $(BUILD)/%/placed.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $($*_MACRO_LEFS)" \
	DEF_IN=$(abspath $<) PICTURE=$(abspath $@) \
	openroad -exit -no_splash flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1

runs/%_final.png: $(BUILD)/%/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $($*_MACRO_LEFS)" \
	DEF_IN=$(abspath $<) PICTURE=$(abspath $@) \
	openroad -exit -no_splash flow/common/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1

# Small picture for the README
runs/timc_small.png: $(BUILD)/timc/placed.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $(timc_MACRO_LEFS)" \
	DEF_IN=$(abspath $<) PICTURE=$(abspath $@) PICTURE_WIDTH=200 \
	openroad -exit -no_splash flow/common/picture.tcl > $(BUILD)/timc/picture_small.log 2>&1

# A lane level from RTL through global placement, with the checks of placed.tcl.
define ci_flow
ci-flow-$(1): $(BUILD)/$(1)/synth.v $$($(1)_FLOW_FILES) flow/common/placed.tcl
	$$(call place,$(1),3_3_place_gp)
	$$(call placed_report,$(1),3_3_place_gp,$(BUILD)/$(1)/global_placed.def,0)
endef
$(foreach level,lane lane_9gs,$(eval $(call ci_flow,$(level))))

ci-flow: ci-flow-lane

# The CI netlist against the RTL.
ci-equivalence: ci-flow
	$(call equivalence,lane,3_3_place_gp,clk_dac clk_half clk_qtr)

# The grade's top for the early check in CI, synthesized against the 1.1
# lane's view, since CI builds no layout of the grade's lane. The lane's
# pins are the same in both; only slack, which the early check does not
# judge, depends on the view.
ci_timc_9gs_TOP        := timc
ci_timc_9gs_RTL        := $(timc_9gs_RTL)
ci_timc_9gs_SDC        := $(timc_9gs_SDC)
ci_timc_9gs_BOXES      :=
ci_timc_9gs_MACRO_LIBS := $(timc_MACRO_LIBS)
ci_timc_9gs_PERIOD     := $(timc_9gs_PERIOD)

$(BUILD)/ci_timc_9gs/synth.v: $(ci_timc_9gs_RTL) $(ci_timc_9gs_SDC) $(BUILD)/lane/lane_slow.lib tools/synth.tcl
	$(call synthesize,ci_timc_9gs)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# One line a step, then the count. A step that can't run fails. The sign-off
# command's design checks take two streams, the 1.0 top's and the ECO top's
# in different ones, and the flow a third; the three run side by side, each
# step in its stream's order, with 6, 6 and 4 threads on a 15-core machine.
# The lines come in the list's order.
CI_CORES   := 6
CI_THREADS := 4

CI_FIRST := \
  "eco-sources|$(MAKE) --no-print-directory eco-src" \
  "bench-sources|$(MAKE) --no-print-directory bench-src"

CI_DESIGN := \
  "design-lane|signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/signoff-lane" \
  "design-timc|signoff run signoff/timc.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/signoff-timc" \
  "design-lane_9gs|signoff run signoff/lane_9gs.toml --only lock,design -j $(CI_CORES) --out $(BUILD)/ci/signoff-lane_9gs"

CI_DESIGN_ECO := \
  "design-timc_eco1|signoff run signoff/timc_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/signoff-timc_eco1" \
  "design-timc_9gs|signoff run signoff/timc_9gs.toml --only lock,design -j $(CI_CORES) --out $(BUILD)/ci/signoff-timc_9gs"

CI_FLOW := \
  "model|python3 model/self_test.py" \
  "flow-lane|$(MAKE) --no-print-directory ci-flow THREADS=$(CI_THREADS)" \
  "equivalence-lane|$(MAKE) --no-print-directory ci-equivalence THREADS=$(CI_THREADS)" \
  "floorplan-lane|python3 scripts/check_floorplan.py lane $(BUILD)/lane/global_placed.def flow/lane/config.mk" \
  "early-lane|signoff run signoff/lane.toml --early $(BUILD)/lane/global_placed.def --out $(BUILD)/ci/early-lane" \
  "synth-timc|$(MAKE) --no-print-directory abstract-lane synth-timc THREADS=$(CI_THREADS)" \
  "early-timc|signoff run signoff/timc.toml --early $(BUILD)/timc/synth.v --out $(BUILD)/ci/early-timc" \
  "flow-lane_9gs|$(MAKE) --no-print-directory ci-flow-lane_9gs THREADS=$(CI_THREADS)" \
  "floorplan-lane_9gs|python3 scripts/check_floorplan.py lane $(BUILD)/lane_9gs/global_placed.def flow/lane_9gs/config.mk" \
  "early-lane_9gs|signoff run signoff/lane_9gs.toml --early $(BUILD)/lane_9gs/global_placed.def --out $(BUILD)/ci/early-lane_9gs" \
  "synth-timc_9gs|$(MAKE) --no-print-directory $(BUILD)/ci_timc_9gs/synth.v THREADS=$(CI_THREADS)" \
  "early-timc_9gs|signoff run signoff/timc_9gs.toml --early $(BUILD)/ci_timc_9gs/synth.v --out $(BUILD)/ci/early-timc_9gs"

# $(call ci_stream,STEPS): runs the steps in order, each into its log and result
define ci_stream
	for step in $(1); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  start=$$(date +%s); \
	  if $$command > $(BUILD)/ci/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(BUILD)/ci/$$name.result; \
	done
endef

ci:
	@rm -rf $(BUILD)/ci; mkdir -p $(BUILD)/ci
	@$(call ci_stream,$(CI_FIRST))
	@{ $(call ci_stream,$(CI_DESIGN)); } & { $(call ci_stream,$(CI_DESIGN_ECO)); } & \
	  { $(call ci_stream,$(CI_FLOW)); } & wait
	@passed=0; failed=0; \
	for step in $(CI_FIRST) $(CI_DESIGN) $(CI_DESIGN_ECO) $(CI_FLOW); do \
	  name=$${step%%|*}; \
	  read result seconds < $(BUILD)/ci/$$name.result 2>/dev/null || result=FAIL; \
	  if [ "$$result" = PASS ]; then \
	    echo "PASS  $$name  ($${seconds} s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name  ($(BUILD)/ci/$$name.log)"; tail -5 $(BUILD)/ci/$$name.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/lane $(BUILD)/timc $(BUILD)/ci

include tools/flow.mk
include tools/eco.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/eco.mk
include scripts/clock_stages.mk
include scripts/grade_first.mk
include tools/recovery.mk
include scripts/figures.mk
