# ============================================================================
#  power_modes.mk      Power of the final netlist by mode and corner
# ============================================================================

POWER_MODES_DIR ?= build/power_modes

# mode workload corner, one run each beside the sign-off's own (func,
# workload, typical)
POWER_RUNS = func:test=workload:slow_1p08V_125C \
             func:test=workload:fast_1p32V_m40C \
             bist:test=bist:typ_1p20V_25C

.PHONY: power-modes power-modes-bad

power-modes:
	@mkdir -p $(POWER_MODES_DIR)
	@status=0; pids=; \
	for run in $(POWER_RUNS); do \
	    mode=$${run%%:*}; rest=$${run#*:}; workload=$${rest%%:*}; corner=$${rest#*:}; \
	    name=$${mode}_$${corner}; \
	    { echo 'include = "signoff/wombat_ppe.toml"'; \
	      echo "name = \"wombat_ppe_power_$$name\""; echo; \
	      echo '[power]'; echo "mode = \"$$mode\""; echo "workload = \"$$workload\""; \
	      echo "corner = \"$$corner\""; } > $(POWER_MODES_DIR)/$$name.toml; \
	    $(SIGNOFF) run $(POWER_MODES_DIR)/$$name.toml --only power \
	        --out $(POWER_MODES_DIR)/$$name > $(POWER_MODES_DIR)/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(POWER_MODES_DIR)/*.log; exit 1; }
	@$(PYTHON) scripts/power_modes.py build/signoff/wombat_ppe/report.json \
	    $(foreach run,$(POWER_RUNS),$(POWER_MODES_DIR)/$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run)))/report.json) \
	    | tee $(POWER_MODES_DIR)/power_modes.txt

# A report whose power check did not pass must be refused
power-modes-bad:
	@mkdir -p $(POWER_MODES_DIR)
	@if $(PYTHON) scripts/power_modes.py tests/cases/signoff_report_bad.json \
	        > $(POWER_MODES_DIR)/power_modes_bad.log 2>&1; then \
	    echo "power_modes passed tests/cases/signoff_report_bad.json"; exit 1; \
	fi
	@grep -q '^FAIL power_modes: ' $(POWER_MODES_DIR)/power_modes_bad.log || \
	    { cat $(POWER_MODES_DIR)/power_modes_bad.log; echo "power_modes refused tests/cases/signoff_report_bad.json for another reason"; exit 1; }
	@cat $(POWER_MODES_DIR)/power_modes_bad.log
	@echo "power_modes refused tests/cases/signoff_report_bad.json, as it must"
