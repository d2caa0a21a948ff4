# ============================================================================
#  signoff.mk          The whole sign-off and the own checks
# ============================================================================

# --record renews runs/signoff.csv, which is then committed by hand
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff

.PHONY: signoff signoff-checks

# ----------------------------------------------------------------------------
#  Configurations
# ----------------------------------------------------------------------------
# Each sign-off configuration has its own run folder. The tile is signed off
# at two speed grades from one layout, the derivative at 115 MHz only, so the
# clk period cannot tell the derivative's run from the tile's. A check that
# reads a run takes CONFIG, one or more of the layout's configurations, and
# writes under that name. GRADE=115 or 125 still names the tile's.
CONFIG_SDC_wombat_ppe     = constraints/wombat_ppe_
CONFIG_SDC_wombat_ppe_125 = constraints/wombat_ppe_125_
CONFIG_SDC_wombat_ppe_t4  = constraints/wombat_ppe_

GRADES          = 115 125
GRADE_NAME_115  = wombat_ppe
GRADE_NAME_125  = wombat_ppe_125

grade_name      = $(or $(GRADE_NAME_$(strip $(1))),$(error GRADE is '$(1)', expected one of $(GRADES)))
grade_config    = signoff/$(call grade_name,$(1)).toml
grade_run       = $(SIGNOFF_OUT)/$(call grade_name,$(1))

# $(call configs,default) is CONFIG, else the configurations of GRADE, else
# the default, each checked against LAYOUT
configs         = $(strip $(foreach config,$(or $(CONFIG),$(foreach grade,$(GRADE),$(call grade_name,$(grade))),$(1)),\
                  $(if $(filter $(config),$(LAYOUT_CONFIGS)),$(config),\
                  $(error CONFIG holds '$(config)', not one of $(LAYOUT)'s configurations: $(LAYOUT_CONFIGS)))))
config_file     = signoff/$(strip $(1)).toml
config_run      = $(SIGNOFF_OUT)/$(strip $(1))
config_args     = --config $(call config_file,$(1))

# ----------------------------------------------------------------------------
#  Whole sign-off
# ----------------------------------------------------------------------------
# The sky130 reference is a synthesized netlist with no layout. Of the
# checks, those that read only the sources and that netlist apply to it:
# the bench, coverage and mutants on its RTL, the size of the netlist, the
# bench on the netlist and the recorded figures. The others read the routed
# database. Its constraints are judged by the early run.
SKY130_CHECKS = lock,design,bench,coverage,mutants,size,gatesim,record

# The own checks run side by side, each one's output kept together. A
# layout's sign-offs run alone and one after the other before them, since
# one of their mutant benches takes most of the memory.
SIGNOFF_JOBS ?= 4

# ----------------------------------------------------------------------------
#  Parts
# ----------------------------------------------------------------------------
# make signoff runs one part for each layout and then the release checks.
# Each part also runs alone from a clean checkout (make signoff-wombat_ppe,
# make signoff-wombat_ppe_t4), so that the two can go to two sessions or
# machines. The two layouts' flows run side by side at their pinned thread
# counts before the parts. Every verdict of the command and every own check
# is run, so that one failure does not hide another; a target fails if any of
# them failed.
SIGNOFF_PARTS = $(addprefix signoff-,$(LAYOUTS))

.PHONY: $(SIGNOFF_PARTS) signoff-layout signoff-once signoff-release layout-builds

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j2 layout-builds || status=1; \
	for part in $(SIGNOFF_PARTS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$part || status=1; \
	    echo "$$part: $$(( $$(date +%s) - start )) s"; \
	done; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	exit $$status

layout-builds: $(addprefix layout-build-,$(LAYOUTS))

layout-build-%:
	$(MAKE) --no-print-directory LAYOUT=$* fw synth gds views

# The tile's part also runs the sky130 reference and the checks that read no
# layout
signoff-wombat_ppe signoff-wombat_ppe_t4: signoff-%:
	@status=0; \
	$(MAKE) --no-print-directory LAYOUT=$* fw synth gds views || exit 1; \
	$(MAKE) --no-print-directory LAYOUT=$* signoff-layout || status=1; \
	$(if $(filter wombat_ppe,$*),$(MAKE) --no-print-directory signoff-once || status=1;) \
	exit $$status

# One layout: its sign-offs, its own checks and ECO cases, its reports
signoff-layout:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(foreach config,$(LAYOUT_CONFIGS),$(SIGNOFF) run $(call config_file,$(config)) $(SIGNOFF_FLAGS) \
	    --out $(call config_run,$(config)) || status=1;) \
	$(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target signoff-checks eco-metal || status=1; \
	$(MAKE) --no-print-directory cell-kinds timing-excerpt repair-origin power-excerpt spare-picture \
	    power-groups power-modes path-classes || status=1; \
	exit $$status

# The checks that read no layout or only the tile's, with the sky130
# reference
signoff-once:
	@status=0; \
	$(SIGNOFF) run signoff/wombat_ppe_sky130.toml --only $(SKY130_CHECKS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/wombat_ppe_sky130 || status=1; \
	$(SIGNOFF) run signoff/wombat_ppe_sky130.toml --early build/synth/sky130/wombat_ppe.v \
	    --out $(SIGNOFF_OUT)/wombat_ppe_sky130.early || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target signoff-checks-once eco-cases eco-metal-bad eco-metal-hold || status=1; \
	$(MAKE) --no-print-directory repair-origin-bad power-excerpt-bad power-groups-bad power-modes-bad \
	    shift-activity-bad grade-bad run-layout-bad path-classes-bad || status=1; \
	exit $$status

# After both parts: the checks that read both layouts, and the release
# manifest of every view of both, written to build/manifest.csv
signoff-release:
	@status=0; \
	$(MAKE) --no-print-directory check-abstract-layout-bad || status=1; \
	$(MAKE) --no-print-directory LAYOUT=wombat_ppe_t4 check-abstract-layout-bad || status=1; \
	$(MAKE) --no-print-directory power-rise unit-count || status=1; \
	$(MAKE) --no-print-directory manifest-release || status=1; \
	exit $$status

# A layout's own checks, each with the bad input that it must refuse
signoff-checks: check-floorplan check-floorplan-bad \
                check-scan check-scan-bad \
                check-clocks check-clocks-bad \
                check-utilization check-utilization-bad \
                check-reset-x check-reset-x-bad \
                check-enables check-enables-bad \
                check-trace check-trace-bad \
                check-models check-models-bad \
                check-abstract \
                manifest \
                route-load-ratio route-load-ratio-bad \
                antenna-strict antenna-strict-bad \
                em-grid em-signal \
                fill-timing fill-timing-bad fill-guard-bad fill-loss

# The checks whose inputs are the same for both layouts
signoff-checks-once: check-abstract-bad manifest-bad check-manifest-bad check-manifest-layout-bad \
                     check-rst check-rst-bad port-table \
                     em-grid-bad em-signal-bad fill-density-bad fill-loss-bad \
                     unit-count-bad

# ----------------------------------------------------------------------------
#  Report excerpts for the run records
# ----------------------------------------------------------------------------
.PHONY: cell-kinds timing-excerpt repair-origin repair-origin-bad power-excerpt power-excerpt-bad spare-picture \
        power-groups power-groups-bad power-rise grade-bad run-layout-bad
cell-kinds:
	@CELL_DB=$(PNR_DIR)/final.odb $(OPENROAD) -no_splash -no_init -exit scripts/cell_kinds.tcl

# The routed tile with each spare cell marked, for the run records
spare-picture:
	@$(PYTHON) scripts/spare_picture.py $(PNR_DIR)/final.def $(PNR_DIR)/spares.png 600 2> /dev/null

# Each report names its run folder and configuration on its first line, and
# takes every configuration of the layout unless CONFIG names some
timing-excerpt:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(foreach config,$(call configs,$(LAYOUT_CONFIGS)),\
	    $(PYTHON) scripts/timing_excerpt.py $(call config_run,$(config)) --count 3 $(call config_args,$(config)) \
	        > $(CHECKS_DIR)/timing_excerpt_$(config).txt 2>&1 || status=1; \
	    cat $(CHECKS_DIR)/timing_excerpt_$(config).txt;) \
	exit $$status

# Every stage database and log of the run is read, and the netlist that
# the floorplan read, so the target starts no part of the flow.
REPAIR_ORIGIN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_STAGES="$(PNR_STAGES)" \
                $(OPENROAD) -no_splash -no_init -exit scripts/repair_origin.tcl

repair-origin:
	@kinds=$$(CELL_DB=$(PNR_DIR)/final.odb $(OPENROAD) -no_splash -no_init -exit scripts/cell_kinds.tcl) || \
	    { echo "$$kinds"; exit 1; }; \
	CELL_KINDS="$$kinds" $(REPAIR_ORIGIN)

# A count of cell-kinds that misses every repair cell must be refused
repair-origin-bad:
	@mkdir -p $(CHECKS_DIR)
	@if CELL_KINDS="$$(cat tests/cases/cell_kinds_bad.txt)" $(REPAIR_ORIGIN) \
	        > $(CHECKS_DIR)/repair_origin_bad.log 2>&1; then \
	    echo "repair_origin passed tests/cases/cell_kinds_bad.txt"; exit 1; \
	fi
	@grep -q '^FAIL cell_kinds: the table holds [0-9]* repair cells, cell-kinds counts 0$$' \
	    $(CHECKS_DIR)/repair_origin_bad.log || \
	    { cat $(CHECKS_DIR)/repair_origin_bad.log; echo "repair_origin refused tests/cases/cell_kinds_bad.txt for another reason"; exit 1; }
	@echo "repair_origin refused tests/cases/cell_kinds_bad.txt, as it must"

power-excerpt:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(foreach config,$(call configs,$(LAYOUT_CONFIGS)),\
	    $(PYTHON) scripts/power_excerpt.py $(call config_run,$(config))/report.json $(call config_args,$(config)) \
	        > $(CHECKS_DIR)/power_excerpt_$(config).txt 2>&1 || status=1; \
	    cat $(CHECKS_DIR)/power_excerpt_$(config).txt;) \
	exit $$status

# A report without the clock network's power must be refused
power-excerpt-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/power_excerpt.py tests/cases/signoff_report_bad.json \
	        > $(CHECKS_DIR)/power_excerpt_bad.log 2>&1; then \
	    echo "power_excerpt passed tests/cases/signoff_report_bad.json"; exit 1; \
	fi
	@grep -q '^FAIL power_excerpt: no figure clock_power_mw' $(CHECKS_DIR)/power_excerpt_bad.log || \
	    { cat $(CHECKS_DIR)/power_excerpt_bad.log; echo "power_excerpt refused tests/cases/signoff_report_bad.json for another reason"; exit 1; }
	@echo "power_excerpt refused tests/cases/signoff_report_bad.json, as it must"

# The tile's 115 MHz run read as its 125 MHz run, and the tile's 115 MHz run
# read as the derivative's, which has the same clk period, must be refused.
# Both read only the tile's run, so they take no LAYOUT.
GRADE_BAD_RUN = $(SIGNOFF_OUT)/wombat_ppe

grade-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/power_excerpt.py $(GRADE_BAD_RUN)/report.json --config signoff/wombat_ppe_125.toml \
	        > $(CHECKS_DIR)/grade_bad.log 2>&1; then \
	    echo "power_excerpt took $(GRADE_BAD_RUN) for wombat_ppe_125's run"; exit 1; \
	fi
	@grep -q "^FAIL power_excerpt: $(GRADE_BAD_RUN) was signed off with clk at 8.695 ns, not wombat_ppe_125's 8 ns$$" \
	    $(CHECKS_DIR)/grade_bad.log || \
	    { cat $(CHECKS_DIR)/grade_bad.log; echo "power_excerpt refused $(GRADE_BAD_RUN) for another reason"; exit 1; }
	@echo "power_excerpt refused $(GRADE_BAD_RUN) as wombat_ppe_125's run, as it must"

run-layout-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/power_excerpt.py $(GRADE_BAD_RUN)/report.json --config signoff/wombat_ppe_t4.toml \
	        > $(CHECKS_DIR)/run_layout_bad.log 2>&1; then \
	    echo "power_excerpt took $(GRADE_BAD_RUN) for wombat_ppe_t4's run"; exit 1; \
	fi
	@grep -q "^FAIL power_excerpt: $(GRADE_BAD_RUN) judged build/pnr/final.odb, the layout of wombat_ppe and wombat_ppe_125, not wombat_ppe_t4's build/wombat_ppe_t4/pnr/final.odb$$" \
	    $(CHECKS_DIR)/run_layout_bad.log || \
	    { cat $(CHECKS_DIR)/run_layout_bad.log; echo "power_excerpt refused $(GRADE_BAD_RUN) for another reason"; exit 1; }
	@echo "power_excerpt refused $(GRADE_BAD_RUN) as wombat_ppe_t4's run, as it must"

# Sign-off power by register group and by unit, for the run records
power-groups:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(foreach config,$(call configs,$(LAYOUT_CONFIGS)),\
	    $(PYTHON) scripts/power_groups.py $(call config_run,$(config)) $(call config_args,$(config)) \
	        --tsv $(CHECKS_DIR)/power_groups_$(config).tsv --rst $(CHECKS_DIR)/power_groups_$(config).rst \
	        > $(CHECKS_DIR)/power_groups_$(config).txt 2>&1 || status=1; \
	    cat $(CHECKS_DIR)/power_groups_$(config).txt;) \
	exit $$status

# The derivative's power less the tile's at 115 MHz, by unit and register
# group, from the tables that power-groups wrote for each
POWER_RISE_BASE  ?= wombat_ppe
# Each configuration's tables lie in the checks folder of its layout
config_checks = $(LAYOUT_BUILD_$(firstword $(foreach layout,$(LAYOUTS),$(if $(filter $(1),$(LAYOUT_CONFIGS_$(layout))),$(layout)))))/checks
POWER_RISE_OTHER ?= wombat_ppe_t4

power-rise:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/power_groups.py --rise $(call config_checks,$(POWER_RISE_BASE))/power_groups_$(POWER_RISE_BASE).tsv \
	    $(call config_checks,$(POWER_RISE_OTHER))/power_groups_$(POWER_RISE_OTHER).tsv \
	    > $(CHECKS_DIR)/power_rise_$(POWER_RISE_OTHER).txt 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/power_rise_$(POWER_RISE_OTHER).txt; \
	exit $$status

# A table cut short must be refused
power-groups-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/power_groups.py $(call config_run,wombat_ppe) --instances tests/cases/power_groups_bad.tsv \
	        > $(CHECKS_DIR)/power_groups_bad.log 2>&1; then \
	    echo "power_groups passed tests/cases/power_groups_bad.tsv"; exit 1; \
	fi
	@grep -q '^FAIL power_groups: tests/cases/power_groups_bad.tsv:[0-9]*: unparsed line' $(CHECKS_DIR)/power_groups_bad.log || \
	    { cat $(CHECKS_DIR)/power_groups_bad.log; echo "power_groups refused tests/cases/power_groups_bad.tsv for another reason"; exit 1; }
	@echo "power_groups refused tests/cases/power_groups_bad.tsv, as it must"

# ----------------------------------------------------------------------------
#  Setup path classes
# ----------------------------------------------------------------------------
# Paths under PATHS_BOUND at the slow corner of a sign-off run, one per
# endpoint, grouped by launching and capturing register. The tile is read
# at its faster grade, the derivative at its own 115 MHz, each 0.3 ns over
# its setup bar.
PATHS_CONFIG_wombat_ppe    = wombat_ppe_125
PATHS_CONFIG_wombat_ppe_t4 = wombat_ppe_t4
PATHS_BOUND_wombat_ppe     = 0.3
PATHS_BOUND_wombat_ppe_t4  = 0.65
PATHS_BOUND  ?= $(PATHS_BOUND_$(LAYOUT))
PATHS_CORNER  = slow_1p08V_125C

.PHONY: path-classes path-classes-bad
path-classes:
	@mkdir -p $(CHECKS_DIR)
	@$(foreach config,$(call configs,$(PATHS_CONFIG_$(LAYOUT))),\
	$(PYTHON) scripts/signoff_run.py --run $(call config_run,$(config)) $(call config_args,$(config)) \
	    > $(CHECKS_DIR)/path_classes_$(config).txt || { cat $(CHECKS_DIR)/path_classes_$(config).txt; exit 1; }; \
	for mode in func bist; do \
	    PATHS_RUN=$(call config_run,$(config)) PATHS_MODE=$$mode PATHS_CORNER=$(PATHS_CORNER) \
	    PATHS_SDC=$(CONFIG_SDC_$(config))$$mode.sdc PATHS_BOUND=$(PATHS_BOUND) \
	    PATHS_OUTPUT=$(CHECKS_DIR)/path_classes_$(config)_$$mode.rpt \
	        $(OPENROAD) -no_splash -no_init -exit scripts/path_classes.tcl > $(CHECKS_DIR)/path_classes_$(config)_$$mode.log 2>&1; \
	    grep -q '^end$$' $(CHECKS_DIR)/path_classes_$(config)_$$mode.log || \
	        { tail -5 $(CHECKS_DIR)/path_classes_$(config)_$$mode.log; echo "FAIL path_classes: session $(config) $$mode stopped"; exit 1; }; \
	    $(PYTHON) scripts/path_classes.py $(CHECKS_DIR)/path_classes_$(config)_$$mode.rpt \
	        --label "$(call config_run,$(config)) $$mode slow, under $(PATHS_BOUND) ns:" \
	        >> $(CHECKS_DIR)/path_classes_$(config).txt || { cat $(CHECKS_DIR)/path_classes_$(config).txt; exit 1; }; \
	done; \
	cat $(CHECKS_DIR)/path_classes_$(config).txt;)

# A report cut inside its last path must be refused
path-classes-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/path_classes.py tests/cases/path_classes_bad.rpt > $(CHECKS_DIR)/path_classes_bad.log 2>&1; then \
	    echo "path_classes passed tests/cases/path_classes_bad.rpt"; exit 1; \
	fi
	@grep -q '^FAIL path_classes: tests/cases/path_classes_bad.rpt: the last path has no slack' $(CHECKS_DIR)/path_classes_bad.log || \
	    { cat $(CHECKS_DIR)/path_classes_bad.log; echo "path_classes refused tests/cases/path_classes_bad.rpt for another reason"; exit 1; }
	@echo "path_classes refused tests/cases/path_classes_bad.rpt, as it must"
