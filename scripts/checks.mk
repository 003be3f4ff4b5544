# =============================================================================
# checks.mk  The project's own checks beside sign-off
# =============================================================================

include tools/simulate.mk

# The product that the checks take: 1.0's top, with ECO=1 release 1.1 (the
# top after the ECO, with the patched RTL and the router's extraction of its
# layout, and 1.0's lane), or with GRADE=1 the 9 GS/s grade (lane_9gs and
# timc_9gs, built from release 1.1's RTL, after their leakage recovery, with
# the router's extraction of the recovered layouts). Each product is checked into a
# folder of its own, with the lane's files named after its level.
ECO   ?=
GRADE ?=
ECO_CHECKS_DIR   = $(BUILD)/checks-eco1
GRADE_CHECKS_DIR = $(BUILD)/checks-9gs
ifeq ($(GRADE),1)
CHECKS_DIR   = $(GRADE_CHECKS_DIR)
LANE_LEVEL   = lane_9gs
TOP_LEVEL    = timc_9gs
TOP_FLOW     = timc_9gs
TOP_DIR      = $(REC_TOP_DIR)
TOP_LAYOUT   = $(TOP_DIR)/final.def
TOP_PLACED   = $(BUILD)/timc_9gs/placed.def
TOP_SPEF     = $(REC_TOP_DIR)/final.spef
TOP_RTL      = $(timc_9gs_RTL)
CHECK_PERIOD = $(timc_9gs_PERIOD)
else ifeq ($(ECO),1)
CHECKS_DIR   = $(ECO_CHECKS_DIR)
LANE_LEVEL   = lane
TOP_LEVEL    = timc_eco1
TOP_FLOW     = timc
TOP_DIR      = $(ECO_DIR)
TOP_LAYOUT   = $(ECO_DIR)/final.def
TOP_PLACED   = $(ECO_DIR)/final.def
TOP_SPEF     = $(ECO_DIR)/final_flow.spef
TOP_RTL      = $(eco_RTL)
CHECK_PERIOD = $(timc_PERIOD)
else
CHECKS_DIR   = $(BUILD)/checks
LANE_LEVEL   = lane
TOP_LEVEL    = timc
TOP_FLOW     = timc
TOP_DIR      = $(BUILD)/timc
TOP_LAYOUT   = $(firstword $(wildcard $(BUILD)/timc/final.def) $(BUILD)/timc/clocked.def)
TOP_PLACED   = $(BUILD)/timc/placed.def
TOP_SPEF     = $(call orfs_results,timc)/6_final.spef
TOP_RTL      = $(timc_RTL)
CHECK_PERIOD = $(timc_PERIOD)
endif
TOP_NETLIST      = $(TOP_DIR)/final.v
LANE_PLACED      = $(BUILD)/$(LANE_LEVEL)/placed.def
ifeq ($(GRADE),1)
LANE_DIR         = $(REC_LANE_DIR)
LANE_ROUTED_SPEF = $(REC_LANE_DIR)/final.spef
else
LANE_DIR         = $(BUILD)/$(LANE_LEVEL)
LANE_ROUTED_SPEF = $(call orfs_results,$(LANE_LEVEL))/6_final.spef
endif
CHECK_LEVELS     = lane timc
POWER_LEVELS     = $(LANE_LEVEL) $(TOP_LEVEL)

# A level's latest layout: the final one, else the top's clock tree. Without
# its SPEF, 1.0's layout is extracted with the platform's rules, while the
# grade's checks fail.
lane_LAYOUT  = $(LANE_DIR)/final.def
timc_LAYOUT  = $(TOP_LAYOUT)
ifeq ($(GRADE),1)
lane_SPEF    = $(LANE_ROUTED_SPEF)
timc_SPEF    = $(TOP_SPEF)
else
lane_SPEF    = $(wildcard $(LANE_ROUTED_SPEF))
timc_SPEF    = $(if $(filter %final.def,$(timc_LAYOUT)),$(wildcard $(TOP_SPEF)))
endif

lane_LAYOUT_LEFS = $(CELL_LEFS)
timc_LAYOUT_LEFS = $(CELL_LEFS) $(LANE_DIR)/$(LANE_LEVEL).lef $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
lane_SDCS        = constraints/lane_func_case.sdc constraints/lane_func.sdc
timc_SDCS        = constraints/timc_func_case.sdc constraints/timc_func.sdc
slow_LIBS        = $(SLOW_LIBS)
fast_LIBS        = $(FAST_LIBS)
timc_slow_LIBS   = $(LANE_DIR)/$(LANE_LEVEL)_slow.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
timc_fast_LIBS   = $(LANE_DIR)/$(LANE_LEVEL)_fast.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# Sessions of the timer stop after this many seconds, and then fail.
SESSION_TIME = 1800

# The grade adds the drop-in check against release 1.1's layouts.
RELEASE_CHECKS := floorplan slvt clocks flat lane-model scan-lane scan-timc reset-lane reset-timc power
GRADE_CHECKS   := $(RELEASE_CHECKS) drop-in
CHECKS         := $(if $(filter 1,$(GRADE)),$(GRADE_CHECKS),$(RELEASE_CHECKS))

CELL_MODELS = $(CHECKS_DIR)/cells.v
MACRO_MODELS = $(foreach sram,$(SRAMS),macros/$(sram).v)

.PHONY: checks $(addprefix check-,$(GRADE_CHECKS)) check-swap

# Every session that reads an SDC runs at the product's clk_dac period.
checks $(addprefix check-,$(GRADE_CHECKS)) check-swap cross-paths report: export CLK_DAC_PERIOD = $(CHECK_PERIOD)

# -----------------------------------------------------------------------------
# Floorplan, utilization and channels
# -----------------------------------------------------------------------------
# The placed levels against the floorplan and scan targets, as CI holds the
# lane after global placement. The lane's utilization is given after hold
# repair as well, from its final layout.
check-floorplan:
	python3 scripts/check_floorplan.py lane $(LANE_PLACED) flow/$(LANE_LEVEL)/config.mk \
	  --final $(LANE_DIR)/final.def
	python3 scripts/check_floorplan.py timc $(TOP_PLACED) flow/$(TOP_FLOW)/config.mk $(LANE_DIR)/$(LANE_LEVEL).lef

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
check-slvt:
	python3 scripts/slvt_share.py $(lane_LAYOUT) $(timc_LAYOUT)

# -----------------------------------------------------------------------------
# Insertion delay, skew and cross-ratio paths
# -----------------------------------------------------------------------------
# One session per level and corner, so that no view mixes corners, run one
# after another. A session that fails leaves no complete table, which the
# report counts as a failure, and so does a driver with loads that the SPEF
# leaves without parasitics. The top is timed once more at SS on sign-off's
# own extraction of its layout, which gave about 6 ps more insertion than the
# router's on release 1.1. The grade holds that figure 10 ps under the
# specification's 350 ps and its clock offsets at the lanes under 40 ps.
CLOCK_THREADS ?= 2
ifeq ($(GRADE),1)
CLOCK_REPORT_FLAGS = --extraction-limit 340 --offset-limit 40
else
CLOCK_REPORT_FLAGS = --extraction-limit 350
endif
SIGNOFF_RC_SPEF = $(CHECKS_DIR)/clocks/timc_signoff.spef

check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@rm -f $(CHECKS_DIR)/clocks/*.tsv $(SIGNOFF_RC_SPEF)
	@for level in $(CHECK_LEVELS); do \
	  for corner in slow fast; do \
	    case $$level-$$corner in \
	      lane-slow) libs="$(slow_LIBS)";; \
	      lane-fast) libs="$(fast_LIBS)";; \
	      timc-slow) libs="$(slow_LIBS) $(timc_slow_LIBS)";; \
	      timc-fast) libs="$(fast_LIBS) $(timc_fast_LIBS)";; \
	    esac; \
	    case $$level in \
	      lane) def="$(lane_LAYOUT)" spef="$(lane_SPEF)" lefs="$(lane_LAYOUT_LEFS)" sdcs="$(lane_SDCS)";; \
	      timc) def="$(timc_LAYOUT)" spef="$(timc_SPEF)" lefs="$(timc_LAYOUT_LEFS)" sdcs="$(timc_SDCS)";; \
	    esac; \
	    DEF=$$def SPEF="$$spef" LEFS="$$lefs" LIBS="$$libs" SDCS="$$sdcs" \
	    TABLE=$(CHECKS_DIR)/clocks/$${level}_$$corner.tsv \
	      timeout $(SESSION_TIME) openroad -threads $(CLOCK_THREADS) -no_splash -exit scripts/clock_arrivals.tcl \
	      > $(CHECKS_DIR)/clocks/$${level}_$$corner.log 2>&1 || true; \
	  done; \
	done
	@LEFS="$(timc_LAYOUT_LEFS)" LIBS="$(slow_LIBS) $(timc_slow_LIBS)" DEF=$(timc_LAYOUT) SPEF=$(SIGNOFF_RC_SPEF) \
	  timeout $(SESSION_TIME) openroad -threads $(CLOCK_THREADS) -no_splash -exit scripts/routed_extract.tcl \
	  > $(CHECKS_DIR)/clocks/timc_extract.log 2>&1 \
	&& DEF=$(timc_LAYOUT) SPEF=$(SIGNOFF_RC_SPEF) LEFS="$(timc_LAYOUT_LEFS)" LIBS="$(slow_LIBS) $(timc_slow_LIBS)" \
	  SDCS="$(timc_SDCS)" TABLE=$(CHECKS_DIR)/clocks/timc_slow_signoff.tsv \
	  timeout $(SESSION_TIME) openroad -threads $(CLOCK_THREADS) -no_splash -exit scripts/clock_arrivals.tcl \
	  > $(CHECKS_DIR)/clocks/timc_slow_signoff.log 2>&1 || true
	python3 scripts/clock_report.py $(CLOCK_REPORT_FLAGS) $(CHECKS_DIR)/clocks $(CHECKS_DIR)/cross_ratio.txt

# -----------------------------------------------------------------------------
# Flat timing across the hierarchy
# -----------------------------------------------------------------------------
# The top's routed netlist is timed with the lane's own routed netlist and
# SPEF in each lane instance, one session per mode and corner. Each session
# keeps its exit status beside its table, so that a crash or a time-out fails
# the check. FLAT_LEVEL=lane times the lane alone. A level's exceptions in
# the flat design are read after the mode's SDCs (timc_FLAT_func).
FLAT_LEVEL         = timc
FLAT_THREADS      ?= 2
lane_FLAT_NETLISTS = $(LANE_DIR)/final.v
timc_FLAT_NETLISTS = $(TOP_NETLIST) $(LANE_DIR)/final.v
timc_FLAT_BLOCK    = $(lane_TOP)
timc_FLAT_LIBS     = $(filter-out $(LANE_DIR)/%,$(timc_slow_LIBS))
lane_FLAT_SPEF     = $(LANE_ROUTED_SPEF)
timc_FLAT_SPEF     = $(TOP_SPEF)
FLAT_BLOCK_SPEF    = $(if $($(FLAT_LEVEL)_FLAT_BLOCK),$(LANE_ROUTED_SPEF))
FLAT_SPEF          = $($(FLAT_LEVEL)_FLAT_SPEF)
FLAT_func_SDCS     = $($(FLAT_LEVEL)_SDCS)
FLAT_shift_SDCS    = constraints/$(FLAT_LEVEL)_shift.sdc
timc_FLAT_func     = constraints/timc_func_flat.sdc

check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@rm -f $(CHECKS_DIR)/flat/*.tsv $(CHECKS_DIR)/flat/*.log $(CHECKS_DIR)/flat/*.status
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) libs="$(slow_LIBS) $($(FLAT_LEVEL)_FLAT_LIBS)";; \
	      fast) libs="$(fast_LIBS) $($(FLAT_LEVEL)_FLAT_LIBS)";; \
	    esac; \
	    case $$mode in \
	      func)  sdcs="$(FLAT_func_SDCS)" flat_sdcs="$($(FLAT_LEVEL)_FLAT_func)";; \
	      shift) sdcs="$(FLAT_shift_SDCS)" flat_sdcs="$($(FLAT_LEVEL)_FLAT_shift)";; \
	    esac; \
	    session=$(CHECKS_DIR)/flat/$${mode}_$$corner; \
	    { NETLISTS="$($(FLAT_LEVEL)_FLAT_NETLISTS)" TOP=$($(FLAT_LEVEL)_TOP) SPEF=$(FLAT_SPEF) \
	      BLOCK="$($(FLAT_LEVEL)_FLAT_BLOCK)" BLOCK_SPEF="$(FLAT_BLOCK_SPEF)" LIBS="$$libs" SDCS="$$sdcs" \
	      FLAT_SDCS="$$flat_sdcs" TABLE=$$session.tsv timeout $(SESSION_TIME) \
	      $(TIMER) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $$session.log 2>&1; \
	      echo $$? > $$session.status; } & \
	  done; \
	done; \
	wait
	python3 scripts/flat_report.py $(FLAT_LEVEL) $(CHECKS_DIR)/flat

# -----------------------------------------------------------------------------
# Coefficient swap in flat timing
# -----------------------------------------------------------------------------
# The engine's swap logic, its paths into the lanes and each lane's shadow to
# active coefficients, in the functional mode at SS and at FF, one session
# after the other. Another build of the top, such as the ECO's, is given by
# its layout, netlist and SPEF (SWAP_slow_SPEF and SWAP_fast_SPEF where each
# corner has its own) and a folder for the reports.
SWAP_DIR       = $(CHECKS_DIR)/swap
SWAP_THREADS   = 2
SWAP_LAYOUT    = $(TOP_LAYOUT)
SWAP_NETLIST   = $(TOP_NETLIST)
SWAP_SPEF      = $(TOP_SPEF)
SWAP_slow_SPEF = $(SWAP_SPEF)
SWAP_fast_SPEF = $(SWAP_SPEF)

check-swap:
	@mkdir -p $(SWAP_DIR)
	@rm -f $(SWAP_DIR)/func_*.txt $(SWAP_DIR)/func_*.log
	@failed=0; \
	for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(slow_LIBS) $(timc_FLAT_LIBS)" spef="$(SWAP_slow_SPEF)" name=SS;; \
	    fast) libs="$(fast_LIBS) $(timc_FLAT_LIBS)" spef="$(SWAP_fast_SPEF)" name=FF;; \
	  esac; \
	  session=$(SWAP_DIR)/func_$$corner; \
	  LAYOUT=$(SWAP_LAYOUT) NETLIST=$(SWAP_NETLIST) SPEF=$$spef BLOCK=$(lane_TOP) \
	  BLOCK_NETLIST=$(LANE_DIR)/final.v BLOCK_SPEF=$(LANE_ROUTED_SPEF) \
	  LIBS="$$libs" SDCS="$(timc_SDCS)" FLAT_SDCS="$(timc_FLAT_func)" CORNER=$$name REPORT=$$session.txt \
	    timeout $(SESSION_TIME) $(TIMER) -threads $(SWAP_THREADS) -no_splash -exit scripts/swap_paths.tcl \
	    > $$session.log 2>&1 || failed=1; \
	  if [ -f $$session.txt ]; then cat $$session.txt; else echo "FAIL  no report ($$session.log)"; fi; \
	  if ! tail -1 $$session.txt 2>/dev/null | grep -q '^PASS'; then failed=1; tail -3 $$session.log; fi; \
	  echo; \
	done; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Lane timing views against flat timing
# -----------------------------------------------------------------------------
# The routed top is timed once with the lane's netlist and SPEF in each lane
# and once with the lane's Liberty view of the corner, in each mode, and the
# slack through every lane pin is compared. The flat sessions read the flat
# design's own exceptions too, as the flat check does, and the view sessions
# the views' derate, as sign-off does. The flat sessions run
# first and the view sessions after them, four at a time.
LANE_MODEL_THREADS = 1
LANE_MODEL_SPEF    = $(LANE_ROUTED_SPEF)
LANE_VIEW_DIR      = $(LANE_DIR)
timc_VIEW_SDC      = constraints/timc_views.sdc

check-lane-model:
	@mkdir -p $(CHECKS_DIR)/lane_model
	@rm -f $(CHECKS_DIR)/lane_model/*.tsv $(CHECKS_DIR)/lane_model/*.log $(CHECKS_DIR)/lane_model/*.status
	@for model in flat view; do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      case $$corner in \
	        slow) libs="$(slow_LIBS) $(timc_FLAT_LIBS)";; \
	        fast) libs="$(fast_LIBS) $(timc_FLAT_LIBS)";; \
	      esac; \
	      case $$mode in \
	        func)  sdcs="$(timc_SDCS)";; \
	        shift) sdcs="constraints/timc_shift.sdc";; \
	      esac; \
	      case $$model in \
	        flat) netlists="$(timc_FLAT_NETLISTS)"; \
	              if [ $$mode = func ]; then sdcs="$$sdcs $(timc_FLAT_func)"; fi;; \
	        view) netlists="$(TOP_NETLIST)"; sdcs="$$sdcs $(timc_VIEW_SDC)";; \
	      esac; \
	      session=$(CHECKS_DIR)/lane_model/$${mode}_$${corner}_$$model; \
	      { MODEL=$$model NETLISTS="$$netlists" TOP=$(timc_TOP) SPEF=$(TOP_SPEF) \
	        BLOCK=$(lane_TOP) BLOCK_SPEF="$(LANE_MODEL_SPEF)" \
	        BLOCK_LIB=$(LANE_VIEW_DIR)/$(LANE_LEVEL)_$$corner.lib LIBS="$$libs" SDCS="$$sdcs" TABLE=$$session.tsv \
	        timeout $(SESSION_TIME) $(TIMER) -threads $(LANE_MODEL_THREADS) -no_splash -exit \
	        scripts/lane_model.tcl > $$session.log 2>&1; \
	        echo $$? > $$session.status; } & \
	    done; \
	  done; \
	  wait; \
	done
	python3 scripts/lane_model.py $(CHECKS_DIR)/lane_model

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# A pattern is shifted through each chain from an unknown state, and every
# bit that leaves it is compared, inverted where the chain holds an odd
# number of inversions.
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_models.py $@

check-scan-lane: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_lane
	python3 scripts/scan_chains.py bench timc_lane $(CHECKS_DIR)/scan_lane $(LANE_DIR)/final.v
	$(call simulate,$(CHECKS_DIR)/scan_lane,scan_bench,\
	  $(CELL_MODELS) $(LANE_DIR)/final.v $(CHECKS_DIR)/scan_lane/scan_bench.sv)
	python3 scripts/scan_chains.py judge $(CHECKS_DIR)/scan_lane $(CHECKS_DIR)/scan_lane/sim.log

# The top's netlist is written from its latest layout, with the lanes' own
# netlist inside them. The grade is scanned afresh, so there every register
# must be on a chain, while release 1.1 lists the ECO's registers off them.
SCAN_JUDGE_FLAGS = $(if $(filter 1,$(GRADE)),--every-register)

check-scan-timc: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_timc
	LEFS="$(timc_LAYOUT_LEFS)" DEF=$(timc_LAYOUT) NETLIST=$(CHECKS_DIR)/scan_timc/layout.v \
	  timeout $(SESSION_TIME) openroad -no_splash -exit scripts/layout_netlist.tcl \
	  > $(CHECKS_DIR)/scan_timc/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/scan_timc/netlist.log; exit 1; }
	python3 scripts/scan_chains.py bench timc $(CHECKS_DIR)/scan_timc \
	  $(CHECKS_DIR)/scan_timc/layout.v $(LANE_DIR)/final.v
	$(call simulate,$(CHECKS_DIR)/scan_timc,scan_bench,\
	  $(CELL_MODELS) $(CHECKS_DIR)/scan_timc/layout.v $(LANE_DIR)/final.v $(MACRO_MODELS) \
	  $(CHECKS_DIR)/scan_timc/scan_bench.sv)
	python3 scripts/scan_chains.py judge $(SCAN_JUDGE_FLAGS) $(CHECKS_DIR)/scan_timc $(CHECKS_DIR)/scan_timc/sim.log

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# The RTL starts unknown, all resets are asserted and released, and the
# control outputs must be known in every cycle after.
check-reset-lane: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_lane
	python3 scripts/reset_bench.py bench timc_lane rtl/lane/timc_lane.sv $(CHECKS_DIR)/reset_lane
	$(call simulate,$(CHECKS_DIR)/reset_lane,reset_bench,\
	  $(lane_RTL) $(CELL_MODELS) $(CHECKS_DIR)/reset_lane/reset_bench.sv)
	python3 scripts/reset_bench.py judge timc_lane $(CHECKS_DIR)/reset_lane/sim.log

check-reset-timc: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_timc
	python3 scripts/reset_bench.py bench timc $(filter %/top/timc.sv,$(TOP_RTL)) $(CHECKS_DIR)/reset_timc
	$(call simulate,$(CHECKS_DIR)/reset_timc,reset_bench,\
	  $(TOP_RTL) $(filter-out $(timc_RTL),$(lane_RTL)) $(MACRO_MODELS) $(CELL_MODELS) $(CHECKS_DIR)/reset_timc/reset_bench.sv)
	python3 scripts/reset_bench.py judge timc $(CHECKS_DIR)/reset_timc/sim.log

# -----------------------------------------------------------------------------
# Muted power
# -----------------------------------------------------------------------------
# Sign-off's power check is run once for each window, on the level's final
# layout, and only its figures are read here. A run that fails leaves no
# passed power check in its report, which the judgement counts as a failure,
# and so does a testbench that ran clk_dac at another period than the
# product's.
check-power:
	@mkdir -p $(CHECKS_DIR)/power
	@for level in $(POWER_LEVELS); do \
	  python3 scripts/muted_power.py config $$level $(CHECKS_DIR)/power > /dev/null || exit 1; \
	  for window in workload mute; do \
	    signoff run $(CHECKS_DIR)/power/$${level}_$$window.toml --only power -j $(THREADS) \
	      --out $(CHECKS_DIR)/power/$${level}_$$window > $(CHECKS_DIR)/power/$${level}_$$window.log 2>&1 \
	      || true; \
	  done; \
	done
	python3 scripts/muted_power.py judge --period-ps $(CHECK_PERIOD) $(CHECKS_DIR)/power $(POWER_LEVELS)

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------
# The grade's lane and top against release 1.1's layouts: outline, pins and
# their order, macros and supply pins.
DROP_IN_LANE = $(BUILD)/lane/final.def
DROP_IN_TOP  = $(ECO_DIR)/final.def

check-drop-in:
	python3 scripts/drop_in.py $(DROP_IN_LANE) $(LANE_DIR)/final.def $(DROP_IN_TOP) $(TOP_LAYOUT)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# One line a check, then the count. A check that can't run fails.
checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check \
	       > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$check  ($(CHECKS_DIR)/$$check.log)"; { grep '^FAIL' $(CHECKS_DIR)/$$check.log || tail -3 $(CHECKS_DIR)/$$check.log; } | head -5; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
