# =============================================================================
# flow.mk  Recipes that run gatesyn, laypnr and eqcheck
# =============================================================================
# Included by the Makefile, which names the sources, settings and results.

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,LEVEL): tools/synth.tcl on the level's RTL, SDC and boxes
define synthesize
	@mkdir -p $(BUILD)/$(1)
	@SYNTH_TOP="$($(1)_TOP)" SYNTH_FILES="$($(1)_RTL)" SYNTH_SDC="$($(1)_SDC)" \
	SYNTH_LIBS="$(SYNTH_LIBS) $($(1)_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$($(1)_BOXES)" SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(BUILD)/$(1)/synth.log || true
	cp $(BUILD)/$(1)/synth/synth.v $@
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The stock flow makes, runs laypnr for every stage. Synthesis is done above,
# so the netlist and SDC are put in place by hand and make is told with -o
# not to rebuild them. Make then sees no change in them either, so each stage
# keeps a digest of its own inputs and loses its database when they change;
# the stages after it follow by date.
orfs_results = $(abspath $(BUILD)/$(1)/orfs)/results/asap7/$(1)/base

define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth.v) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc
endef

# $(call stage_inputs,LEVEL,STAGE,FILES)
define stage_inputs
	@new=$$(for f in $(3); do echo $$f; cat $$f; done | sha256sum | cut -c1-32); \
	old=$$(cat $(call orfs_results,$(1))/$(2).inputs 2>/dev/null); \
	if [ "$$new" != "$$old" ]; then \
	  echo "stage $(2) of $(1): inputs changed"; \
	  rm -f $(call orfs_results,$(1))/$(2).odb; \
	  echo $$new > $(call orfs_results,$(1))/$(2).inputs; \
	fi
endef

# $(call place,LEVEL): the stock flow through detailed placement
define place
	mkdir -p $(call orfs_results,$(1))
	cmp -s $(BUILD)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v \
	  || cp $(BUILD)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v
	cmp -s $($(1)_SDC) $(call orfs_results,$(1))/1_2_yosys.sdc \
	  || cp $($(1)_SDC) $(call orfs_results,$(1))/1_2_yosys.sdc
	$(foreach stage,$($(1)_STAGES),$(call stage_inputs,$(1),$(stage),$($(1)_$(stage)))
	)
	$(call orfs,$(1)) $(call orfs_results,$(1))/$(2).odb
endef

# $(call placed_report,LEVEL,STAGE,DEF): timing, checks and DEF of a stage
define placed_report
	@cd $(BUILD)/$(1) && \
	LEVEL=$(1) DESIGN_DB=$(call orfs_results,$(1))/$(2).odb DESIGN_SDC=$(abspath $($(1)_SDC)) \
	LIBS="$(SLOW_LIBS) $($(1)_MACRO_LIBS)" \
	REPORT=$(abspath $(BUILD)/$(1)/$(2).rpt) DEF_OUT=$(abspath $(3)) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/common/placed.tcl) \
	  > $(abspath $(BUILD)/$(1)/$(2).report.log) 2>&1 \
	  || { sed -n '/^constraint checks/,$$p' $(abspath $(BUILD)/$(1)/$(2).rpt) | head -20; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(BUILD)/$(1)/$(2).report.log \
	  || { echo "$($(1)_SDC): a constraint matches nothing"; exit 1; }
	@sed -n '1,/^worst paths/p' $(BUILD)/$(1)/$(2).rpt
endef
