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
# Lane
# -----------------------------------------------------------------------------
lane_TOP        := timc_lane
lane_RTL        := rtl/timc_pkg.sv rtl/common/timc_clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
lane_SDC        := constraints/lane_func.sdc
lane_TEST_SDC   := constraints/lane_shift.sdc
lane_BOXES      :=
lane_MACRO_LIBS :=

lane_STAGES              := 1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 4_1_cts \
                            5_2_route
lane_1_synth             := $(BUILD)/lane/synth.v $(lane_SDC) flow/lane/config.mk
lane_2_1_floorplan       := flow/common/scan_swap.tcl flow/lane/floorplan.tcl flow/common/pins.tcl
lane_2_4_floorplan_pdn   := flow/lane/pdn.tcl
lane_3_3_place_gp        := flow/common/scan_stitch.tcl
lane_3_4_place_resized   := flow/common/repair_placed.tcl
lane_4_1_cts             := flow/common/clock_cells.tcl flow/common/clock_wires.tcl flow/common/clock_roots.tcl \
                            flow/lane/clock_delay.tcl \
                            flow/common/test_mode.tcl flow/common/repair_clocked.tcl $(lane_TEST_SDC)
lane_5_2_route           := tools/routed_repair.tcl
lane_FLOW_FILES          := $(foreach stage,$(lane_STAGES),$(lane_$(stage)))

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The lanes are hardened blocks here, read as the placed lane's abstract and
# timing views, and the SRAMs are the kit's macros.
SRAMS           := fakeram_256x128 fakeregfile_128x64 fakeram_256x64

timc_TOP        := timc
timc_RTL        := rtl/timc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
timc_SDC        := constraints/timc_func.sdc
timc_TEST_SDC   := constraints/timc_shift.sdc
timc_BOXES      :=
timc_MACRO_LIBS := $(BUILD)/lane/lane_slow.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
timc_MACRO_LEFS := $(BUILD)/lane/lane.lef $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)

timc_STAGES              := 1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 4_1_cts \
                            5_2_route
timc_1_synth             := $(BUILD)/timc/synth.v $(timc_SDC) flow/timc/config.mk \
                            $(BUILD)/lane/lane.lef $(BUILD)/lane/lane_slow.lib $(BUILD)/lane/lane_fast.lib
timc_2_1_floorplan       := flow/common/scan_swap.tcl flow/timc/floorplan.tcl flow/common/pins.tcl
timc_2_4_floorplan_pdn   := flow/timc/pdn.tcl
timc_3_3_place_gp        := flow/common/scan_stitch.tcl
timc_3_4_place_resized   := flow/common/repair_placed.tcl
timc_4_1_cts             := flow/timc/cts_pre.tcl flow/common/clock_cells.tcl flow/common/clock_wires.tcl \
                            flow/common/clock_roots.tcl flow/timc/cts_post.tcl flow/common/test_mode.tcl \
                            flow/common/repair_clocked.tcl flow/timc/clock_delay.tcl $(timc_TEST_SDC)
timc_5_2_route           := tools/routed_repair.tcl
timc_FLOW_FILES          := $(foreach stage,$(timc_STAGES),$(timc_$(stage)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.DELETE_ON_ERROR:

.PHONY: all synth-lane place-lane cts-lane route-lane final-lane abstract-lane synth-timc place-timc \
        cts-timc route-timc final-timc abstract-timc pictures signoff \
        ci ci-flow ci-equivalence early clean

all: place-lane abstract-lane place-timc pictures

synth-lane:    $(BUILD)/lane/synth.v
place-lane:    $(BUILD)/lane/placed.def
cts-lane:      $(BUILD)/lane/clocked.def
route-lane:    $(BUILD)/lane/routed.def
final-lane:    $(BUILD)/lane/final.def
abstract-lane: $(BUILD)/lane/lane.lef $(BUILD)/lane/lane_slow.lib \
               $(BUILD)/lane/lane_fast.lib $(BUILD)/lane/lane_typical.lib
synth-timc:    $(BUILD)/timc/synth.v
place-timc:    $(BUILD)/timc/placed.def
cts-timc:      $(BUILD)/timc/clocked.def
route-timc:    $(BUILD)/timc/routed.def
final-timc:    $(BUILD)/timc/final.def
abstract-timc: $(BUILD)/timc/timc.lef $(BUILD)/timc/timc_slow.lib \
               $(BUILD)/timc/timc_fast.lib $(BUILD)/timc/timc_typical.lib
pictures:      runs/lane_placed.png runs/timc_placed.png runs/timc_small.png \
               runs/lane_final.png runs/timc_final.png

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
# the report are run on the ECO's top.
signoff: final-lane abstract-lane final-timc abstract-timc eco-layout eco-views eco-report signoff/timc_eco1.frozen.toml
	signoff run signoff/lane.toml $(SIGNOFF_FLAGS)
	signoff run signoff/timc.toml $(SIGNOFF_FLAGS)
	signoff run signoff/timc_eco1.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks ECO=1; status=$$?; \
	$(MAKE) --no-print-directory report ECO=1 RUN=$(RUN) && exit $$status

$(BUILD)/lane/synth.v: $(lane_RTL) $(lane_SDC) tools/synth.tcl
	$(call synthesize,lane)

$(BUILD)/lane/placed.def: $(lane_FLOW_FILES) flow/common/placed.tcl
	$(call place,lane,3_place)
	$(call placed_report,lane,3_place,$@,1)

$(BUILD)/lane/clocked.def: $(BUILD)/lane/placed.def $(lane_FLOW_FILES)
	$(call place,lane,4_cts)
	$(call placed_report,lane,4_cts,$@,1,1)

# Each routed level gets its last hold buffers in sessions of one corner and
# one mode, and is then timed again in each.
ECO_FILES := tools/hold_eco.tcl tools/routed_def.tcl scripts/routed_extract.tcl

$(BUILD)/lane/routed.def: $(BUILD)/lane/clocked.def $(lane_FLOW_FILES) $(ECO_FILES)
	$(call place,lane,5_route)
	$(call hold_eco,lane,5_route,slow_func,slow,$(SLOW_LIBS),1,func)
	$(call hold_eco,lane,5_route,slow_shift,slow,$(SLOW_LIBS),1,shift)
	$(call hold_eco,lane,5_route,fast_func,fast,$(FAST_LIBS),1,func)
	$(call hold_eco,lane,5_route,fast_shift,fast,$(FAST_LIBS),1,shift)
	$(call hold_eco,lane,5_route,slow_func_check,slow,$(SLOW_LIBS),0,func)
	$(call hold_eco,lane,5_route,slow_shift_check,slow,$(SLOW_LIBS),0,shift)
	$(call hold_eco,lane,5_route,fast_func_check,fast,$(FAST_LIBS),0,func)
	$(call hold_eco,lane,5_route,fast_shift_check,fast,$(FAST_LIBS),0,shift)
	$(call placed_report,lane,5_route,$@,1,1)

$(BUILD)/lane/final.def: $(BUILD)/lane/routed.def $(lane_FLOW_FILES)
	$(call place,lane,finish)
	cp $(call orfs_results,lane)/6_final.gds $(BUILD)/lane/final.gds
	cp $(call orfs_results,lane)/6_final.v $(BUILD)/lane/final.v
	cp $(call orfs_results,lane)/6_final.def $@

$(BUILD)/timc/synth.v: $(timc_RTL) $(timc_SDC) $(BUILD)/lane/lane_slow.lib tools/synth.tcl
	$(call synthesize,timc)

$(BUILD)/timc/placed.def: $(timc_FLOW_FILES) flow/common/placed.tcl
	$(call place,timc,3_place)
	$(call placed_report,timc,3_place,$@,1)

$(BUILD)/timc/clocked.def: $(BUILD)/timc/placed.def $(timc_FLOW_FILES)
	$(call place,timc,4_cts)
	$(call placed_report,timc,4_cts,$@,1,1)

timc_FAST_MACRO_LIBS = $(subst _slow.lib,_fast.lib,$(timc_MACRO_LIBS))

$(BUILD)/timc/routed.def: $(BUILD)/timc/clocked.def $(timc_FLOW_FILES) $(ECO_FILES)
	$(call place,timc,5_route)
	$(call hold_eco,timc,5_route,slow_func,slow,$(SLOW_LIBS) $(timc_MACRO_LIBS),1,func)
	$(call hold_eco,timc,5_route,slow_shift,slow,$(SLOW_LIBS) $(timc_MACRO_LIBS),1,shift)
	$(call hold_eco,timc,5_route,fast_func,fast,$(FAST_LIBS) $(timc_FAST_MACRO_LIBS),1,func)
	$(call hold_eco,timc,5_route,fast_shift,fast,$(FAST_LIBS) $(timc_FAST_MACRO_LIBS),1,shift)
	$(call hold_eco,timc,5_route,fast_func_2,fast,$(FAST_LIBS) $(timc_FAST_MACRO_LIBS),1,func)
	$(call hold_eco,timc,5_route,fast_shift_2,fast,$(FAST_LIBS) $(timc_FAST_MACRO_LIBS),1,shift)
	$(call hold_eco,timc,5_route,slow_func_check,slow,$(SLOW_LIBS) $(timc_MACRO_LIBS),0,func)
	$(call hold_eco,timc,5_route,slow_shift_check,slow,$(SLOW_LIBS) $(timc_MACRO_LIBS),0,shift)
	$(call hold_eco,timc,5_route,fast_func_check,fast,$(FAST_LIBS) $(timc_FAST_MACRO_LIBS),0,func)
	$(call hold_eco,timc,5_route,fast_shift_check,fast,$(FAST_LIBS) $(timc_FAST_MACRO_LIBS),0,shift)
	$(call placed_report,timc,5_route,$@,1,1)

$(BUILD)/timc/final.def: $(BUILD)/timc/routed.def $(timc_FLOW_FILES) $(BUILD)/lane/final.def flow/timc/layer_rc.tcl
	$(call place,timc,finish)
	cp $(call orfs_results,timc)/6_final.gds $(BUILD)/timc/final.gds
	cp $(call orfs_results,timc)/6_final.v $(BUILD)/timc/final.v
	cp $(call orfs_results,timc)/6_final.def $@

# Views are written from an SDC without set_driving_cell.
$(BUILD)/lane/abstract.sdc: $(lane_SDC)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/lane/lane_slow.lib $(BUILD)/lane/lane.lef: $(BUILD)/lane/final.def $(BUILD)/lane/abstract.sdc flow/common/abstract.tcl
	$(call abstract,lane,6_final,slow,$(SLOW_LIBS),$(abspath $(BUILD)/lane/lane.lef))

$(BUILD)/lane/lane_fast.lib: $(BUILD)/lane/final.def $(BUILD)/lane/abstract.sdc flow/common/abstract.tcl
	$(call abstract,lane,6_final,fast,$(FAST_LIBS),)

$(BUILD)/lane/lane_typical.lib: $(BUILD)/lane/final.def $(BUILD)/lane/abstract.sdc flow/common/abstract.tcl
	$(call abstract,lane,6_final,typical,$(TYPICAL_LIBS),)

# The top's hand-off views, in the functional mode with the test inputs held.
timc_VIEW_LIBS = $(abspath $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib))

$(BUILD)/timc/abstract.sdc: constraints/timc_func_case.sdc $(timc_SDC)
	cat $^ | grep -v '^set_driving_cell' > $@

$(BUILD)/timc/timc_slow.lib $(BUILD)/timc/timc.lef: $(BUILD)/timc/final.def $(BUILD)/timc/abstract.sdc flow/common/abstract.tcl
	$(call abstract,timc,6_final,slow,$(SLOW_LIBS) $(abspath $(BUILD)/lane/lane_slow.lib) $(timc_VIEW_LIBS),$(abspath $(BUILD)/timc/timc.lef))

$(BUILD)/timc/timc_fast.lib: $(BUILD)/timc/final.def $(BUILD)/timc/abstract.sdc flow/common/abstract.tcl
	$(call abstract,timc,6_final,fast,$(FAST_LIBS) $(abspath $(BUILD)/lane/lane_fast.lib) $(timc_VIEW_LIBS),)

$(BUILD)/timc/timc_typical.lib: $(BUILD)/timc/final.def $(BUILD)/timc/abstract.sdc flow/common/abstract.tcl
	$(call abstract,timc,6_final,typical,$(TYPICAL_LIBS) $(abspath $(BUILD)/lane/lane_typical.lib) $(timc_VIEW_LIBS),)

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

# Lane from RTL through global placement, with the checks of placed.tcl.
ci-flow: $(BUILD)/lane/synth.v $(lane_FLOW_FILES) flow/common/placed.tcl
	$(call place,lane,3_3_place_gp)
	$(call placed_report,lane,3_3_place_gp,$(BUILD)/lane/global_placed.def,0)

# The CI netlist against the RTL.
ci-equivalence: ci-flow
	$(call equivalence,lane,3_3_place_gp,clk_dac clk_half clk_qtr)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# One line a step, then the count. A step that can't run fails.
# Mutants run the bench many times, so the sign-off steps take most cores.
CI_CORES := 12

CI_STEPS := \
  "model|python3 model/self_test.py" \
  "design-lane|signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/signoff-lane" \
  "design-timc|signoff run signoff/timc.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/signoff-timc" \
  "eco-sources|$(MAKE) --no-print-directory eco-src" \
  "design-timc_eco1|signoff run signoff/timc_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/signoff-timc_eco1" \
  "flow-lane|$(MAKE) --no-print-directory ci-flow" \
  "equivalence-lane|$(MAKE) --no-print-directory ci-equivalence" \
  "floorplan-lane|python3 scripts/check_floorplan.py lane $(BUILD)/lane/global_placed.def flow/lane/config.mk" \
  "early-lane|signoff run signoff/lane.toml --early $(BUILD)/lane/global_placed.def --out $(BUILD)/ci/early-lane" \
  "synth-timc|$(MAKE) --no-print-directory abstract-lane synth-timc" \
  "early-timc|signoff run signoff/timc.toml --early $(BUILD)/timc/synth.v --out $(BUILD)/ci/early-timc"

ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  if $$command > $(BUILD)/ci/$$name.log 2>&1; then \
	    echo "PASS  $$name"; passed=$$((passed + 1)); \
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
