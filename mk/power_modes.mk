# ============================================================================
#  power_modes.mk      Power of the final netlist by mode and corner
# ============================================================================

POWER_MODES_DIR ?= build/power_modes
SHIFT_DIR       ?= $(LAYOUT_BUILD)/power_modes/shift

# mode, bench run, corner and bench period, one sign-off power run each beside
# the configuration's own (func, workload, typical). A period of "grade" keeps
# the configuration's own clock. The test_mode run is timed at the tester's 40 ns, since
# the shift mode signs off scan_clk at that period. A bench field that starts
# with + is given as plusargs: the bench's bist run also holds bist_halt,
# whose 33 BIST entries are no march activity.
POWER_RUNS = func:workload:slow_1p08V_125C:grade \
             func:workload:fast_1p32V_m40C:grade \
             bist:+test=bist:typ_1p20V_25C:grade \
             shift:test_mode:typ_1p20V_25C:40

.PHONY: power-modes power-modes-bad shift-activity shift-activity-bad

# ----------------------------------------------------------------------------
#  Activity of a scan shift
# ----------------------------------------------------------------------------
# The bench never raises scan_en, so the shift's activity comes from the own
# simulation of all eight chains shifting random data at 40 ns
shift-activity:
	@mkdir -p $(SHIFT_DIR)
	@$(PYTHON) scripts/shift_activity.py $(SCAN_NETLIST) --work $(SHIFT_DIR) --threads $(CHECK_THREADS) \
	    > $(SHIFT_DIR)/activity.rpt 2>&1; \
	status=$$?; \
	cat $(SHIFT_DIR)/activity.rpt; \
	grep -q '^PASS shift_activity:' $(SHIFT_DIR)/activity.rpt && exit $$status; \
	exit 1

# An activity file in which three scan flops never toggle and one is
# missing must be refused
shift-activity-bad:
	@mkdir -p $(SHIFT_DIR)
	@$(PYTHON) tests/cases/shift_activity_bad.py $(SHIFT_DIR)/activity_bad.saif
	@if $(PYTHON) scripts/shift_activity.py tests/cases/scan_shift_bad.v --activity $(SHIFT_DIR)/activity_bad.saif \
	        > $(SHIFT_DIR)/activity_bad.rpt 2>&1; then \
	    cat $(SHIFT_DIR)/activity_bad.rpt; echo "shift_activity passed tests/cases/shift_activity_bad.py"; exit 1; \
	fi
	@cat $(SHIFT_DIR)/activity_bad.rpt
	@grep -q '^FAIL shift_activity: 3 of 15 scan flops never toggle, first f2b, f5a, f5b$$' $(SHIFT_DIR)/activity_bad.rpt || \
	    { echo "shift_activity did not refuse the three still flops"; exit 1; }
	@grep -q '^FAIL shift_activity: 1 of 15 scan flops have no activity, first f6b$$' $(SHIFT_DIR)/activity_bad.rpt || \
	    { echo "shift_activity did not refuse the flop missing from the activity"; exit 1; }
	@echo "shift_activity refused tests/cases/shift_activity_bad.py, as it must"

# ----------------------------------------------------------------------------
#  Power by mode and corner, for each configuration
# ----------------------------------------------------------------------------
# Each configuration's four sign-off power runs go side by side at one thread
# each, in its own folder. The shift's own figure is then OpenSTA's on the
# configuration's run, with that run's Liberty and typical SPEF, its shift
# SDC and the layout's simulated activity.
define power_modes_config
	@mkdir -p $(POWER_MODES_DIR)/$(1)
	@$(PYTHON) scripts/signoff_run.py --run $(call config_run,$(1)) $(call config_args,$(1)) --database $(PNR_DIR)/final.odb \
	    > $(POWER_MODES_DIR)/$(1)/run.txt || { sed 's/^FAIL signoff_run:/FAIL power_modes:/' $(POWER_MODES_DIR)/$(1)/run.txt; exit 1; }
	@status=0; pids=; \
	for run in $(POWER_RUNS); do \
	    mode=$${run%%:*}; rest=$${run#*:}; bench=$${rest%%:*}; rest=$${rest#*:}; \
	    corner=$${rest%%:*}; period=$${rest#*:}; name=$${mode}_$${corner}; \
	    case $$bench in +*) workload=$$bench;; *) workload="test=$$bench";; esac; test $$period = grade || workload="$$workload +period_ns=$$period"; \
	    { echo 'include = "$(call config_file,$(1))"'; \
	      echo "name = \"$(1)_power_$$name\""; echo; \
	      echo '[power]'; echo "mode = \"$$mode\""; echo "workload = \"$$workload\""; \
	      echo "corner = \"$$corner\""; } > $(POWER_MODES_DIR)/$(1)/$$name.toml; \
	    $(SIGNOFF) run $(POWER_MODES_DIR)/$(1)/$$name.toml --only power -j 1 \
	        --out $(POWER_MODES_DIR)/$(1)/$$name > $(POWER_MODES_DIR)/$(1)/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(POWER_MODES_DIR)/$(1)/*.log; exit 1; }
	@rm -f $(POWER_MODES_DIR)/$(1)/shift_own.json
	@SHIFT_RUN=$(call config_run,$(1)) SHIFT_SDC=$(CONFIG_SDC_$(1))shift.sdc \
	    SHIFT_ACTIVITY=$(SHIFT_DIR)/activity.saif SHIFT_REPORT=$(POWER_MODES_DIR)/$(1)/shift_own.json \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/shift_power.tcl \
	    > $(POWER_MODES_DIR)/$(1)/shift_own.log 2>&1 || { grep -v WARNING $(POWER_MODES_DIR)/$(1)/shift_own.log; exit 1; }
	@$(PYTHON) scripts/power_modes.py $(call config_run,$(1))/report.json \
	    $(foreach run,$(POWER_RUNS),$(POWER_MODES_DIR)/$(1)/$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run)))/report.json) \
	    --run $(call config_run,$(1)) $(call config_args,$(1)) \
	    --shift-activity $(SHIFT_DIR)/activity.rpt --shift-log $(POWER_MODES_DIR)/$(1)/shift_own.log \
	    --shift-power $(POWER_MODES_DIR)/$(1)/shift_own.json \
	    > $(POWER_MODES_DIR)/$(1)/power_modes.txt 2>&1; \
	status=$$?; \
	cat $(POWER_MODES_DIR)/$(1)/power_modes.txt; \
	exit $$status

endef

power-modes: shift-activity
	$(foreach config,$(call configs,$(LAYOUT_CONFIGS)),$(call power_modes_config,$(config)))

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
