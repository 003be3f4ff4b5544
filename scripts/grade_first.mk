# =============================================================================
# grade_first.mk  Path group slack of release 1.1 at the 9 GS/s grade
# =============================================================================

GRADE_DIR      = $(BUILD)/grade-first
GRADE_PERIODS  = 888 1000
GRADE_DESIGNS  = lane timc flat lane_flow
GRADE_OPENROAD = openroad
GRADE_SDC_DIR  = constraints

# The constraints can be read from another folder, such as a copy of a
# commit's, with the same file names.
grade_sdcs = $(patsubst constraints/%,$(GRADE_SDC_DIR)/%,$(1))

.PHONY: grade-first

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
# The lane and the top on the lanes' views are timed from their layouts in
# openroad, as sign-off times them, and the lane with sign-off's own
# extraction. lane_flow is the lane with the router's SPEF instead. The flat
# design is timed from the netlists as the flat check times it.
grade_lane_TIMER       = $(GRADE_OPENROAD)
grade_lane_LEVEL       = lane
grade_lane_DEF         = $(BUILD)/lane/final.def
grade_lane_LEFS        = $(lane_LAYOUT_LEFS)
grade_lane_slow_SPEF   = $(GRADE_DIR)/lane.spef
grade_lane_fast_SPEF   = $(GRADE_DIR)/lane.spef
grade_lane_slow_LIBS   = $(call grade_libs,$(SLOW_LIBS))
grade_lane_fast_LIBS   = $(call grade_libs,$(FAST_LIBS))
grade_lane_func_SDCS   = $(call grade_sdcs,$(lane_SDCS))
grade_lane_shift_SDCS  = $(call grade_sdcs,constraints/lane_shift.sdc)

grade_lane_flow_TIMER      = $(GRADE_OPENROAD)
grade_lane_flow_LEVEL      = lane
grade_lane_flow_DEF        = $(BUILD)/lane/final.def
grade_lane_flow_LEFS       = $(lane_LAYOUT_LEFS)
grade_lane_flow_slow_SPEF  = $(call orfs_results,lane)/6_final.spef
grade_lane_flow_fast_SPEF  = $(call orfs_results,lane)/6_final.spef
grade_lane_flow_slow_LIBS  = $(call grade_libs,$(SLOW_LIBS))
grade_lane_flow_fast_LIBS  = $(call grade_libs,$(FAST_LIBS))
grade_lane_flow_func_SDCS  = $(call grade_sdcs,$(lane_SDCS))
grade_lane_flow_shift_SDCS = $(call grade_sdcs,constraints/lane_shift.sdc)

grade_timc_TIMER       = $(GRADE_OPENROAD)
grade_timc_LEVEL       = timc
grade_timc_DEF         = $(ECO_DIR)/final.def
grade_timc_LEFS        = $(timc_LAYOUT_LEFS)
grade_timc_slow_SPEF   = $(ECO_DIR)/final_SS.spef
grade_timc_fast_SPEF   = $(ECO_DIR)/final_FF.spef
grade_timc_slow_LIBS   = $(call grade_libs,$(SLOW_LIBS)) $(timc_slow_LIBS)
grade_timc_fast_LIBS   = $(call grade_libs,$(FAST_LIBS)) $(timc_fast_LIBS)
grade_timc_func_SDCS   = $(call grade_sdcs,$(timc_SDCS) $(timc_VIEW_SDC))
grade_timc_shift_SDCS  = $(call grade_sdcs,constraints/timc_shift.sdc $(timc_VIEW_SDC))

grade_flat_TIMER       = $(TIMER)
grade_flat_LEVEL       = timc
grade_flat_TOP         = $(timc_TOP)
grade_flat_NETLISTS    = $(ECO_DIR)/final.v $(BUILD)/lane/final.v
grade_flat_BLOCK       = $(lane_TOP)
grade_flat_BLOCK_SPEF  = $(call orfs_results,lane)/6_final.spef
grade_flat_slow_SPEF   = $(ECO_DIR)/final_flow.spef
grade_flat_fast_SPEF   = $(ECO_DIR)/final_flow.spef
grade_flat_slow_LIBS   = $(SLOW_LIBS) $(timc_FLAT_LIBS)
grade_flat_fast_LIBS   = $(FAST_LIBS) $(timc_FLAT_LIBS)
grade_flat_func_SDCS   = $(call grade_sdcs,$(timc_SDCS) $(timc_FLAT_func))
grade_flat_shift_SDCS  = $(call grade_sdcs,constraints/timc_shift.sdc)

# -----------------------------------------------------------------------------
# Clock gate views
# -----------------------------------------------------------------------------
# The kit's clock gates time CLK to GCLK falling under the condition
# ENA + !ENA*SE. Where case analysis holds SE high, as in shift, the timer
# then drops the gate's unconditional arc, and the rising clock edge with it,
# so that no register behind a gate is timed. Sign-off reads these cells with
# that condition removed, and the openroad sessions read copies made alike.
GRADE_LIB_DIR = $(GRADE_DIR)/liberty
grade_libs    = $(foreach lib,$(1),$(if $(filter asap7sc7p5t_SEQ_%,$(notdir $(lib))),\
                  $(GRADE_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(GRADE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(GRADE_LIB_DIR)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ \
	  { previous = $$0; next } { print; previous = $$0 }' $< > $@
	@test $$(diff $< $@ | grep -c '^<') -eq 10 || { echo "$@: not 10 clock gate arcs"; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Lane extraction
# -----------------------------------------------------------------------------
# The layout is read as it stands, so that make never rebuilds a released
# level from here.
$(GRADE_DIR)/lane.spef:
	@mkdir -p $(GRADE_DIR)
	@test -f $(BUILD)/lane/final.def || { echo "missing $(BUILD)/lane/final.def"; exit 1; }
	LEFS="$(CELL_LEFS)" LIBS="$(SLOW_LIBS)" DEF=$(BUILD)/lane/final.def SPEF=$@ \
	  timeout $(SESSION_TIME) openroad -no_splash -threads $(THREADS) -exit scripts/routed_extract.tcl \
	  > $(GRADE_DIR)/extract.log 2>&1 || { tail -5 $(GRADE_DIR)/extract.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# $(call grade_session,DESIGN,PERIOD,MODE,CORNER): one session of one thread,
# leaving its exit status beside its table
grade_out = $(GRADE_DIR)/$(2)/$(1)/$(3)_$(4)

define grade_session
{ CLK_DAC_PERIOD=$(2) LEVEL=$(grade_$(1)_LEVEL) TOP=$(grade_$(1)_TOP) NETLISTS="$(grade_$(1)_NETLISTS)" \
  DEF=$(grade_$(1)_DEF) LEFS="$(grade_$(1)_LEFS)" \
  SPEF=$(grade_$(1)_$(4)_SPEF) BLOCK="$(grade_$(1)_BLOCK)" BLOCK_SPEF="$(grade_$(1)_BLOCK_SPEF)" \
  LIBS="$(grade_$(1)_$(4)_LIBS)" SDCS="$(grade_$(1)_$(3)_SDCS)" \
  TABLE=$(grade_out).tsv PATHS=$(grade_out).rpt \
  timeout $(SESSION_TIME) $(grade_$(1)_TIMER) -threads 1 -no_splash -exit scripts/group_slack.tcl \
  > $(grade_out).log 2>&1; echo $$? > $(grade_out).status; } &
endef

# The four sessions of a design and period run side by side.
define grade_batch
	@mkdir -p $(GRADE_DIR)/$(2)/$(1)
	@rm -f $(GRADE_DIR)/$(2)/$(1)/*
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call grade_session,$(1),$(2),$(mode),$(corner)))) wait

endef

grade_views = $(sort $(filter $(GRADE_LIB_DIR)/%,$(call grade_libs,$(SLOW_LIBS) $(FAST_LIBS))))

grade-first: $(GRADE_DIR)/lane.spef $(grade_views)
	$(foreach design,$(GRADE_DESIGNS),$(foreach period,$(GRADE_PERIODS),$(call grade_batch,$(design),$(period))))
	python3 scripts/group_slack.py $(GRADE_DIR) $(GRADE_DESIGNS) > $(GRADE_DIR)/report.txt \
	  || { cat $(GRADE_DIR)/report.txt; exit 1; }
	@cat $(GRADE_DIR)/report.txt
