# ============================================================================
#  ci.mk               Landing checks
# ============================================================================

SIGNOFF      ?= signoff
CI_DIR       ?= build/ci

.PHONY: ci ci-function ci-function-t4 ci-flow test

# The function checks and the flow share no file, so they run side by side.
# The document checks take seconds and go first.
test: ci
ci: ci-docs
	@mkdir -p $(CI_DIR)
	$(MAKE) -j3 ci-function ci-function-t4 ci-flow

# ----------------------------------------------------------------------------
#  Bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------
ci-function: fw
	$(SIGNOFF) run signoff/wombat_ppe.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_function -j 6

# The bench at four threads, on the derivative's RTL
ci-function-t4: fw
	$(SIGNOFF) run signoff/wombat_ppe_t4.toml --only lock,design,bench \
	    --out build/signoff/ci_function_t4 -j 2

# ----------------------------------------------------------------------------
#  Flow through global placement, rules and early sign-off
# ----------------------------------------------------------------------------
ci-flow: synth-ihp synth-sky130
	$(MAKE) place_global
	$(MAKE) ci-pnr
	$(SIGNOFF) run signoff/wombat_ppe.toml --early $(PNR_DIR)/4_place_global.odb \
	    --out build/signoff/ci_early_ihp
	$(SIGNOFF) run signoff/wombat_ppe_125.toml --early $(PNR_DIR)/4_place_global.odb \
	    --out build/signoff/ci_early_ihp_125
	$(SIGNOFF) run signoff/wombat_ppe_sky130.toml --early build/synth/sky130/wombat_ppe.v \
	    --out build/signoff/ci_early_sky130
