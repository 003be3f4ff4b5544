# =============================================================================
# grade_first.mk  Path group slack at the 9 GS/s grade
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
# $(call grade_libs,LIBS[,FOLDER]) names the copies in FOLDER/liberty, by
# default the run's own folder.
GRADE_LIB_DIR = $(GRADE_DIR)/liberty
grade_libs    = $(foreach lib,$(1),$(if $(filter asap7sc7p5t_SEQ_%,$(notdir $(lib))),\
                  $(if $(2),$(2)/liberty,$(GRADE_LIB_DIR))/$(notdir $(lib)),$(lib)))

define grade_views_rule
$(1)/liberty/%.lib: $$(LIB_DIR)/%.lib
	@mkdir -p $(1)/liberty
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ \
	  { previous = $$$$0; next } { print; previous = $$$$0 }' $$< > $$@
	@test $$$$(diff $$< $$@ | grep -c '^<') -eq 10 || { echo "$$@: not 10 clock gate arcs"; rm -f $$@; exit 1; }
endef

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
# $(call grade_session,DESIGN,PERIOD,MODE,CORNER,FOLDER): one session of one
# thread, leaving its exit status beside its table
grade_out = $(5)/$(2)/$(1)/$(3)_$(4)

define grade_session
{ CLK_DAC_PERIOD=$(2) LEVEL=$(grade_$(1)_LEVEL) TOP=$(grade_$(1)_TOP) NETLISTS="$(grade_$(1)_NETLISTS)" \
  DEF=$(grade_$(1)_DEF) LEFS="$(grade_$(1)_LEFS)" \
  SPEF=$(grade_$(1)_$(4)_SPEF) BLOCK="$(grade_$(1)_BLOCK)" BLOCK_SPEF="$(grade_$(1)_BLOCK_SPEF)" \
  VIEWS="$(grade_$(1)_VIEWS)" LIBS="$(grade_$(1)_$(4)_LIBS)" SDCS="$(grade_$(1)_$(3)_SDCS)" \
  TABLE=$(grade_out).tsv PATHS=$(grade_out).rpt ENDPOINTS=$(grade_out).endpoints \
  timeout $(SESSION_TIME) $(grade_$(1)_TIMER) -threads 1 -no_splash -exit scripts/group_slack.tcl \
  > $(grade_out).log 2>&1; echo $$? > $(grade_out).status; } &
endef

# $(call grade_batch,DESIGN,PERIOD,FOLDER[,PAIRS]): the four sessions of a
# design and period side by side, or with PAIRS the two corners of each mode
grade_pause = $(if $(1),wait;)

define grade_batch
	@mkdir -p $(3)/$(2)/$(1)
	@rm -f $(3)/$(2)/$(1)/*
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call grade_session,$(1),$(2),$(mode),$(corner),$(3)))$(call grade_pause,$(4))) wait

endef

grade_views = $(sort $(filter $(or $(1),$(GRADE_DIR))/liberty/%,$(call grade_libs,$(SLOW_LIBS) $(FAST_LIBS),$(1))))

grade-first: $(GRADE_DIR)/lane.spef $(grade_views)
	$(foreach design,$(GRADE_DESIGNS),$(foreach period,$(GRADE_PERIODS),$(call grade_batch,$(design),$(period),$(GRADE_DIR))))
	python3 scripts/group_slack.py $(GRADE_DIR) $(GRADE_DESIGNS) > $(GRADE_DIR)/report.txt \
	  || { cat $(GRADE_DIR)/report.txt; exit 1; }
	@cat $(GRADE_DIR)/report.txt

# =============================================================================
# Grade levels against flat
# =============================================================================
# The grade's lane alone, its top on the lane's views and the flat grade, at
# the grade's period. Each level is timed in openroad on an extraction of its
# layout made as sign-off makes it, on the router's SPEF that the flat check
# reads, and in the flat check's timer. The flat design is timed on both
# extractions. Sessions run in pairs, two threads in all.
LEVELS_DIR      = $(BUILD)/grade-levels
LEVELS_PERIOD   = 888
LEVELS_DESIGNS  = lane_9gs lane_9gs_flow lane_9gs_timer timc_9gs timc_9gs_flow timc_9gs_timer flat_9gs flat_9gs_rc
LEVELS_LANE_DIR = $(BUILD)/lane_9gs
LEVELS_TOP_DIR  = $(BUILD)/timc_9gs

levels_sram_lefs = $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
levels_sram_libs = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

.PHONY: grade-levels

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
# $(call levels_lane,DESIGN,SPEF[,TIMER])
define levels_lane
grade_$(1)_TIMER      = $(or $(3),$$(GRADE_OPENROAD))
grade_$(1)_LEVEL      = lane
grade_$(1)_DEF        = $$(LEVELS_LANE_DIR)/final.def
grade_$(1)_LEFS       = $$(CELL_LEFS)
grade_$(1)_slow_SPEF  = $(2)
grade_$(1)_fast_SPEF  = $(2)
grade_$(1)_slow_LIBS  = $$(call grade_libs,$$(SLOW_LIBS),$$(LEVELS_DIR))
grade_$(1)_fast_LIBS  = $$(call grade_libs,$$(FAST_LIBS),$$(LEVELS_DIR))
grade_$(1)_func_SDCS  = $$(call grade_sdcs,$$(lane_SDCS))
grade_$(1)_shift_SDCS = $$(call grade_sdcs,constraints/lane_shift.sdc)
endef

# $(call levels_top,DESIGN,SPEF[,TIMER])
define levels_top
grade_$(1)_TIMER      = $(or $(3),$$(GRADE_OPENROAD))
grade_$(1)_LEVEL      = timc
grade_$(1)_DEF        = $$(LEVELS_TOP_DIR)/final.def
grade_$(1)_LEFS       = $$(CELL_LEFS) $$(LEVELS_LANE_DIR)/lane_9gs.lef $$(levels_sram_lefs)
grade_$(1)_VIEWS      = $$(lane_TOP)
grade_$(1)_slow_SPEF  = $(2)
grade_$(1)_fast_SPEF  = $(2)
grade_$(1)_slow_LIBS  = $$(call grade_libs,$$(SLOW_LIBS),$$(LEVELS_DIR)) $$(LEVELS_LANE_DIR)/lane_9gs_slow.lib \
                        $$(levels_sram_libs)
grade_$(1)_fast_LIBS  = $$(call grade_libs,$$(FAST_LIBS),$$(LEVELS_DIR)) $$(LEVELS_LANE_DIR)/lane_9gs_fast.lib \
                        $$(levels_sram_libs)
grade_$(1)_func_SDCS  = $$(call grade_sdcs,$$(timc_SDCS) $$(timc_VIEW_SDC))
grade_$(1)_shift_SDCS = $$(call grade_sdcs,constraints/timc_shift.sdc $$(timc_VIEW_SDC))
endef

# $(call levels_flat,DESIGN,TOP_SPEF,LANE_SPEF)
define levels_flat
grade_$(1)_TIMER      = $$(TIMER)
grade_$(1)_LEVEL      = timc
grade_$(1)_TOP        = $$(timc_TOP)
grade_$(1)_NETLISTS   = $$(LEVELS_TOP_DIR)/final.v $$(LEVELS_LANE_DIR)/final.v
grade_$(1)_BLOCK      = $$(lane_TOP)
grade_$(1)_BLOCK_SPEF = $(3)
grade_$(1)_slow_SPEF  = $(2)
grade_$(1)_fast_SPEF  = $(2)
grade_$(1)_slow_LIBS  = $$(SLOW_LIBS) $$(levels_sram_libs)
grade_$(1)_fast_LIBS  = $$(FAST_LIBS) $$(levels_sram_libs)
grade_$(1)_func_SDCS  = $$(call grade_sdcs,$$(timc_SDCS) $$(timc_FLAT_func))
grade_$(1)_shift_SDCS = $$(call grade_sdcs,constraints/timc_shift.sdc)
endef

$(eval $(call levels_lane,lane_9gs,$(LEVELS_DIR)/lane_9gs.spef))
$(eval $(call levels_lane,lane_9gs_flow,$(call orfs_results,lane_9gs)/6_final.spef))
$(eval $(call levels_lane,lane_9gs_timer,$(LEVELS_DIR)/lane_9gs.spef,$$(TIMER)))
$(eval $(call levels_top,timc_9gs,$(LEVELS_DIR)/timc_9gs.spef))
$(eval $(call levels_top,timc_9gs_flow,$(call orfs_results,timc_9gs)/6_final.spef))
$(eval $(call levels_top,timc_9gs_timer,$(LEVELS_DIR)/timc_9gs.spef,$$(TIMER)))
$(eval $(call levels_flat,flat_9gs,$(call orfs_results,timc_9gs)/6_final.spef,$(call orfs_results,lane_9gs)/6_final.spef))
$(eval $(call levels_flat,flat_9gs_rc,$(LEVELS_DIR)/timc_9gs.spef,$(LEVELS_DIR)/lane_9gs.spef))

$(foreach folder,$(GRADE_DIR) $(LEVELS_DIR),$(eval $(call grade_views_rule,$(folder))))

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# As for release 1.1's lane, the layouts are read as they stand and are no
# prerequisite, so the run checks that neither is newer than its extraction.
levels_lane_9gs_LEFS = $(CELL_LEFS)
levels_lane_9gs_LIBS = $(SLOW_LIBS)
levels_timc_9gs_LEFS = $(grade_timc_9gs_LEFS)
levels_timc_9gs_LIBS = $(SLOW_LIBS) $(LEVELS_LANE_DIR)/lane_9gs_slow.lib $(levels_sram_libs)

$(LEVELS_DIR)/lane_9gs.spef $(LEVELS_DIR)/timc_9gs.spef: $(LEVELS_DIR)/%.spef:
	@mkdir -p $(LEVELS_DIR)
	@test -f $(BUILD)/$*/final.def || { echo "missing $(BUILD)/$*/final.def"; exit 1; }
	LEFS="$(levels_$*_LEFS)" LIBS="$(levels_$*_LIBS)" DEF=$(BUILD)/$*/final.def SPEF=$@ \
	  timeout $(SESSION_TIME) openroad -no_splash -threads 2 -exit scripts/routed_extract.tcl \
	  > $(LEVELS_DIR)/extract_$*.log 2>&1 || { tail -5 $(LEVELS_DIR)/extract_$*.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
grade-levels: $(LEVELS_DIR)/lane_9gs.spef $(LEVELS_DIR)/timc_9gs.spef $(call grade_views,$(LEVELS_DIR))
	@for level in lane_9gs timc_9gs; do \
	  test $(LEVELS_DIR)/$$level.spef -nt $(BUILD)/$$level/final.def \
	    || { echo "FAULT  $(BUILD)/$$level/final.def is newer than its extraction"; exit 1; }; \
	done
	$(foreach design,$(LEVELS_DESIGNS),$(call grade_batch,$(design),$(LEVELS_PERIOD),$(LEVELS_DIR),pairs))
	python3 scripts/group_slack.py $(LEVELS_DIR) $(LEVELS_DESIGNS) > $(LEVELS_DIR)/report.txt \
	  || { cat $(LEVELS_DIR)/report.txt; exit 1; }
	for designs in "lane_9gs timc_9gs flat_9gs" "lane_9gs timc_9gs flat_9gs_rc" "lane_9gs_timer timc_9gs_timer flat_9gs_rc"; do \
	  python3 scripts/group_slack.py --levels $(LEVELS_DIR) $$designs >> $(LEVELS_DIR)/report.txt \
	    || { cat $(LEVELS_DIR)/report.txt; exit 1; }; \
	done
	@cat $(LEVELS_DIR)/report.txt
