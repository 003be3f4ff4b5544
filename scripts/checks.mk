# =============================================================================
# checks.mk  The project's own checks beside sign-off
# =============================================================================

CHECKS_DIR   = $(BUILD)/checks
CHECK_LEVELS = lane timc

# A level's latest layout: the final one, else the top's clock tree.
lane_LAYOUT  = $(BUILD)/lane/final.def
timc_LAYOUT  = $(firstword $(wildcard $(BUILD)/timc/final.def) $(BUILD)/timc/clocked.def)
lane_SPEF    = $(wildcard $(call orfs_results,lane)/6_final.spef)
timc_SPEF    = $(if $(filter %final.def,$(timc_LAYOUT)),$(wildcard $(call orfs_results,timc)/6_final.spef))

lane_LAYOUT_LEFS = $(CELL_LEFS)
timc_LAYOUT_LEFS = $(CELL_LEFS) $(timc_MACRO_LEFS)
lane_SDCS        = constraints/lane_func_case.sdc constraints/lane_func.sdc
timc_SDCS        = constraints/timc_func_case.sdc constraints/timc_func.sdc
slow_LIBS        = $(SLOW_LIBS)
fast_LIBS        = $(FAST_LIBS)
timc_slow_LIBS   = $(BUILD)/lane/lane_slow.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
timc_fast_LIBS   = $(BUILD)/lane/lane_fast.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

CHECKS := slvt clocks

.PHONY: checks $(addprefix check-,$(CHECKS))

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
check-slvt:
	python3 scripts/slvt_share.py $(lane_LAYOUT) $(timc_LAYOUT)

# -----------------------------------------------------------------------------
# Insertion delay, skew and cross-ratio paths
# -----------------------------------------------------------------------------
# One session per level and corner, so that no view mixes corners. A session
# that fails leaves no complete table, which the report counts as a failure.
check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@rm -f $(CHECKS_DIR)/clocks/*.tsv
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
	      openroad -no_splash -exit scripts/clock_arrivals.tcl \
	      > $(CHECKS_DIR)/clocks/$${level}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	python3 scripts/clock_report.py $(CHECKS_DIR)/clocks $(CHECKS_DIR)/cross_ratio.txt

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# One line a check, then the count. A check that can't run fails.
checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$check  ($(CHECKS_DIR)/$$check.log)"; grep '^FAIL' $(CHECKS_DIR)/$$check.log | head -5; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
