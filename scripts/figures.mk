# =============================================================================
# figures.mk  Threshold figures of the grade's leakage recovery
# =============================================================================

FIGURES_DIR         = $(BUILD)/recovery-figures
LANE_BEFORE_DEF     = $(BUILD)/lane_9gs/final.def
TOP_BEFORE_DEF      = $(BUILD)/timc_9gs/final.def
LANE_RECOVERED_DEF  = $(BUILD)/lane_9gs/recovered/final.def
TOP_RECOVERED_DEF   = $(BUILD)/timc_9gs/recovered/final.def
VT_PICTURE          = runs/lane_9gs_vt.png
VT_PICTURE_LEFS     = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VT_PICTURE_PYTHON   = $(or $(PYTHON_EXE),python3)

.PHONY: recovery-figures recovery-power

# -----------------------------------------------------------------------------
# Shares, leakage and the lane's picture
# -----------------------------------------------------------------------------
# The layouts are read as they are, and are not prerequisites, so that this
# target never starts the flow. A missing layout fails the scripts. The
# picture needs KLayout's Python module, which PYTHON_EXE has.
recovery-figures:
	@test -n "$(RUN)" || { echo "FAIL  $@  name the run that made the layouts, as RUN=name"; exit 1; }
	@mkdir -p $(FIGURES_DIR)
	@rm -f $(FIGURES_DIR)/vt_share.rst $(FIGURES_DIR)/vt_share.tsv
	python3 scripts/vt_share.py $(LANE_BEFORE_DEF) $(LANE_RECOVERED_DEF) $(TOP_BEFORE_DEF) $(TOP_RECOVERED_DEF) \
	  --names lane_9gs timc_9gs --run $(RUN) --tt-libs $(TYPICAL_LIBS) --ss-libs $(SLOW_LIBS) \
	  --table $(FIGURES_DIR)/vt_share.rst --tsv $(FIGURES_DIR)/vt_share.tsv
	@cat $(FIGURES_DIR)/vt_share.rst
	$(VT_PICTURE_PYTHON) scripts/vt_picture.py --level lane_9gs --run $(RUN) --labels "before recovery" "after recovery" \
	  $(LANE_BEFORE_DEF) $(LANE_RECOVERED_DEF) $(VT_PICTURE) $(VT_PICTURE_LEFS)

# -----------------------------------------------------------------------------
# Power before and after recovery
# -----------------------------------------------------------------------------
# Sign-off's power check on both windows of both levels, for release 1.3's
# layout and the recovered one at each corner. The four sets run side by
# side, each one run after another. The folder is emptied first, so that a
# copy that can't be written leaves no older report to be read in its place.
# A failing run is named at the end, after all others have run.
RECOVERY_POWER_DIR     = $(BUILD)/recovery-power
RECOVERY_POWER_LEVELS  = lane_9gs timc_9gs
RECOVERY_POWER_CORNERS = TT SS
RECOVERY_POWER_THREADS = 3

recovery-power:
	@rm -rf $(RECOVERY_POWER_DIR)
	@mkdir -p $(RECOVERY_POWER_DIR)
	@for layout in before recovered; do \
	  for corner in $(RECOVERY_POWER_CORNERS); do \
	    case $$layout in \
	      before)    option=--before; suffix=_before_$$(echo $$corner | tr A-Z a-z);; \
	      recovered) option=;         suffix=_$$(echo $$corner | tr A-Z a-z);; \
	    esac; \
	    { for level in $(RECOVERY_POWER_LEVELS); do \
	        if ! python3 scripts/muted_power.py config --corner $$corner $$option $$level $(RECOVERY_POWER_DIR) \
	             > /dev/null; then \
	          echo $${level}_workload$$suffix $${level}_mute$$suffix >> $(RECOVERY_POWER_DIR)/failed; continue; \
	        fi; \
	        for window in workload mute; do \
	          run=$${level}_$$window$$suffix; \
	          echo "signoff run $(RECOVERY_POWER_DIR)/$$run.toml --only power"; \
	          signoff run $(RECOVERY_POWER_DIR)/$$run.toml --only power -j $(RECOVERY_POWER_THREADS) \
	            --out $(RECOVERY_POWER_DIR)/$$run > $(RECOVERY_POWER_DIR)/$$run.log 2>&1 \
	            || echo $$run >> $(RECOVERY_POWER_DIR)/failed; \
	        done; \
	      done; } & \
	  done; \
	done; \
	wait
	@failed="$$(cat $(RECOVERY_POWER_DIR)/failed 2>/dev/null)"; \
	python3 scripts/muted_power.py table --period-ps $(timc_9gs_PERIOD) $(RECOVERY_POWER_DIR) \
	  $(RECOVERY_POWER_LEVELS) $(RECOVERY_POWER_DIR)/power.rst $(RECOVERY_POWER_CORNERS) || failed="$$failed table"; \
	cat $(RECOVERY_POWER_DIR)/power.rst; \
	if [ -n "$$failed" ]; then echo "FAIL  recovery-power" $$failed; exit 1; fi
