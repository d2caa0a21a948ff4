# ============================================================================
#  pnr.mk              Floorplan to GDS, IHP SG13G2
# ============================================================================

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/ihp/wombat_ppe.v
# The tile is closed at its faster grade, 125 MHz, and signed off at both;
# the derivative is closed at 115 MHz
PNR_SDC     ?= $(LAYOUT_SDC_$(LAYOUT))
PNR_SDC_ALL  = $(filter-out %sky130.sdc,$(sort $(wildcard constraints/*.sdc)))

PNR_STAGES   = 1_floorplan 2_scan 3_pdn 4_place_global 5_place_detail \
               6_scan_stitch 7_cts 8_route_global 9_route_detail 10_eco 11_fill

# Margin overrides for trial runs. Left empty, the values of flow/common.tcl
# hold. A value that is set enters every stamp, so the stages rerun.
# The derivative's setup margin and clock tree settings are its own
# (Makefile, layouts).
ROUTE_SLEW_MARGIN  ?=
ROUTE_CAP_MARGIN   ?=
SETUP_MARGIN       ?= $(LAYOUT_SETUP_MARGIN_$(LAYOUT))
MACRO_TAP_REPEATER ?= $(LAYOUT_TAP_REPEATER_$(LAYOUT))
CLOCK_SPLIT        ?= $(LAYOUT_CLOCK_SPLIT_$(LAYOUT))
PNR_OVERRIDES = $(if $(ROUTE_SLEW_MARGIN),ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN)) \
                $(if $(ROUTE_CAP_MARGIN),ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN)) \
                $(if $(SETUP_MARGIN),SETUP_MARGIN=$(SETUP_MARGIN)) \
                $(if $(MACRO_TAP_REPEATER),MACRO_TAP_REPEATER=$(MACRO_TAP_REPEATER)) \
                $(if $(CLOCK_SPLIT),CLOCK_SPLIT=$(CLOCK_SPLIT))

# ----------------------------------------------------------------------------
#  Stage scripts and inputs
# ----------------------------------------------------------------------------
PNR_SCRIPT_1_floorplan    = flow/floorplan.tcl
PNR_SCRIPT_2_scan         = flow/scan.tcl
PNR_SCRIPT_3_pdn          = flow/pdn.tcl
PNR_SCRIPT_4_place_global = flow/place_global.tcl
PNR_SCRIPT_5_place_detail = flow/place_detail.tcl
PNR_SCRIPT_6_scan_stitch  = flow/scan_stitch.tcl
PNR_SCRIPT_7_cts          = flow/cts.tcl
PNR_SCRIPT_8_route_global = flow/route_global.tcl
PNR_SCRIPT_9_route_detail = flow/route_detail.tcl
PNR_SCRIPT_10_eco         = flow/eco.tcl
PNR_SCRIPT_11_fill        = flow/fill.tcl

# Procedures that a stage sources besides common.tcl
PNR_SOURCES_4_place_global = flow/spares.tcl
PNR_SOURCES_8_route_global = flow/macro_antennas.tcl

PNR_INPUT_1_floorplan     = $(PNR_NETLIST)
PNR_INPUT_2_scan          = $(PNR_DIR)/1_floorplan.odb
PNR_INPUT_3_pdn           = $(PNR_DIR)/2_scan.odb
PNR_INPUT_4_place_global  = $(PNR_DIR)/3_pdn.odb
PNR_INPUT_5_place_detail  = $(PNR_DIR)/4_place_global.odb
PNR_INPUT_6_scan_stitch   = $(PNR_DIR)/5_place_detail.odb
PNR_INPUT_7_cts           = $(PNR_DIR)/6_scan_stitch.odb
PNR_INPUT_8_route_global  = $(PNR_DIR)/7_cts.odb
PNR_INPUT_9_route_detail  = $(PNR_DIR)/8_route_global.odb
PNR_INPUT_10_eco          = $(PNR_DIR)/9_route_detail.odb
PNR_INPUT_11_fill         = $(PNR_DIR)/10_eco.odb

.PHONY: floorplan scan pdn place_global place_detail place pnr-inputs
.PHONY: scan_stitch cts route_global route_detail route eco fill gds
floorplan:    $(PNR_DIR)/1_floorplan.odb
scan:         $(PNR_DIR)/2_scan.odb
pdn:          $(PNR_DIR)/3_pdn.odb
place_global: $(PNR_DIR)/4_place_global.odb
place_detail: $(PNR_DIR)/5_place_detail.odb
place:        place_detail
scan_stitch:  $(PNR_DIR)/6_scan_stitch.odb
cts:          $(PNR_DIR)/7_cts.odb
route_global: $(PNR_DIR)/8_route_global.odb
route_detail: $(PNR_DIR)/9_route_detail.odb
route:        route_detail
eco:          $(PNR_DIR)/10_eco.odb
fill:         $(PNR_DIR)/11_fill.odb
gds:          $(PNR_DIR)/final.gds

.PRECIOUS: $(PNR_DIR)/%.sha1 $(PNR_DIR)/%.odb

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, never for a date.
# The stamp of a stage waits for the database of the stage before it.
$(foreach stage,$(PNR_STAGES),$(eval $(PNR_DIR)/$(stage).sha1: $(PNR_INPUT_$(stage))))

$(PNR_DIR)/%.sha1: pnr-inputs
	@mkdir -p $(@D)
	@{ $(OPENROAD) -version; \
	   echo "threads $(FLOW_THREADS) sdc $(PNR_SDC)"; \
	   $(if $(strip $(PNR_OVERRIDES)),echo "overrides $(strip $(PNR_OVERRIDES))";) \
	   sha1sum $(PNR_SCRIPT_$*) $(PNR_SOURCES_$*) flow/common.tcl flow/rc_table.tcl flow/picture.py $(PNR_SDC_ALL) $(PNR_INPUT_$*); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
#  Stages
# ----------------------------------------------------------------------------
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sha1
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@start=$$(date +%s); \
	PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) $(PNR_OVERRIDES) \
	$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) -log $(PNR_DIR)/logs/$*.log $(PNR_SCRIPT_$*) \
	    > $(PNR_DIR)/logs/$*.out 2>&1 || { tail -20 $(PNR_DIR)/logs/$*.out; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" > $(PNR_DIR)/reports/$*.runtime; \
	cat $(PNR_DIR)/reports/$*.runtime
	$(PYTHON) flow/picture.py $(PNR_DIR)/$*.def $(PNR_DIR)/$*.png 600 > /dev/null

# ----------------------------------------------------------------------------
#  Final views and stream
# ----------------------------------------------------------------------------
# The fill stage writes the final database, DEF and netlists beside its own
# checkpoint. This rule keeps them off the stage pattern above.
PNR_FINAL = $(addprefix $(PNR_DIR)/final,.odb .def .v _pg.v)

$(PNR_FINAL): $(PNR_DIR)/11_fill.odb
	@test -f $@

# The stream fails on an empty cell, a lost via or a pin without its shape
# and label. The library and every cell take the commit date.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/stream.py $(PNR_DIR)/fill_guard.txt $(PNR_DIR)/source_date
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	SOURCE_DATE_EPOCH=$(SOURCE_DATE_EPOCH) \
	$(PYTHON) flow/stream.py $(PNR_DIR)/final.def $(PNR_DIR)/final_partial.gds $(PNR_DIR)/fill_guard.txt \
	    > $(PNR_DIR)/reports/11_stream.rpt 2> $(PNR_DIR)/logs/stream.log \
	    || { cat $(PNR_DIR)/reports/11_stream.rpt; exit 1; }
	@mv $(PNR_DIR)/final_partial.gds $@
	@cat $(PNR_DIR)/reports/11_stream.rpt

# ----------------------------------------------------------------------------
#  Fill guard
# ----------------------------------------------------------------------------
# The chip fills over the tile at a density that costs the long setup paths
# more than their slack, so the stream draws fill exclusion around the wires
# of the nets on setup paths under FILL_GUARD_SLACK at the slow corner, and of
# the nets at FILL_GUARD_LIMIT of a slew or load limit or more, from the
# flow's own extraction of the final database.
#
# The guard is built on the 125 MHz constraints (8.0 ns), whose bar of zero
# also covers the 115 MHz bar of 0.35 ns, since every path timed at the core
# period has 0.695 ns more there. The bound is that bar plus the largest loss
# of one endpoint under fill made without a guard, 0.797 ns in shift and
# 0.752 ns in func and bist (run 18's database at 8.0 ns, slow corner),
# rounded up.
#
# The derivative is closed at 115 MHz, so its guard is built on its own
# 115 MHz constraints. Its bound is the 0.35 ns bar plus its own largest loss
# of one endpoint under fill made without a guard, 0.654 ns in func and bist
# and 0.582 ns in shift (its first routed database, slow corner), rounded
# up. make fill-loss holds every layout's bound to that sum.
FILL_GUARD_WORK   = $(PNR_DIR)/fill_guard
FILL_GUARD_SDC_wombat_ppe      = constraints/wombat_ppe_125_
FILL_GUARD_SDC_wombat_ppe_t4   = constraints/wombat_ppe_
FILL_GUARD_SLACK_wombat_ppe    = 0.80
FILL_GUARD_SLACK_wombat_ppe_t4 = 1.01
FILL_GUARD_SDC    = $(FILL_GUARD_SDC_$(LAYOUT))
FILL_GUARD_SLACK ?= $(FILL_GUARD_SLACK_$(LAYOUT))
FILL_GUARD_LIMIT ?= 0.8
FILL_GUARD_HALO  ?= 2.0

$(PNR_DIR)/fill_guard.sha1: $(PNR_DIR)/final.odb pnr-inputs
	@{ $(OPENROAD) -version; \
	   echo "slack $(FILL_GUARD_SLACK) limit $(FILL_GUARD_LIMIT) halo $(FILL_GUARD_HALO) modes $(FILL_MODES) sdc $(FILL_GUARD_SDC)"; \
	   sha1sum scripts/fill_guard.tcl scripts/fill_extract.tcl scripts/fill_timing.tcl flow/common.tcl flow/rc_table.tcl \
	       $(PNR_SDC_ALL) $(PNR_DIR)/final.odb; \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/fill_guard.txt: $(PNR_DIR)/fill_guard.sha1
	@rm -rf $(FILL_GUARD_WORK)
	@mkdir -p $(FILL_GUARD_WORK)
	cp $(PNR_DIR)/final.odb $(FILL_GUARD_WORK)/plain.odb
	FILL_DB=$(FILL_GUARD_WORK)/plain.odb FILL_SPEF=$(FILL_GUARD_WORK)/plain \
	$(OPENROAD) -no_init -exit -threads 1 -log $(FILL_GUARD_WORK)/extract.log scripts/fill_extract.tcl \
	    > $(FILL_GUARD_WORK)/extract.out 2>&1 || { tail -20 $(FILL_GUARD_WORK)/extract.out; exit 1; }

# Timing and nets of each mode, one thread each
	echo "$(FILL_MODES)" | xargs -n 1 -P $(words $(FILL_MODES)) sh -c \
	    'FILL_MODE=$$0 FILL_CORNER=slow FILL_VARIANT=plain FILL_DB=$(FILL_GUARD_WORK)/plain.odb \
	     FILL_SPEF=$(FILL_GUARD_WORK)/plain_slow.spef FILL_SDC=$(FILL_GUARD_SDC)$$0.sdc \
	     FILL_OUTPUT=$(FILL_GUARD_WORK)/$$0 FILL_GUARD_SLACK=$(FILL_GUARD_SLACK) FILL_GUARD_LIMIT=$(FILL_GUARD_LIMIT) \
	     $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_GUARD_WORK)/$$0.log scripts/fill_timing.tcl \
	         > $(FILL_GUARD_WORK)/$$0.out 2>&1 || { echo "FAIL fill_guard: session $$0 stopped"; exit 1; }'
	@for mode in $(FILL_MODES); do \
	    grep -q '^end$$' $(FILL_GUARD_WORK)/$$mode.nets && test -f $(FILL_GUARD_WORK)/$$mode.guard || \
	        { echo "FAIL fill_guard: $$mode ends early"; exit 1; }; \
	done
	@grep -H '^guard_paths' $(FILL_GUARD_WORK)/*.nets

# Wires of those nets, grown by the halo
	FILL_DB=$(PNR_DIR)/final.odb FILL_GUARD_LISTS="$(addprefix $(FILL_GUARD_WORK)/,$(addsuffix .guard,$(FILL_MODES)))" \
	FILL_GUARD_OUTPUT=$(FILL_GUARD_WORK)/fill_guard.txt FILL_GUARD_HALO=$(FILL_GUARD_HALO) \
	FILL_GUARD_SLACK=$(FILL_GUARD_SLACK) FILL_GUARD_MODES="$(FILL_MODES)" FILL_GUARD_SDC="$(FILL_GUARD_SDC){mode}.sdc" \
	FILL_GUARD_SOURCE="final.odb sha1 $$(sha1sum < $(PNR_DIR)/final.odb | cut -c1-40)" \
	$(OPENROAD) -no_init -exit -threads 1 -log $(FILL_GUARD_WORK)/fill_guard.log scripts/fill_guard.tcl \
	    > $(FILL_GUARD_WORK)/fill_guard.out 2>&1 || { tail -20 $(FILL_GUARD_WORK)/fill_guard.out; exit 1; }
	@grep 'FLW-0192' $(FILL_GUARD_WORK)/fill_guard.log
	@cp $(FILL_GUARD_WORK)/fill_guard.txt $@

# ----------------------------------------------------------------------------
#  Wire parasitics against the sign-off extraction
# ----------------------------------------------------------------------------
# Each source is read in a session of its own: the ECO stage's extraction,
# and the global-route and placement estimates on the global-route stage's
# database. RC_PROBE adds each net's length per layer or direction.
RC_DIR      ?= $(PNR_DIR)/rc
RC_THREADS  ?= 4
RC_RULES     = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
RC_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
RC_STOCK     = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RC_DATABASES = $(PNR_DIR)/8_route_global.odb $(PNR_DIR)/10_eco.odb

# $(call rc_nets,source,output,extra environment)
rc_nets = PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) RC_SOURCE=$(1) RC_OUTPUT=$(RC_DIR)/$(2).txt $(3) $(OPENROAD) -no_init -exit -threads $(RC_THREADS) -log $(RC_DIR)/$(2).log scripts/rc_nets.tcl > $(RC_DIR)/$(2).out 2>&1 || { tail -20 $(RC_DIR)/$(2).out; exit 1; }

RC_TABLE_FIT = $(PYTHON) scripts/rc_table.py --rules $(RC_RULES) --tech-lef $(RC_TECH_LEF) \
    --extracted $(RC_DIR)/extracted.txt --global-route $(RC_DIR)/global_probe.txt \
    --placement $(RC_DIR)/placement_probe.txt

# The databases are not prerequisites, so that neither target starts the
# flow. The table is generated from a routed build and committed. The
# sessions that the fit reads run at the stock table, which the probes and
# the extraction override, so that the generator never reads its own output. RC_TABLE_SOURCE
# names the run and commit that made the databases.
.PHONY: rc-table
rc-table:
	@for database in $(RC_DATABASES); do test -f $$database || { echo "rc-table: no $$database"; exit 1; }; done
	@test -n "$(RC_TABLE_SOURCE)" || { echo "rc-table: set RC_TABLE_SOURCE to the run and commit of $(PNR_DIR)"; exit 1; }
	@mkdir -p $(RC_DIR)
	@( $(call rc_nets,extracted,extracted,RC_TABLE=$(RC_STOCK)) ) & first=$$!; \
	 ( $(call rc_nets,global,global_probe,RC_PROBE=1 RC_TABLE=$(RC_STOCK)) ) & second=$$!; \
	 ( $(call rc_nets,placement,placement_probe,RC_PROBE=1 RC_TABLE=$(RC_STOCK)) ) & third=$$!; \
	 status=0; for job in $$first $$second $$third; do wait $$job || status=1; done; exit $$status
	$(RC_TABLE_FIT) --source "$(RC_TABLE_SOURCE)" --output $(RC_DIR)/rc_table_first.tcl > $(RC_DIR)/rc_table_first.rpt
	@$(call rc_nets,placement,placement_first,RC_TABLE=$(RC_DIR)/rc_table_first.tcl)
	$(RC_TABLE_FIT) --placement-table $(RC_DIR)/placement_first.txt \
	    --source "$(RC_TABLE_SOURCE)" --output flow/rc_table.tcl > $(RC_DIR)/rc_table.rpt
	@cat $(RC_DIR)/rc_table.rpt

# The estimates at the table in force against the extraction, bounded at
# global route. The stage reports give the setup slack that each point read.
.PHONY: route-load-ratio route-load-ratio-bad
route-load-ratio:
	@for database in $(RC_DATABASES); do test -f $$database || { echo "route-load-ratio: no $$database"; exit 1; }; done
	@mkdir -p $(RC_DIR) $(PNR_DIR)/reports
	@( $(call rc_nets,extracted,extracted) ) & first=$$!; \
	 ( $(call rc_nets,global,global) ) & second=$$!; \
	 ( $(call rc_nets,placement,placement) ) & third=$$!; \
	 status=0; for job in $$first $$second $$third; do wait $$job || status=1; done; exit $$status
	{ echo "layout $(LAYOUT), databases $(RC_DATABASES), stage reports $(PNR_DIR)/reports"; \
	  $(PYTHON) scripts/rc_correlation.py --table flow/rc_table.tcl --reports $(PNR_DIR)/reports \
	    --extracted $(RC_DIR)/extracted.txt --global-route $(RC_DIR)/global.txt \
	    --placement $(RC_DIR)/placement.txt; } > $(PNR_DIR)/reports/route_load_ratio.rpt; \
	    status=$$?; cat $(PNR_DIR)/reports/route_load_ratio.rpt; exit $$status

# The platform's stock table must fail the bounds on the same nets
route-load-ratio-bad: route-load-ratio
	@( $(call rc_nets,global,global_stock,RC_TABLE=$(RC_STOCK)) ) & first=$$!; \
	 ( $(call rc_nets,placement,placement_stock,RC_TABLE=$(RC_STOCK)) ) & second=$$!; \
	 status=0; for job in $$first $$second; do wait $$job || status=1; done; exit $$status
	@{ echo "layout $(LAYOUT), databases $(RC_DATABASES), stock table $(RC_STOCK)"; \
	  $(PYTHON) scripts/rc_correlation.py --table $(RC_STOCK) \
	    --extracted $(RC_DIR)/extracted.txt --global-route $(RC_DIR)/global_stock.txt \
	    --placement $(RC_DIR)/placement_stock.txt; } > $(RC_DIR)/route_load_ratio_stock.rpt; status=$$?; \
	if [ $$status -ne 3 ] || ! grep -q '^FAIL median load ratio' $(RC_DIR)/route_load_ratio_stock.rpt; then \
	    echo "rc_correlation.py did not refuse the stock table (status $$status)"; \
	    cat $(RC_DIR)/route_load_ratio_stock.rpt; exit 1; \
	fi
	@grep '^FAIL' $(RC_DIR)/route_load_ratio_stock.rpt
	@echo "rc_correlation.py refused the stock table, as it must"

# ----------------------------------------------------------------------------
#  Floorplan and scan rules
# ----------------------------------------------------------------------------
CHECK_STAGE ?= 5_place_detail

# The outline is held to the 52% rule for the areas of the layout's own
# synthesis, so that a database of the other layout is refused.
CHECK_FLOORPLAN = CHECK_LAYOUT=$(LAYOUT) $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PNR_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@PNR_DIR=$(PNR_DIR) CHECK_STAGE=$(CHECK_STAGE) CHECK_SYNTH=$(SYNTH_DIR)/ihp/summary.rpt $(CHECK_FLOORPLAN) \
	    > $(CHECKS_DIR)/floorplan_$(CHECK_STAGE).log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/floorplan_$(CHECK_STAGE).log; \
	grep -q '^[0-9]* passed, 0 failed$$' $(CHECKS_DIR)/floorplan_$(CHECK_STAGE).log && exit $$status; \
	exit 1

# The bad floorplan must be refused for the faults planted in it: a wrong
# outline, a rotated memory, a narrow channel, a cell and a pin in the
# keep-out and a header pin on the south edge. A crash is no refusal.
CHECK_BAD_ITEMS = aspect die_rule macro_prog0 channels keepout_empty pins_west

check-floorplan-bad:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=tests/cases/floorplan_bad.def $(CHECK_FLOORPLAN) > $(CHECKS_DIR)/floorplan_bad.log 2>&1 || true
	@head -1 $(CHECKS_DIR)/floorplan_bad.log
	@grep '^FAIL' $(CHECKS_DIR)/floorplan_bad.log || true
	@for item in $(CHECK_BAD_ITEMS); do \
	    grep -q "^FAIL $$item:" $(CHECKS_DIR)/floorplan_bad.log || \
	        { echo "check_floorplan did not refuse $$item in tests/cases/floorplan_bad.def"; exit 1; }; \
	done
	@echo "check_floorplan refused tests/cases/floorplan_bad.def, as it must"

# ----------------------------------------------------------------------------
#  Landing checks
# ----------------------------------------------------------------------------
.PHONY: ci-pnr
ci-pnr: check-floorplan-bad
	$(MAKE) check-floorplan CHECK_STAGE=4_place_global
