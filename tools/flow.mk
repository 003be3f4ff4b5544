# =============================================================================
# flow.mk  Recipes that run gatesyn, laypnr and eqcheck
# =============================================================================
# Included by the Makefile, which names the sources, settings and results.

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

# The timer of the project's own checks is laypnr's
TIMER    ?= $(LAYPNR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call period_env,PS): the clk_dac period for the constraints, where the
# level sets one; an empty value would leave the SDC without a clock.
period_env = $(if $(strip $(1)),CLK_DAC_PERIOD=$(strip $(1)))

# $(call synthesize,LEVEL): tools/synth.tcl on the level's RTL, SDC and boxes
define synthesize
	@mkdir -p $(BUILD)/$(1)
	@$(call period_env,$(or $($(1)_SYNTH_PERIOD),$($(1)_PERIOD))) SYNTH_TOP="$($(1)_TOP)" SYNTH_FILES="$($(1)_RTL)" SYNTH_SDC="$($(1)_SDC)" \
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
# The stock flow makes, runs laypnr for every stage, one at a time: its
# stages share log files, and two of them side by side stopped the flow. Synthesis is done above,
# so the netlist and SDC are put in place by hand and make is told with -o
# not to rebuild them. Make then sees no change in them either, so each stage
# keeps a digest of its own inputs and loses its database when they change;
# the stages after it follow by date.
orfs_results = $(abspath $(BUILD)/$(1)/orfs)/results/asap7/$(1)/base

define orfs
	$(call period_env,$($(1)_PERIOD)) $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth.v) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" $($(1)_ORFS_OVERRIDES) \
	  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc
endef

# $(call stage_inputs,LEVEL,STAGE,FILES): the files and the clock period
define stage_inputs
	@new=$$({ echo period $($(1)_PERIOD); for f in $(3); do echo $$f; cat $$f; done; } | sha256sum | cut -c1-32); \
	old=$$(cat $(call orfs_results,$(1))/$(2).inputs 2>/dev/null); \
	if [ "$$new" != "$$old" ]; then \
	  echo "stage $(2) of $(1): inputs changed"; \
	  rm -f $(call orfs_results,$(1))/$(2).odb; \
	  echo $$new > $(call orfs_results,$(1))/$(2).inputs; \
	fi
endef

# $(call place,LEVEL,STAGE): the stock flow up to a stage, or through finish
define place
	mkdir -p $(call orfs_results,$(1))
	cmp -s $(BUILD)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v \
	  || cp $(BUILD)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v
	cmp -s $($(1)_SDC) $(call orfs_results,$(1))/1_2_yosys.sdc \
	  || cp $($(1)_SDC) $(call orfs_results,$(1))/1_2_yosys.sdc
	$(foreach stage,$($(1)_STAGES),$(call stage_inputs,$(1),$(stage),$($(1)_$(stage)))
	)
	$(call orfs,$(1)) $(if $(filter finish,$(2)),finish,$(call orfs_results,$(1))/$(2).odb)
endef

# $(call placed_report,LEVEL,STAGE,DEF,LEGAL,CLOCKED): timing, checks and DEF of a stage
define placed_report
	@cd $(BUILD)/$(1) && $(call period_env,$($(1)_PERIOD)) \
	LEVEL=$(1) DESIGN_DB=$(call orfs_results,$(1))/$(2).odb DESIGN_SDC=$(abspath $($(1)_SDC)) \
	LIBS="$(abspath $(SLOW_LIBS) $($(1)_MACRO_LIBS))" \
	REPORT=$(abspath $(BUILD)/$(1)/$(2).rpt) DEF_OUT=$(abspath $(3)) LEGAL=$(4) CLOCKED=$(or $(5),0) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/common/placed.tcl) \
	  > $(abspath $(BUILD)/$(1)/$(2).report.log) 2>&1 \
	  || { sed -n '/^constraint checks/,$$p' $(abspath $(BUILD)/$(1)/$(2).rpt) | head -20; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(BUILD)/$(1)/$(2).report.log \
	  || { echo "$($(1)_SDC): a constraint matches nothing"; exit 1; }
	@sed -n '1,/^worst paths/p' $(BUILD)/$(1)/$(2).rpt
endef

# $(call hold_eco,LEVEL,STAGE,ROUND,CORNER,LIBS,EDIT,MODE): one round of hold
# buffers at one corner and in one mode, in place, or with EDIT=0 only the
# table of what is left under the aim. openroad extracts the routed DEF as
# sign-off does, and laypnr times it with that SPEF, since its own
# extraction reaches no timer.
define hold_eco
	@mkdir -p $(BUILD)/$(1)/eco
	@cd $(BUILD)/$(1) && DESIGN_DB=$(call orfs_results,$(1))/$(2).odb DEF_OUT=$(abspath $(BUILD)/$(1)/eco/$(3).def) \
	$(LAYPNR) -exit $(abspath tools/routed_def.tcl) > $(abspath $(BUILD)/$(1)/eco/$(3)_def.log) 2>&1 \
	  || { tail -20 $(abspath $(BUILD)/$(1)/eco/$(3)_def.log); exit 1; }
	@cd $(BUILD)/$(1)/eco && LEFS="$(CELL_LEFS) $(abspath $($(1)_MACRO_LEFS))" LIBS="$(abspath $(5))" \
	DEF=$(3).def SPEF=$(3).spef \
	openroad -no_splash -threads $(THREADS) -exit $(abspath scripts/routed_extract.tcl) > $(3)_extract.log 2>&1 \
	  || { tail -20 $(3)_extract.log; exit 1; }
	@cd $(BUILD)/$(1) && $(call period_env,$($(1)_PERIOD)) \
	DESIGN_DB=$(call orfs_results,$(1))/$(2).odb SPEF=$(abspath $(BUILD)/$(1)/eco/$(3).spef) \
	ECO_SDCS="$(abspath $($(1)_ECO_$(7)_SDCS))" LIBS="$(abspath $(5))" \
	ECO_HOLD_MARGIN=10 ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) ECO_BUFFER_PS=$(ECO_BUFFER_PS_$(4)) \
	ECO_MOST=$(ECO_MOST_$(7)) ECO_FILL_CELLS="$(FILL_CELLS)" ECO_EDIT=$(6) \
	ECO_REPORT=$(abspath $(BUILD)/$(1)/eco/$(3).tsv) DEF_OUT=$(abspath $(BUILD)/$(1)/eco/$(3)_eco.def) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath tools/hold_eco.tcl) \
	  > $(abspath $(BUILD)/$(1)/eco/$(3).log) 2>&1 \
	  || { tail -20 $(abspath $(BUILD)/$(1)/eco/$(3).log); exit 1; }
	@grep -h 'ECO-000[247]' $(BUILD)/$(1)/eco/$(3).log | sed 's/^/$(3): /'
endef

# The delay of one hold buffer at each corner, the extra aim at inputs, and
# the buffers an input may take in one round. A shift round sees no
# functional setup, so it adds few.
ECO_BUFFER_PS_slow := 16
ECO_BUFFER_PS_fast := 10
ECO_PORT_MARGIN    := 3
ECO_MOST_func      := 8
ECO_MOST_shift     := 3

# The SDCs of each mode, as sign-off reads them
lane_ECO_func_SDCS  = constraints/lane_func_case.sdc $(lane_SDC)
lane_ECO_shift_SDCS = $(lane_TEST_SDC)
timc_ECO_func_SDCS  = constraints/timc_func_case.sdc $(timc_SDC)
timc_ECO_shift_SDCS = $(timc_TEST_SDC)
lane_9gs_ECO_func_SDCS  = $(lane_ECO_func_SDCS)
lane_9gs_ECO_shift_SDCS = $(lane_ECO_shift_SDCS)
timc_9gs_ECO_func_SDCS  = $(timc_ECO_func_SDCS)
timc_9gs_ECO_shift_SDCS = $(timc_ECO_shift_SDCS)

# $(call abstract,LEVEL,STAGE,CORNER,LIBS,LEF): one corner's view per session
define abstract
	@cd $(BUILD)/$(1) && $(call period_env,$($(1)_PERIOD)) \
	DESIGN_DB=$(call orfs_results,$(1))/$(2).odb DESIGN_SDC=$(abspath $(BUILD)/$(1)/abstract.sdc) \
	LIBS="$(4)" CORNER=$(3) LIB_OUT=$(abspath $(BUILD)/$(1)/$(1)_$(3).lib) LEF_OUT=$(5) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/common/abstract.tcl) \
	  > $(abspath $(BUILD)/$(1)/abstract_$(3).log) 2>&1 \
	  || { tail -20 $(abspath $(BUILD)/$(1)/abstract_$(3).log); exit 1; }
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs in in/. The scan outputs
# are taken off both designs and scan_en is held at 0. With three clocks the
# pulse rule is off, so glitches on clocks and resets are not checked here.
# Registers pair one to one only by name, which the arrays' names defeat,
# so the proof runs in mode replace.
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,LEVEL,STAGE,CLOCKS)
define equivalence
	@rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
	@cd $(BUILD)/$(1)/eqcheck && \
	DESIGN_DB=$(call orfs_results,$(1))/$(2).odb REMOVE_PORTS="scan_out*" \
	NETLIST_OUT=$$(pwd -P)/in/netlist.v \
	$(LAYPNR) -exit $(abspath tools/eq_netlist.tcl) > netlist.log 2>&1 \
	  || { tail -20 netlist.log; exit 1; }
	@$(GATESYN) ref --top $($(1)_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach box,$($(1)_BOXES),--blackbox $(box)) --remove-port scan_out \
	  -o $(BUILD)/$(1)/eqcheck/in/reference.v --findings $(BUILD)/$(1)/eqcheck/in/reference.found \
	  $($(1)_RTL) > $(BUILD)/$(1)/eqcheck/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eqcheck/reference.log; exit 1; }
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: $($(1)_TOP)"; \
	   echo "verilog_design2_top: $($(1)_TOP)"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $($(1)_MACRO_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(3)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1200"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(BUILD)/$(1)/eqcheck/job.yaml
	@cd $$(cd $(BUILD)/$(1)/eqcheck && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
endef
