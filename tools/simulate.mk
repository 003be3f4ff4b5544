# =============================================================================
# simulate.mk  Recipe that runs a testbench in Poppy
# =============================================================================
# Included by scripts/checks.mk, which writes the benches and judges the logs.

POPPY        ?= poppy
SIMULATE_TIME ?= 600

# $(call simulate,DIR,TOP,FILES): four-state run of TOP from X, in DIR
# A run past SIMULATE_TIME seconds is stopped and fails.
# The kit's models take their clock from the delayed copies that their
# timing checks drive. With -nospecify those copies follow the pins at once.
define simulate
	@cd $(1) && timeout $(SIMULATE_TIME) $(POPPY) sim $(abspath $(3)) --top $(2) -nospecify --threads $(THREADS) --seed 1 \
	  > sim.log 2>&1 \
	  || { status=$$?; grep -v 'warning' sim.log | tail -20; echo "FAIL  the simulator stopped with exit $$status"; exit 1; }
endef
