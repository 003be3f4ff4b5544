# =============================================================================
# eco.mk  Release 1.1: the frozen sources with the patches of eco/
# =============================================================================
# The 1.0 sources stay as they are. Each patch in eco/ applies, in name order,
# with -p1 to a copy of rtl/, macros/, tb/ and tests/ under build/eco/src, and
# a patch that does not apply cleanly stops the build.

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES   = rtl macros tb tests

.PHONY: eco-src

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	set -e; for p in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$p; \
	done
	sha256sum /dev/null $(ECO_PATCHES) > $@

# -----------------------------------------------------------------------------
# Release 1.3: the corrected bench
# -----------------------------------------------------------------------------
# The bench patches of patches/ apply, in name order, with -p1 to a copy of
# release 1.1's patched tb/ and tests/ under build/bench/src. timc_eco1,
# lane_9gs and timc_9gs build that bench; the RTL stays release 1.1's, and
# release 1.0's levels keep the bench of tb/.
BENCH_SRC     = $(BUILD)/bench/src
BENCH_PATCHES = $(sort $(wildcard patches/*.patch))

.PHONY: bench-src

bench-src: $(BENCH_SRC)/.applied

$(BENCH_SRC)/.applied: $(ECO_SRC)/.applied $(BENCH_PATCHES)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests $(BENCH_SRC)/
	set -e; for p in $(abspath $(BENCH_PATCHES)); do \
	  patch -d $(BENCH_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$p; \
	done
	sha256sum /dev/null $(BENCH_PATCHES) > $@

# -----------------------------------------------------------------------------
# Synthesis of the patched top, the reference of the ECO's equivalence
# -----------------------------------------------------------------------------
eco_TOP        := timc
eco_RTL         = $(ECO_SRC)/rtl/timc_pkg.sv $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
eco_SDC        := $(timc_SDC)
eco_BOXES      :=
eco_MACRO_LIBS  = $(timc_MACRO_LIBS)

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(ECO_SRC)/.applied $(eco_SDC) $(BUILD)/lane/lane_slow.lib tools/synth.tcl
	$(call synthesize,eco)

# -----------------------------------------------------------------------------
# Netlist patch
# -----------------------------------------------------------------------------
# The patched top's changed registers, enables and outputs, with their
# fan-in cones cut at nets of the routed 1.0 netlist. The plan estimated
# under a hundred cells; the read-data mux, which synthesis builds anew,
# takes more, so the bound is set at 200 (run record timc-eco1-1).
ECO_MAX_CELLS := 200
ECO_PATCH_LIBS = $(SLOW_LIBS) $(timc_MACRO_LIBS)

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/edits.tcl

$(ECO_DIR)/edits.tcl $(ECO_DIR)/patch.json $(ECO_DIR)/patched.v &: $(BUILD)/timc/final.v $(BUILD)/timc/final.def \
                                                               $(ECO_DIR)/synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --start $(BUILD)/timc/final.v --def $(BUILD)/timc/final.def \
	  --new $(ECO_DIR)/synth.v --lib $(ECO_PATCH_LIBS) --out $(ECO_DIR) --max-cells $(ECO_MAX_CELLS) \
	  > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@tail -3 $(ECO_DIR)/patch.log

# The ECO level's [frozen] table names the new registers and the removed
# start cells, so it is written again from each patch.
signoff/timc_eco1.frozen.toml: $(ECO_DIR)/patch.json $(BUILD)/timc/final.v scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(BUILD)/timc/final.v $(ECO_DIR)/patch.json $@
