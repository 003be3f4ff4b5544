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

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f 2>/dev/null) scripts/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	set -e; for p in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$p; \
	done
	sha256sum /dev/null $(ECO_PATCHES) > $@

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
