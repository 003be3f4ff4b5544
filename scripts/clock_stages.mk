# =============================================================================
# clock_stages.mk  Stage by stage arrival of the top's clk_dac tree
# =============================================================================

# The layout, its lanes' views and the output folder can be given on the
# command line, so that an older build is traced in the same way as this one.
# Without STAGES_SPEF the layout is extracted as sign-off extracts it.
STAGES_LAYOUT = $(BUILD)/timc/final.def
STAGES_LANE   = $(BUILD)/lane
STAGES_DIR    = $(BUILD)/checks/clock_stages
STAGES_SPEF   =
STAGES_CLOCK  = clk_dac

stages_spef  = $(or $(STAGES_SPEF),$(STAGES_DIR)/timc.spef)
stages_lefs  = $(CELL_LEFS) $(STAGES_LANE)/lane.lef $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
stages_libs  = $(SLOW_LIBS) $(STAGES_LANE)/lane_slow.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

.PHONY: check-clock-stages

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
$(STAGES_DIR)/timc.spef: $(STAGES_LAYOUT) scripts/routed_extract.tcl
	@mkdir -p $(STAGES_DIR)
	LEFS="$(stages_lefs)" LIBS="$(stages_libs)" DEF=$(STAGES_LAYOUT) SPEF=$@ \
	  timeout $(SESSION_TIME) openroad -no_splash -threads $(THREADS) -exit scripts/routed_extract.tcl \
	  > $(STAGES_DIR)/extract.log 2>&1 || { tail -5 $(STAGES_DIR)/extract.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Stages of the tree at SS
# -----------------------------------------------------------------------------
# One session at the slow corner in functional mode, as the clock check
# times the top.
check-clock-stages: $(stages_spef)
	@mkdir -p $(STAGES_DIR)
	DEF=$(STAGES_LAYOUT) SPEF=$(stages_spef) LEFS="$(stages_lefs)" LIBS="$(stages_libs)" \
	SDCS="$(timc_SDCS)" CLOCK=$(STAGES_CLOCK) TABLE=$(STAGES_DIR)/stages.tsv \
	  timeout $(SESSION_TIME) openroad -no_splash -threads $(THREADS) -exit scripts/clock_stages.tcl \
	  > $(STAGES_DIR)/stages.log 2>&1 || { tail -5 $(STAGES_DIR)/stages.log; exit 1; }
	@grep -q '^end$$' $(STAGES_DIR)/stages.tsv || { echo "$(STAGES_DIR)/stages.tsv: incomplete"; exit 1; }
	@grep -q '^outside	0$$' $(STAGES_DIR)/stages.tsv \
	  || { echo "$(STAGES_DIR)/stages.tsv: registers outside the traced tree"; exit 1; }
	@grep '^\(sinks\|share\|path\|count\)	' $(STAGES_DIR)/stages.tsv | column -t -s '	'
