# =============================================================================
# recovery.mk  Leakage recovery of the grade with laypnr
# =============================================================================
# Included by the Makefile after grade_first.mk. The lane is recovered first,
# on its release 1.3 database, and the top after it on the recovered lane's
# views. Each level's recovered files are written into a folder of its own,
# so that the flow's databases and views, which the top's stages read, are
# never written again.

REC_LANE_DIR = $(BUILD)/lane_9gs/recovered
REC_TOP_DIR  = $(BUILD)/timc_9gs/recovered
REC_LIB_DIR  = $(BUILD)/recovery
REC_JOBS    ?= 8

REC_SLOW_LIBS = $(call grade_libs,$(SLOW_LIBS),$(REC_LIB_DIR))
REC_FAST_LIBS = $(call grade_libs,$(FAST_LIBS),$(REC_LIB_DIR))
REC_SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
REC_SRAM_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
REC_TIMER_FILES = tools/timer_names.tcl scripts/recovery.py scripts/recovery_timing.tcl scripts/group_slack.tcl scripts/own_reference.tcl \
                  $(wildcard constraints/lane_*.sdc constraints/timc_*.sdc) $(call grade_views,$(REC_LIB_DIR))

$(eval $(call grade_views_rule,$(REC_LIB_DIR)))

.PHONY: recovery recovery-lane_9gs recovery-timc_9gs recovery-probe

recovery: recovery-lane_9gs recovery-timc_9gs

recovery-lane_9gs: $(REC_LANE_DIR)/check.txt $(REC_LANE_DIR)/final.gds $(REC_LANE_DIR)/lane_9gs.lef \
                   $(foreach corner,slow fast typical,$(REC_LANE_DIR)/lane_9gs_$(corner).lib)

recovery-timc_9gs: $(REC_TOP_DIR)/check.txt $(REC_TOP_DIR)/final.gds $(REC_TOP_DIR)/timc_9gs.lef \
                   $(foreach corner,slow fast typical,$(REC_TOP_DIR)/timc_9gs_$(corner).lib)

# $(call rec_settings,...): the settings that both levels' stages share
rec_settings = timer=$(TIMER) timer_setup=tools/timer_names.tcl sdc_dir=constraints slow_libs="$(REC_SLOW_LIBS)" fast_libs="$(REC_FAST_LIBS)" \
  sram_libs="$(REC_SRAM_LIBS)" lefs="$(filter-out %_tech_1x_201209.lef,$(CELL_LEFS))" jobs=$(REC_JOBS)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# Release 1.3's layouts and the recovered ones are extracted alike, with
# laypnr and the flow's rules, so that each guard compares like with like.
# $(call rec_extract,DEF,SPEF,LEFS,LIBS)
define rec_extract
	@mkdir -p $(dir $(2))
	cd $(dir $(2)) && LEFS="$(abspath $(3))" LIBS="$(abspath $(4))" DEF=$(abspath $(1)) SPEF=$(abspath $(2)) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath scripts/routed_extract.tcl) \
	  > $(abspath $(2:.spef=_extract.log)) 2>&1 \
	  || { tail -20 $(abspath $(2:.spef=_extract.log)); rm -f $(2); exit 1; }
endef

REC_LANE_LEFS = $(CELL_LEFS)
REC_TOP_LEFS  = $(CELL_LEFS) $(BUILD)/lane_9gs/lane_9gs.lef $(REC_SRAM_LEFS)

$(REC_LANE_DIR)/start.spef: $(BUILD)/lane_9gs/final.def scripts/routed_extract.tcl
	$(call rec_extract,$<,$@,$(REC_LANE_LEFS),$(SLOW_LIBS))

$(REC_LANE_DIR)/final.spef: $(REC_LANE_DIR)/final.def scripts/routed_extract.tcl
	$(call rec_extract,$<,$@,$(REC_LANE_LEFS),$(SLOW_LIBS))

$(REC_TOP_DIR)/start.spef: $(BUILD)/timc_9gs/final.def $(BUILD)/lane_9gs/lane_9gs.lef $(BUILD)/lane_9gs/lane_9gs_slow.lib \
                           scripts/routed_extract.tcl
	$(call rec_extract,$<,$@,$(REC_TOP_LEFS),$(SLOW_LIBS) $(BUILD)/lane_9gs/lane_9gs_slow.lib $(REC_SRAM_LIBS))

$(REC_TOP_DIR)/final.spef: $(REC_TOP_DIR)/final.def $(REC_LANE_DIR)/lane_9gs.lef scripts/routed_extract.tcl
	$(call rec_extract,$<,$@,$(CELL_LEFS) $(REC_LANE_DIR)/lane_9gs.lef $(REC_SRAM_LEFS),\
	  $(SLOW_LIBS) $(REC_LANE_DIR)/lane_9gs_slow.lib $(REC_SRAM_LIBS))

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
REC_LANE_START = base_lane_netlist=$(BUILD)/lane_9gs/final.v base_lane_spef=$(REC_LANE_DIR)/start.spef \
                 base_top_netlist=$(BUILD)/timc_9gs/final.v base_top_spef=$(REC_TOP_DIR)/start.spef

$(REC_LANE_DIR)/swaps.tsv: $(BUILD)/lane_9gs/final.v $(BUILD)/timc_9gs/final.v $(REC_LANE_DIR)/start.spef \
                           $(REC_TOP_DIR)/start.spef $(REC_TIMER_FILES)
	python3 scripts/recovery.py run lane $(REC_LANE_DIR) $(rec_settings) $(REC_LANE_START) \
	  lane_netlist=$(BUILD)/lane_9gs/final.v lane_spef=$(REC_LANE_DIR)/start.spef \
	  top_netlist=$(BUILD)/timc_9gs/final.v top_spef=$(REC_TOP_DIR)/start.spef \
	  > $(REC_LANE_DIR)/stage.log 2>&1 || { tail -5 $(REC_LANE_DIR)/stage.log; rm -f $@; exit 1; }
	@tail -8 $(REC_LANE_DIR)/stage.log

$(REC_LANE_DIR)/final.def $(REC_LANE_DIR)/final.v $(REC_LANE_DIR)/final.odb &: $(REC_LANE_DIR)/swaps.tsv \
                                                                                   scripts/recovery_apply.tcl
	$(call rec_apply,lane_9gs,$(REC_LANE_DIR))

# Every guard again on the written lane, with the flat design on 1.3's top
$(REC_LANE_DIR)/check.txt: $(REC_LANE_DIR)/final.v $(REC_LANE_DIR)/final.spef $(REC_LANE_DIR)/swaps.tsv
	python3 scripts/recovery.py check lane $(REC_LANE_DIR) $(rec_settings) \
	  lane_netlist=$(REC_LANE_DIR)/final.v lane_spef=$(REC_LANE_DIR)/final.spef \
	  top_netlist=$(BUILD)/timc_9gs/final.v top_spef=$(REC_TOP_DIR)/start.spef \
	  > $(REC_LANE_DIR)/check.log 2>&1 || { cat $(REC_LANE_DIR)/check.log; rm -f $@; exit 1; }
	@tail -1 $@

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The top's guards are its release 1.3 slacks on 1.3's lane, and its passes
# time it on the recovered lane, which must pass its own check first.
REC_TOP_START = $(REC_LANE_START) base_view_slow=$(BUILD)/lane_9gs/lane_9gs_slow.lib \
                base_view_fast=$(BUILD)/lane_9gs/lane_9gs_fast.lib

$(REC_TOP_DIR)/swaps.tsv: $(REC_LANE_DIR)/check.txt $(REC_LANE_DIR)/lane_9gs_slow.lib $(REC_LANE_DIR)/lane_9gs_fast.lib \
                          $(BUILD)/lane_9gs/lane_9gs_slow.lib $(BUILD)/lane_9gs/lane_9gs_fast.lib \
                          $(BUILD)/timc_9gs/final.v $(REC_TOP_DIR)/start.spef $(REC_TIMER_FILES)
	python3 scripts/recovery.py run top $(REC_TOP_DIR) $(rec_settings) $(REC_TOP_START) \
	  lane_netlist=$(REC_LANE_DIR)/final.v lane_spef=$(REC_LANE_DIR)/final.spef \
	  top_netlist=$(BUILD)/timc_9gs/final.v top_spef=$(REC_TOP_DIR)/start.spef \
	  view_slow=$(REC_LANE_DIR)/lane_9gs_slow.lib view_fast=$(REC_LANE_DIR)/lane_9gs_fast.lib \
	  > $(REC_TOP_DIR)/stage.log 2>&1 || { tail -5 $(REC_TOP_DIR)/stage.log; rm -f $@; exit 1; }
	@tail -8 $(REC_TOP_DIR)/stage.log

$(REC_TOP_DIR)/final.def $(REC_TOP_DIR)/final.v $(REC_TOP_DIR)/final.odb &: $(REC_TOP_DIR)/swaps.tsv \
                                                                               scripts/recovery_apply.tcl
	$(call rec_apply,timc_9gs,$(REC_TOP_DIR))

$(REC_TOP_DIR)/check.txt: $(REC_TOP_DIR)/final.v $(REC_TOP_DIR)/final.spef $(REC_TOP_DIR)/swaps.tsv
	python3 scripts/recovery.py check top $(REC_TOP_DIR) $(rec_settings) \
	  lane_netlist=$(REC_LANE_DIR)/final.v lane_spef=$(REC_LANE_DIR)/final.spef \
	  top_netlist=$(REC_TOP_DIR)/final.v top_spef=$(REC_TOP_DIR)/final.spef \
	  view_slow=$(REC_LANE_DIR)/lane_9gs_slow.lib view_fast=$(REC_LANE_DIR)/lane_9gs_fast.lib \
	  > $(REC_TOP_DIR)/check.log 2>&1 || { cat $(REC_TOP_DIR)/check.log; rm -f $@; exit 1; }
	@tail -1 $@

# -----------------------------------------------------------------------------
# Swaps on the routed database
# -----------------------------------------------------------------------------
# $(call rec_apply,LEVEL,FOLDER)
define rec_apply
	cd $(2) && DB_IN=$(call orfs_results,$(1))/6_final.odb LIBS="$(abspath $(SLOW_LIBS))" \
	SWAPS=$(abspath $(2))/swaps.tsv DB_OUT=$(abspath $(2))/final.odb DEF_OUT=$(abspath $(2))/final.def \
	VERILOG_OUT=$(abspath $(2))/final.v \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath scripts/recovery_apply.tcl) > $(abspath $(2))/apply.log 2>&1 \
	  || { tail -20 $(2)/apply.log; exit 1; }
	@grep -h '^swapped' $(2)/apply.log
endef

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# As the stock flow's final stage streams it, with the cells' GDS and, at the
# top, the recovered lane's.
REC_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call rec_gds,DESIGN,FOLDER,LEFS,GDS)
define rec_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(abspath $(3)) --reference-dir $(abspath $(2)) \
	  --map-files $(wildcard $(PLATFORM)/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(2))/final.def \
	  -rd in_files="$(abspath $(4))" -rd seal_file="" -rd out_file=$(abspath $(2))/final.gds \
	  -rd tech_file=$(abspath $(2))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; rm -f $(2)/final.gds; exit 1; }
endef

$(REC_LANE_DIR)/final.gds: $(REC_LANE_DIR)/final.def
	$(call rec_gds,timc_lane,$(REC_LANE_DIR),$(CELL_LEFS),$(REC_CELL_GDS))

$(REC_TOP_DIR)/final.gds: $(REC_TOP_DIR)/final.def $(REC_LANE_DIR)/final.gds $(REC_LANE_DIR)/lane_9gs.lef
	$(call rec_gds,timc,$(REC_TOP_DIR),$(CELL_LEFS) $(REC_LANE_DIR)/lane_9gs.lef $(REC_SRAM_LEFS),\
	  $(REC_CELL_GDS) $(REC_LANE_DIR)/final.gds)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# One corner a session, from the level's own view SDC, as release 1.3's
# views are written.
# $(call rec_view,LEVEL,FOLDER,CORNER,LIBS,LEF)
define rec_view
	cd $(2) && CLK_DAC_PERIOD=$($(1)_PERIOD) DESIGN_DB=$(abspath $(2))/final.odb \
	DESIGN_SDC=$(abspath $(BUILD)/$(1)/abstract.sdc) LIBS="$(abspath $(4))" CORNER=$(3) \
	LIB_OUT=$(abspath $(2))/$(1)_$(3).lib LEF_OUT=$(strip $(5)) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/common/abstract.tcl) > $(abspath $(2))/abstract_$(3).log 2>&1 \
	  || { tail -20 $(2)/abstract_$(3).log; exit 1; }
endef

# The views follow the level's own extraction, so that the lane-model check,
# which refuses views older than the lane's netlist and SPEF, reads them in
# order.
REC_LANE_VIEW_INPUTS = $(REC_LANE_DIR)/final.odb $(REC_LANE_DIR)/final.spef $(BUILD)/lane_9gs/abstract.sdc \
                       flow/common/abstract.tcl

$(REC_LANE_DIR)/lane_9gs_slow.lib $(REC_LANE_DIR)/lane_9gs.lef &: $(REC_LANE_VIEW_INPUTS)
	$(call rec_view,lane_9gs,$(REC_LANE_DIR),slow,$(SLOW_LIBS),$(abspath $(REC_LANE_DIR))/lane_9gs.lef)

$(REC_LANE_DIR)/lane_9gs_fast.lib: $(REC_LANE_VIEW_INPUTS)
	$(call rec_view,lane_9gs,$(REC_LANE_DIR),fast,$(FAST_LIBS),)

$(REC_LANE_DIR)/lane_9gs_typical.lib: $(REC_LANE_VIEW_INPUTS)
	$(call rec_view,lane_9gs,$(REC_LANE_DIR),typical,$(TYPICAL_LIBS),)

REC_TOP_VIEW_INPUTS = $(REC_TOP_DIR)/final.odb $(REC_TOP_DIR)/final.spef $(BUILD)/timc_9gs/abstract.sdc \
                      flow/common/abstract.tcl

$(REC_TOP_DIR)/timc_9gs_slow.lib $(REC_TOP_DIR)/timc_9gs.lef &: $(REC_TOP_VIEW_INPUTS) $(REC_LANE_DIR)/lane_9gs_slow.lib
	$(call rec_view,timc_9gs,$(REC_TOP_DIR),slow,$(SLOW_LIBS) $(REC_LANE_DIR)/lane_9gs_slow.lib $(REC_SRAM_LIBS),\
	  $(abspath $(REC_TOP_DIR))/timc_9gs.lef)

$(REC_TOP_DIR)/timc_9gs_fast.lib: $(REC_TOP_VIEW_INPUTS) $(REC_LANE_DIR)/lane_9gs_fast.lib
	$(call rec_view,timc_9gs,$(REC_TOP_DIR),fast,$(FAST_LIBS) $(REC_LANE_DIR)/lane_9gs_fast.lib $(REC_SRAM_LIBS),)

$(REC_TOP_DIR)/timc_9gs_typical.lib: $(REC_TOP_VIEW_INPUTS) $(REC_LANE_DIR)/lane_9gs_typical.lib
	$(call rec_view,timc_9gs,$(REC_TOP_DIR),typical,$(TYPICAL_LIBS) $(REC_LANE_DIR)/lane_9gs_typical.lib \
	  $(REC_SRAM_LIBS),)

# -----------------------------------------------------------------------------
# Probe of the final check
# -----------------------------------------------------------------------------
# The lane's check must fail once the cells with the least setup room are
# forced to RVT in the written lane.
recovery-probe: $(REC_LANE_DIR)/check.txt
	@mkdir -p $(REC_LIB_DIR)/probe
	python3 scripts/recovery.py probe lane $(REC_LIB_DIR)/probe $(rec_settings) guards=$(REC_LANE_DIR)/guards.tsv \
	  lane_netlist=$(REC_LANE_DIR)/final.v lane_spef=$(REC_LANE_DIR)/final.spef \
	  top_netlist=$(BUILD)/timc_9gs/final.v top_spef=$(REC_TOP_DIR)/start.spef
