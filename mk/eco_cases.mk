# ============================================================================
#  eco_cases.mk        ECO stage on planted setup and guard inputs
# ============================================================================

ECO_CASE_DIR    ?= $(LAYOUT_BUILD)/eco_cases
ECO_CASE_SCRIPT ?= flow/eco.tcl
# The clock is cut by the base's own setup slack at the slow corner, as the
# flow's ECO stage read it, plus ECO_SETUP_MISS, so that the case misses by
# that much whatever margin the flow kept.
ECO_SETUP_MISS  ?= 0.15

# The cases run side by side at a thread count of their own, which leaves
# the stamps of the build at FLOW_THREADS untouched
ECO_CASE_THREADS ?= 4

.PHONY: eco-cases eco-case-setup eco-case-guard

# Each outcome check must also refuse the other case
eco-cases: eco-case-setup eco-case-guard
	@! $(PYTHON) scripts/eco_case.py setup $(ECO_CASE_DIR)/guard || \
	    { echo "eco_case setup passed the guard case"; exit 1; }
	@! $(PYTHON) scripts/eco_case.py guard $(ECO_CASE_DIR)/setup || \
	    { echo "eco_case guard passed the setup case"; exit 1; }
	@echo "eco_case refused each case under the other's check, as it must"

# ----------------------------------------------------------------------------
#  Stage on a copy of the routed database
# ----------------------------------------------------------------------------
# Each case starts from an empty folder, so that no database or report of
# an earlier run can stand in for the outcome.
define eco_case_fresh
	@rm -rf $(ECO_CASE_DIR)/$(1)
	@mkdir -p $(ECO_CASE_DIR)/$(1)/logs $(ECO_CASE_DIR)/$(1)/reports
	@cp $(PNR_DIR)/9_route_detail.odb $(ECO_CASE_DIR)/$(1)/
endef

# The exit status is kept for the outcome script. ECO_CASE_SCRIPT can name
# a changed copy of the stage, which the cases then try without touching
# the stamps of the build.
define eco_case_run
	@start=$$(date +%s); \
	PNR_DIR=$(ECO_CASE_DIR)/$(1) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(2) \
	$(OPENROAD) -no_init -exit -threads $(ECO_CASE_THREADS) -log $(ECO_CASE_DIR)/$(1)/logs/10_eco.log $(ECO_CASE_SCRIPT) \
	    > $(ECO_CASE_DIR)/$(1)/logs/10_eco.out 2>&1; \
	echo $$? > $(ECO_CASE_DIR)/$(1)/logs/10_eco.exit; \
	echo "eco case $(1) $$(( $$(date +%s) - start )) s" > $(ECO_CASE_DIR)/$(1)/reports/10_eco.runtime; \
	cat $(ECO_CASE_DIR)/$(1)/reports/10_eco.runtime
	@$(PYTHON) scripts/eco_case.py $(1) $(ECO_CASE_DIR)/$(1)
endef

# ----------------------------------------------------------------------------
#  Setup miss
# ----------------------------------------------------------------------------
# The report names the grade that the base's slack was read at. That
# grade's clk period is cut in a copy of the constraints, which leaves a few
# endpoints at the slow corner short by about ECO_SETUP_MISS, and the stage
# repairs toward the same grade's target. The grade's functional entry file
# is copied as setup_func.sdc, beside the grade, mode and common files that
# it sources from its own folder.
ECO_SETUP_COPY = $(ECO_CASE_DIR)/setup/constraints
ECO_SETUP_SDC  = $(ECO_SETUP_COPY)/setup_func.sdc

eco-case-setup: $(PNR_DIR)/9_route_detail.odb $(PNR_SDC_ALL)
	$(call eco_case_fresh,setup)
	@mkdir -p $(ECO_SETUP_COPY)
	@cp $(PNR_SDC_ALL) $(ECO_SETUP_COPY)/
	@report=$(PNR_DIR)/reports/10_eco.rpt; \
	slack=$$(awk '$$1 == "setup" && $$2 == "WNS" && $$4 == "slow" { print $$5; exit }' $$report); \
	grade=$$(awk '$$1 == "speed" && $$2 == "grade" { print $$3; exit }' $$report); \
	expr "$$slack" : '[+-][0-9.]*$$' > /dev/null || \
	    { echo "FAIL eco_case setup: no slow setup WNS in $$report"; exit 1; }; \
	expr "$$grade" : '[0-9][0-9]*$$' > /dev/null && test -f constraints/grade_$$grade.sdc || \
	    { echo "FAIL eco_case setup: no speed grade with a grade file in $$report"; exit 1; }; \
	entry=$$(grep -l "grade_$$grade\.sdc" $(filter %_func.sdc,$(PNR_SDC_ALL))); \
	test $$(echo $$entry | wc -w) -eq 1 || \
	    { echo "FAIL eco_case setup: not one functional SDC of the $$grade MHz grade: $$entry"; exit 1; }; \
	cut=$$(awk -v slack=$$slack -v miss=$(ECO_SETUP_MISS) 'BEGIN { printf "%.3f", slack + miss }'); \
	echo "setup slack of the base $$slack ns at the $$grade MHz grade, clock cut by $$cut ns"; \
	awk -v cut=$$cut '$$1 == "set" && $$2 == "core_period" { $$3 = sprintf("%.3f", $$3 - cut); cut_done = 1 } \
	     { print } END { exit !cut_done }' \
	    constraints/grade_$$grade.sdc > $(ECO_SETUP_COPY)/grade_$$grade.sdc || \
	    { echo "FAIL eco_case setup: no core_period in constraints/grade_$$grade.sdc"; exit 1; }; \
	cp $$entry $(ECO_SETUP_SDC); \
	echo "$$entry with $$(grep '^set core_period' $(ECO_SETUP_COPY)/grade_$$grade.sdc)"
	$(call eco_case_run,setup,$(ECO_SETUP_SDC))
	@grep 'FLW-0117' $(ECO_CASE_DIR)/setup/logs/10_eco.out

# ----------------------------------------------------------------------------
#  Guard refusal
# ----------------------------------------------------------------------------
# Hold at the desc_ready endpoints cannot be met without a setup miss. The
# delay cells that the stage puts at the endpoints left by hold repair
# make setup worse, so the stage must stop and write no database.
eco-case-guard: $(PNR_DIR)/9_route_detail.odb tests/cases/eco_guard.sdc
	$(call eco_case_fresh,guard)
	$(call eco_case_run,guard,tests/cases/eco_guard.sdc)
