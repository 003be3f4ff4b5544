# =============================================================================
# handoff.mk  Cross-ratio report and the hand-off folder
# =============================================================================

RUN           ?=
CROSS_DIR      = $(CHECKS_DIR)/cross
RELEASE_REPORT = doc/cross_ratio.rst
GRADE_REPORT   = doc/cross_ratio_9gs.rst
CROSS_REPORT   = $(if $(filter 1,$(GRADE)),$(GRADE_REPORT),$(RELEASE_REPORT))
REPORT_FLAGS   = $(if $(filter 1,$(GRADE)),--grade)
HANDOFF_DIR    = $(BUILD)/handoff
SIGNOFF_DIR    = $(BUILD)/signoff

.PHONY: cross-paths report handoff handoff-8gs handoff-9gs

define need_run
	@test -n "$(RUN)" || { echo "FAIL  $@  name the run that this is for, as RUN=name"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Paths between the synchronous clocks
# -----------------------------------------------------------------------------
# One session per design and corner, one after another on one thread. Each
# keeps its exit status beside its table, as the flat check does.
# $(call cross_session,NAME,NETLISTS,TOP,SPEF,BLOCK,BLOCK_SPEF,LIBS,SDCS)
define cross_session
	@NETLISTS="$(2)" TOP=$(3) SPEF="$(4)" BLOCK="$(5)" BLOCK_SPEF="$(6)" LIBS="$(7)" SDCS="$(8)" \
	TABLE=$(CROSS_DIR)/$(1).tsv timeout $(SESSION_TIME) \
	  $(TIMER) -threads 1 -no_splash -exit scripts/cross_paths.tcl > $(CROSS_DIR)/$(1).log 2>&1; \
	echo $$? > $(CROSS_DIR)/$(1).status
endef

flat_SPEF       = $(TOP_SPEF)
flat_BLOCK_SPEF = $(LANE_ROUTED_SPEF)

cross-paths:
	@mkdir -p $(CROSS_DIR)
	@rm -f $(CROSS_DIR)/*.tsv $(CROSS_DIR)/*.log $(CROSS_DIR)/*.status
	$(call cross_session,lane_slow,$(LANE_DIR)/final.v,$(lane_TOP),$(lane_SPEF),,,$(slow_LIBS),$(lane_SDCS))
	$(call cross_session,lane_fast,$(LANE_DIR)/final.v,$(lane_TOP),$(lane_SPEF),,,$(fast_LIBS),$(lane_SDCS))
	$(call cross_session,timc_slow,$(TOP_NETLIST),$(timc_TOP),$(timc_SPEF),,,\
	  $(slow_LIBS) $(timc_slow_LIBS),$(timc_SDCS))
	$(call cross_session,timc_fast,$(TOP_NETLIST),$(timc_TOP),$(timc_SPEF),,,\
	  $(fast_LIBS) $(timc_fast_LIBS),$(timc_SDCS))
	$(call cross_session,flat_slow,$(timc_FLAT_NETLISTS),$(timc_TOP),$(flat_SPEF),$(lane_TOP),$(flat_BLOCK_SPEF),\
	  $(slow_LIBS) $(timc_FLAT_LIBS),$(timc_SDCS) $(timc_FLAT_func))
	$(call cross_session,flat_fast,$(timc_FLAT_NETLISTS),$(timc_TOP),$(flat_SPEF),$(lane_TOP),$(flat_BLOCK_SPEF),\
	  $(fast_LIBS) $(timc_FLAT_LIBS),$(timc_SDCS) $(timc_FLAT_func))

# -----------------------------------------------------------------------------
# Cross-ratio and idle report
# -----------------------------------------------------------------------------
# Written from the tables of make checks and of the sessions above, so make
# signoff runs it after the checks.
report: cross-paths
	$(need_run)
	POWER_LANE=$(LANE_LEVEL) POWER_TOP=$(TOP_LEVEL) python3 scripts/cross_report.py $(REPORT_FLAGS) $(RUN) \
	  $(CHECKS_DIR)/clocks $(CROSS_DIR) $(CHECKS_DIR)/power $(CROSS_REPORT)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# Each entry is level|view|corner or mode|source|name in the folder|files that
# must be identical to the source. The SDCs call the sign-off's helper for
# their port budgets' reference registers, so the SDC that sign-off timed in
# each mode and corner, with those registers written out, goes beside them.
# The netlist and DEF must be those that the
# flow's last finish wrote, and every file that a sign-off run read must be
# the one that it read. The SPEF is the sign-off's own extraction of each
# corner.
lane_RESULTS = $(call orfs_results,lane)
timc_RESULTS = $(call orfs_results,timc)
CORNER_NAMES = slow:SS typical:TT fast:FF

handoff_views = \
  $(1)|GDS|all|$(BUILD)/$(1)/final.gds|$(1)/$(1).gds| \
  $(1)|LEF|all|$(BUILD)/$(1)/$(1).lef|$(1)/$(1).lef| \
  $(foreach pair,$(CORNER_NAMES),\
    $(1)|Liberty|$(lastword $(subst :, ,$(pair)))|$(BUILD)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).lib|$(1)/$(1)_$(firstword $(subst :, ,$(pair))).lib| \
    $(1)|SPEF|$(lastword $(subst :, ,$(pair)))|$(SIGNOFF_DIR)/$(1)/parasitics/$(lastword $(subst :, ,$(pair))).spef|$(1)/$(1)_$(lastword $(subst :, ,$(pair))).spef|) \
  $(1)|netlist|all|$(BUILD)/$(1)/final.v|$(1)/$(1).v|$($(1)_RESULTS)/6_final.v \
  $(1)|DEF|all|$(BUILD)/$(1)/final.def|-|$($(1)_RESULTS)/6_final.def \
  $(1)|signoff|all|$(SIGNOFF_DIR)/$(1)/report.json|report/signoff_$(1).txt|

# Release 1.1 hands off the ECO's top (level timc_eco1, under the name
# timc) with the unchanged 1.0 lane. The ECO's netlist and DEF are those of
# its finish step, and its SPEF is the sign-off's own extraction.
RELEASE_NAME := release 1.4, 8 GS/s product (the layouts of release 1.1)
eco1_views = \
  timc|GDS|all|$(ECO_DIR)/final.gds|timc/timc.gds| \
  timc|LEF|all|$(ECO_DIR)/timc.lef|timc/timc.lef| \
  $(foreach pair,$(CORNER_NAMES),\
    timc|Liberty|$(lastword $(subst :, ,$(pair)))|$(ECO_DIR)/timc_$(firstword $(subst :, ,$(pair))).lib|timc/timc_$(firstword $(subst :, ,$(pair))).lib| \
    timc|SPEF|$(lastword $(subst :, ,$(pair)))|$(SIGNOFF_DIR)/timc_eco1/parasitics/$(lastword $(subst :, ,$(pair))).spef|timc/timc_$(lastword $(subst :, ,$(pair))).spef|) \
  timc|netlist|all|$(ECO_DIR)/final.v|timc/timc.v| \
  timc|DEF|all|$(ECO_DIR)/final.def|-| \
  timc|signoff|all|$(SIGNOFF_DIR)/timc_eco1/report.json|report/signoff_timc_eco1.txt|

# $(call sdc_entries,LEVEL,SIGNED,FOLDER): the top's SDC of each mode, and as
# the sign-off of level SIGNED timed it in each mode and corner
sdc_entries = \
  $(1)|SDC|func|constraints/timc_func_case.sdc|$(3)/timc_func_case.sdc| \
  $(1)|SDC|func|constraints/timc_func.sdc|$(3)/timc_func.sdc| \
  $(1)|SDC|shift|constraints/timc_shift.sdc|$(3)/timc_shift.sdc| \
  $(1)|SDC|views|constraints/timc_views.sdc|$(3)/timc_views.sdc| \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,\
    $(1)|SDC-as-timed|$(mode)-$(corner)|$(SIGNOFF_DIR)/$(2)/timing/$(mode)/$(corner)/effective.sdc|$(3)/$(3)_$(mode)_$(corner)_timed.sdc|))

RELEASE_ENTRIES = \
  $(call handoff_views,lane) \
  $(eco1_views) \
  $(call sdc_entries,timc,timc_eco1,timc) \
  design|report|all|$(RELEASE_REPORT)|report/cross_ratio.rst| \
  $(foreach check,$(RELEASE_CHECKS),design|checks|$(check)|$(ECO_CHECKS_DIR)/$(check).log|report/checks.txt|)

# The grade hands off its own lane and top under their level names. Its
# constraints read clk_dac's period from the environment, which the manifest
# says.
GRADE_NAME := release 1.4, 9 GS/s grade (the layouts of release 1.2 after leakage recovery)
timc_9gs_RESULTS = $(call orfs_results,timc_9gs)
lane_9gs_RESULTS = $(call orfs_results,lane_9gs)
GRADE_NOTE = the SDCs take clk_dac's period in ps from the environment variable CLK_DAC_PERIOD and must be \
  read with CLK_DAC_PERIOD=$(timc_9gs_PERIOD) for this grade; without it they give release 1.1's 1000 ps. The SDCs as \
  timed by sign-off have the grade's period written out.

# The grade's levels are handed off as the leakage recovery wrote them. Its
# netlist and DEF are those of the recovery's swap step.
recovered_views = \
  $(1)|GDS|all|$(2)/final.gds|$(1)/$(1).gds| \
  $(1)|LEF|all|$(2)/$(1).lef|$(1)/$(1).lef| \
  $(foreach pair,$(CORNER_NAMES),\
    $(1)|Liberty|$(lastword $(subst :, ,$(pair)))|$(2)/$(1)_$(firstword $(subst :, ,$(pair))).lib|$(1)/$(1)_$(firstword $(subst :, ,$(pair))).lib| \
    $(1)|SPEF|$(lastword $(subst :, ,$(pair)))|$(SIGNOFF_DIR)/$(1)/parasitics/$(lastword $(subst :, ,$(pair))).spef|$(1)/$(1)_$(lastword $(subst :, ,$(pair))).spef|) \
  $(1)|netlist|all|$(2)/final.v|$(1)/$(1).v| \
  $(1)|DEF|all|$(2)/final.def|-| \
  $(1)|signoff|all|$(SIGNOFF_DIR)/$(1)/report.json|report/signoff_$(1).txt|

GRADE_ENTRIES = \
  $(call recovered_views,lane_9gs,$(REC_LANE_DIR)) \
  $(call recovered_views,timc_9gs,$(REC_TOP_DIR)) \
  lane_9gs|recovery|all|$(REC_LANE_DIR)/check.txt|report/recovery_lane_9gs.txt| \
  timc_9gs|recovery|all|$(REC_TOP_DIR)/check.txt|report/recovery_timc_9gs.txt| \
  $(call sdc_entries,timc_9gs,timc_9gs,timc_9gs) \
  design|report|all|$(GRADE_REPORT)|report/cross_ratio_9gs.rst| \
  $(foreach check,$(GRADE_CHECKS),design|checks|$(check)|$(GRADE_CHECKS_DIR)/$(check).log|report/checks.txt|)

handoff: handoff-8gs handoff-9gs

handoff-8gs:
	$(need_run)
	HANDOFF_RELEASE="$(RELEASE_NAME), commit $$(git rev-parse --short HEAD)" \
	python3 scripts/handoff.py $(RUN) $(BUILD) $(HANDOFF_DIR)/8gs $(foreach entry,$(RELEASE_ENTRIES),'$(entry)')

handoff-9gs:
	$(need_run)
	HANDOFF_RELEASE="$(GRADE_NAME), commit $$(git rev-parse --short HEAD)" HANDOFF_NOTE="$(strip $(GRADE_NOTE))" \
	python3 scripts/handoff.py $(RUN) $(BUILD) $(HANDOFF_DIR)/9gs $(foreach entry,$(GRADE_ENTRIES),'$(entry)')
