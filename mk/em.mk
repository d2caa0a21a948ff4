# ============================================================================
#  em.mk               Electromigration of the supply grid and busy nets
# ============================================================================

# The tile's 125 MHz configuration draws its higher currents, so it is the
# one judged; the derivative is judged at its own 115 MHz. CONFIG names one
# configuration of the layout, whose outputs go to a folder of its own.
EM_CONFIG_wombat_ppe    = wombat_ppe_125
EM_CONFIG_wombat_ppe_t4 = wombat_ppe_t4

EM_DIR       ?= build/em
EM_NAME       = $(call configs,$(EM_CONFIG_$(LAYOUT)))
EM_WORK       = $(EM_DIR)/$(EM_NAME)
EM_SIGNOFF    = $(call config_run,$(EM_NAME))
EM_CONFIG     = $(call config_file,$(EM_NAME))
EM_DB        ?= $(PNR_DIR)/final.odb
EM_DEF       ?= $(PNR_DIR)/final.def
EM_CORNER    ?= fast
EM_WINDOWS   ?= 8
EM_BUSIEST   ?= 100
EM_PARALLEL  ?= 2
EM_CLOCK_TARGET ?= 0.9
EM_LEF        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: em-grid em-grid-bad em-signal em-signal-bad em-windows clock-current-ratio

# The sign-off's folder and the database are no prerequisites, so that a
# check never starts the flow. A missing file fails the check, and so does
# a run of another configuration or of another database.
define em_inputs
	@test $(words $(EM_NAME)) = 1 || { echo "FAIL $(2): CONFIG must name one configuration, not '$(EM_NAME)'"; exit 1; }
	@for file in $(1); do \
	    test -f $$file || { echo "FAIL $(2): no $$file"; exit 1; }; \
	done
	@mkdir -p $(EM_WORK)
	@$(PYTHON) scripts/signoff_run.py --run $(EM_SIGNOFF) --config $(EM_CONFIG) --database $(EM_DB) \
	    > $(EM_WORK)/$(2).run || { sed 's/^FAIL signoff_run:/FAIL $(2):/' $(EM_WORK)/$(2).run; exit 1; }
endef

# ----------------------------------------------------------------------------
#  Workload power by window
# ----------------------------------------------------------------------------
# The sign-off's power over each eighth of the workload, EM_PARALLEL runs
# at a time, each at one thread and in a folder of its own
em-windows:
	$(call em_inputs,$(EM_SIGNOFF)/report.json $(EM_CONFIG),em_windows)
	@rm -rf $(EM_WORK)/windows
	@mkdir -p $(EM_WORK)
	@$(PYTHON) scripts/em_windows.py $(EM_CONFIG) --run $(EM_SIGNOFF) \
	    --work $(EM_WORK)/windows --windows $(EM_WINDOWS) --parallel $(EM_PARALLEL) --signoff $(SIGNOFF) \
	    > $(EM_WORK)/windows.log 2>&1; \
	status=$$?; \
	cat $(EM_WORK)/windows.log; \
	exit $$status

# ----------------------------------------------------------------------------
#  Supply grid
# ----------------------------------------------------------------------------
# The sign-off's currents are at the typical corner. They are scaled by the
# power at EM_CORNER, or of the busiest window if that is higher, over the
# typical power, both from the sign-off's activity on the final database.
EM_POWER = EM_DB=$(EM_DB) EM_WORK=$(EM_WORK) EM_PORTS=$(EM_SIGNOFF)/power/ports.sdc \
           EM_ACTIVITY=$(EM_SIGNOFF)/activity/activity.tcl

em-grid: em-windows
	$(call em_inputs,$(EM_DB) $(EM_SIGNOFF)/report.json $(EM_SIGNOFF)/ir/VDD.current.csv \
	    $(EM_SIGNOFF)/ir/VSS.current.csv $(EM_SIGNOFF)/power/ports.sdc $(EM_SIGNOFF)/activity/activity.tcl,em_grid)
	@rm -f $(EM_WORK)/power_typ.log $(EM_WORK)/power_$(EM_CORNER).log $(EM_WORK)/shapes.txt
	@$(EM_POWER) EM_CORNER=typ EM_SPEF=$$(ls $(EM_SIGNOFF)/parasitics/typ_*.spef) \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/em_power.tcl > $(EM_WORK)/power_typ.log 2>&1 & \
	$(EM_POWER) EM_CORNER=$(EM_CORNER) EM_SPEF=$$(ls $(EM_SIGNOFF)/parasitics/$(EM_CORNER)_*.spef) \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/em_power.tcl > $(EM_WORK)/power_$(EM_CORNER).log 2>&1; \
	wait
	@EM_DB=$(EM_DB) EM_SHAPES=$(EM_WORK)/shapes.txt $(OPENROAD) -no_splash -no_init -threads 1 -exit \
	    scripts/em_grid_shapes.tcl > $(EM_WORK)/shapes.log 2>&1 || { cat $(EM_WORK)/shapes.log; exit 1; }
	@$(PYTHON) scripts/em_grid.py $(EM_SIGNOFF)/ir --run $(EM_SIGNOFF) --config $(EM_CONFIG) \
	    --shapes $(EM_WORK)/shapes.txt --lef $(EM_LEF) \
	    --power-typ $(EM_WORK)/power_typ.log --power-worst $(EM_WORK)/power_$(EM_CORNER).log \
	    --report $(EM_SIGNOFF)/report.json --windows $(EM_WINDOWS) \
	    $$(for report in $(EM_WORK)/windows/window*/report.json; do echo --window $$report; done) \
	    --json $(EM_WORK)/grid.json > $(EM_WORK)/grid.rpt 2>&1; \
	status=$$?; \
	cat $(EM_WORK)/grid.rpt; \
	grep -q '^PASS em_grid:' $(EM_WORK)/grid.rpt && exit $$status; \
	exit 1

# A Metal5 strap that holds at the fast corner's factor but not at the
# busiest window's, and a Via1 array over its limit, must be refused, while
# a Metal1 rail at half its limit stands
EM_BAD_DIR = $(EM_DIR)/bad

em-grid-bad:
	@rm -rf $(EM_BAD_DIR)/grid
	@$(PYTHON) tests/cases/em_grid_bad.py $(EM_BAD_DIR)/grid
	@if $(PYTHON) scripts/em_grid.py $(EM_BAD_DIR)/grid/ir --shapes $(EM_BAD_DIR)/grid/shapes.txt --lef $(EM_LEF) \
	        --power-typ $(EM_BAD_DIR)/grid/power_typ.log --power-worst $(EM_BAD_DIR)/grid/power_fast.log \
	        --report $(EM_BAD_DIR)/grid/report.json --windows 1 --window $(EM_BAD_DIR)/grid/window.json \
	        > $(EM_BAD_DIR)/grid.rpt 2>&1; then \
	    cat $(EM_BAD_DIR)/grid.rpt; echo "em_grid passed tests/cases/em_grid_bad.py"; exit 1; \
	fi
	@cat $(EM_BAD_DIR)/grid.rpt
	@grep -q '^scale 1.200: busiest window' $(EM_BAD_DIR)/grid.rpt || \
	    { echo "em_grid did not take the busiest window's factor"; exit 1; }
	@grep -q '^FAIL em_grid: VDD Metal5 1.080 of the limit' $(EM_BAD_DIR)/grid.rpt || \
	    { echo "em_grid did not refuse the Metal5 strap"; exit 1; }
	@grep -q '^FAIL em_grid: VSS Via1 5 cuts 1.320 of the limit' $(EM_BAD_DIR)/grid.rpt || \
	    { echo "em_grid did not refuse the Via1 array"; exit 1; }
	@! grep -q '^FAIL em_grid: .* Metal1 ' $(EM_BAD_DIR)/grid.rpt || \
	    { echo "em_grid refused the sound Metal1 rail"; exit 1; }
	@grep -q '^FAIL em_grid: 2 wires and vias over' $(EM_BAD_DIR)/grid.rpt || \
	    { echo "em_grid refused tests/cases/em_grid_bad.py for another reason"; exit 1; }
	@echo "em_grid refused tests/cases/em_grid_bad.py, as it must"

# ----------------------------------------------------------------------------
#  Clock nets and the busiest signal nets
# ----------------------------------------------------------------------------
em-signal:
	$(call em_inputs,$(EM_DB) $(EM_DEF) $(EM_SIGNOFF)/power/mode.sdc $(EM_SIGNOFF)/activity/activity.tcl,em_signal)
	@mkdir -p $(EM_WORK)
	@rm -f $(EM_WORK)/nets.tsv
	@EM_DB=$(EM_DB) EM_CORNER=$(EM_CORNER) EM_BUSIEST=$(EM_BUSIEST) EM_NETS=$(EM_WORK)/nets.tsv \
	    EM_SPEF=$$(ls $(EM_SIGNOFF)/parasitics/$(EM_CORNER)_*.spef) EM_SDC=$(EM_SIGNOFF)/power/mode.sdc \
	    EM_ACTIVITY=$(EM_SIGNOFF)/activity/activity.tcl \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/em_signal_nets.tcl > $(EM_WORK)/nets.log 2>&1 || \
	    { grep -v WARNING $(EM_WORK)/nets.log; exit 1; }
	@$(PYTHON) scripts/em_signal.py $(EM_WORK)/nets.tsv --run $(EM_SIGNOFF) --config $(EM_CONFIG) \
	    --def $(EM_DEF) --lef $(EM_LEF) \
	    --signal-nets $(EM_BUSIEST) --clock-target $(EM_CLOCK_TARGET) --json $(EM_WORK)/signal.json > $(EM_WORK)/signal.rpt 2>&1; \
	status=$$?; \
	cat $(EM_WORK)/signal.rpt; \
	grep -q '^PASS em_signal:' $(EM_WORK)/signal.rpt && exit $$status; \
	exit 1

# A clock net whose RMS current overloads its Metal1 wire and a signal net
# that overloads its single TopVia1 must be refused, while a light net stands
em-signal-bad:
	@mkdir -p $(EM_BAD_DIR)
	@if $(PYTHON) scripts/em_signal.py tests/cases/em_signal_bad.tsv --def tests/cases/em_signal_bad.def \
	        --lef $(EM_LEF) --signal-nets 2 > $(EM_BAD_DIR)/signal.rpt 2>&1; then \
	    cat $(EM_BAD_DIR)/signal.rpt; echo "em_signal passed tests/cases/em_signal_bad.tsv"; exit 1; \
	fi
	@cat $(EM_BAD_DIR)/signal.rpt
	@grep -q '^FAIL em_signal: clock net clk_heavy .* mA rms in Metal1 0.16 um$$' $(EM_BAD_DIR)/signal.rpt || \
	    { echo "em_signal did not refuse clk_heavy for its RMS current on its Metal1 wire"; exit 1; }
	@grep -q '^FAIL em_signal: signal net data_heavy .* in TopVia1 1 cut$$' $(EM_BAD_DIR)/signal.rpt || \
	    { echo "em_signal did not refuse data_heavy on its TopVia1"; exit 1; }
	@! grep -q '^FAIL em_signal: .* data_light ' $(EM_BAD_DIR)/signal.rpt || \
	    { echo "em_signal refused the sound net data_light"; exit 1; }
	@grep -q '^FAIL em_signal: 2 nets over' $(EM_BAD_DIR)/signal.rpt || \
	    { echo "em_signal refused tests/cases/em_signal_bad.tsv for another reason"; exit 1; }
	@echo "em_signal refused tests/cases/em_signal_bad.tsv, as it must"

# ----------------------------------------------------------------------------
#  Routed clock current against the tree estimate
# ----------------------------------------------------------------------------
# The ratio of each clock net's routed current to the estimate that the
# tree stage steps its drivers by, for the threshold of flow/cts.tcl
clock-current-ratio:
	$(call em_inputs,$(PNR_DIR)/reports/7_clock_current.tsv $(EM_WORK)/signal.json,clock_current_ratio)
	@$(PYTHON) scripts/clock_current_ratio.py $(PNR_DIR)/reports/7_clock_current.tsv $(EM_WORK)/signal.json
