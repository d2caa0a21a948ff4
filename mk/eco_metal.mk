# ============================================================================
#  eco_metal.mk        Metal-only ECO on the spare cells, planted change
# ============================================================================

ECO_METAL_DIR     ?= build/eco_metal
ECO_METAL_BASE    ?= $(PNR_DIR)
ECO_METAL_CASE     = tests/cases/eco_metal
ECO_METAL_THREADS ?= 4
# Every check but mutants: one mutant's bench (test=axi_traffic with the
# scratch region stuck) grows past 30 GB until the machine runs out of
# memory, and the draw judges the RTL and bench, not the change. The tile's
# own sign-off runs them on the unpatched RTL.
ECO_METAL_ONLY    ?= lock,design,size,structure,placement,equiv,grid,antenna,crossings,bench,routing,coverage,parasitics,macros,electrical,corners,slack,constrained,exceptions,clocks,sdc,lvs,gatesim,rtl,power,ir,drc,frozen,goals,record

ECO_METAL_SOURCES  = $(addprefix $(ECO_METAL_DIR)/src/,$(SYNTH_SOURCES_ihp))
ECO_METAL_VIEWS    = physical parasitics lib_slow lib_typ lib_fast sdc_func sdc_shift sdc_bist
ECO_METAL_CONFIG   = $(ECO_METAL_DIR)/wombat_ppe_eco_metal.toml
ECO_METAL_BASE_CONFIG = $(ECO_METAL_DIR)/wombat_ppe_eco_base.toml
ECO_METAL_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-metal eco-metal-bad eco-metal-inputs
.PRECIOUS: $(ECO_METAL_DIR)/%.sha1

# ----------------------------------------------------------------------------
#  Patched copy of the RTL and bench
# ----------------------------------------------------------------------------
# rtl/ and tb/ are copied and patched in the build folder. A patch that no
# longer applies stops the target.
$(ECO_METAL_DIR)/src.sha1: eco-metal-inputs
	@mkdir -p $(@D)
	@sha1sum $(SYNTH_SOURCES_ihp) tb/* $(ECO_METAL_CASE)/rtl.patch $(ECO_METAL_CASE)/tb.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_METAL_DIR)/src/patched: $(ECO_METAL_DIR)/src.sha1
	@rm -rf $(ECO_METAL_DIR)/src
	@mkdir -p $(ECO_METAL_DIR)/src
	cp -r rtl tb $(ECO_METAL_DIR)/src/
	patch -s -d $(ECO_METAL_DIR)/src -p1 < $(ECO_METAL_CASE)/rtl.patch
	patch -s -d $(ECO_METAL_DIR)/src -p1 < $(ECO_METAL_CASE)/tb.patch
	@touch $@

# ----------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as the tile's own netlist
$(ECO_METAL_DIR)/synth.sha1: $(ECO_METAL_DIR)/src/patched eco-metal-inputs
	@{ yosys -V; \
	   echo "THREADS=$(THREADS)"; \
	   sha256sum flow/synth.tcl $(ECO_METAL_SOURCES) $(SYNTH_LIBERTY_ihp) $(SYNTH_MACROS_ihp); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_METAL_DIR)/synth/wombat_ppe.v: $(ECO_METAL_DIR)/synth.sha1
	@mkdir -p $(@D)
	SYNTH_KIT=ihp \
	SYNTH_OUT=$(@D) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(ECO_METAL_SOURCES)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY_ihp)" \
	SYNTH_MACROS="$(SYNTH_MACROS_ihp)" \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/summary.rpt

# ----------------------------------------------------------------------------
#  Patch, rewiring and route
# ----------------------------------------------------------------------------
# The stage reads the base and writes only into its own folder. It reruns
# when the base, the netlist or a script changes.
$(ECO_METAL_DIR)/eco.sha1: $(ECO_METAL_DIR)/synth/wombat_ppe.v eco-metal-inputs
	@test -f $(ECO_METAL_BASE)/final.odb || { echo "eco-metal: no base $(ECO_METAL_BASE)/final.odb"; exit 1; }
	@{ $(OPENROAD) -version; \
	   sha1sum $(ECO_METAL_BASE)/final.odb $(ECO_METAL_DIR)/synth/wombat_ppe.v scripts/eco_netlist.tcl scripts/eco_patch.py \
	           flow/eco_metal.tcl flow/common.tcl flow/rc_table.tcl $(PNR_SDC); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call eco_metal_table,environment,table,log)
eco_metal_table = $(1) ECO_TABLE=$(2) $(OPENROAD) -no_init -exit -threads $(ECO_METAL_THREADS) -log $(3) \
    scripts/eco_netlist.tcl > $(3).out 2>&1 || { tail -20 $(3).out; exit 1; }

$(ECO_METAL_DIR)/final.odb $(ECO_METAL_DIR)/final.def $(ECO_METAL_DIR)/final.v &: $(ECO_METAL_DIR)/eco.sha1
	@rm -rf $(ECO_METAL_DIR)/patch $(ECO_METAL_DIR)/reports $(ECO_METAL_DIR)/final.*
	@mkdir -p $(ECO_METAL_DIR)/patch $(ECO_METAL_DIR)/logs
	@$(call eco_metal_table,ECO_DB=$(ECO_METAL_BASE)/final.odb,$(ECO_METAL_DIR)/patch/base.tsv,$(ECO_METAL_DIR)/logs/table_base.log)
	@$(call eco_metal_table,ECO_VERILOG=$(ECO_METAL_DIR)/synth/wombat_ppe.v,$(ECO_METAL_DIR)/patch/patched.tsv,$(ECO_METAL_DIR)/logs/table_patched.log)
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_METAL_LIBERTY) \
	    --base $(ECO_METAL_DIR)/patch/base.tsv --patched $(ECO_METAL_DIR)/patch/patched.tsv \
	    --edits $(ECO_METAL_DIR)/patch/edits.tsv --report $(ECO_METAL_DIR)/patch/patch.rpt --work $(ECO_METAL_DIR)/patch
	@start=$$(date +%s); \
	ECO_BASE=$(ECO_METAL_BASE)/final.odb ECO_DIR=$(ECO_METAL_DIR) ECO_EDITS=$(ECO_METAL_DIR)/patch/edits.tsv PNR_SDC=$(PNR_SDC) \
	$(OPENROAD) -no_init -exit -threads $(ECO_METAL_THREADS) -log $(ECO_METAL_DIR)/logs/eco_metal.log flow/eco_metal.tcl \
	    > $(ECO_METAL_DIR)/logs/eco_metal.out 2>&1 || { tail -20 $(ECO_METAL_DIR)/logs/eco_metal.out; exit 1; }; \
	echo "eco_metal $$(( $$(date +%s) - start )) s"
	@cat $(ECO_METAL_DIR)/reports/eco_route.rpt $(ECO_METAL_DIR)/reports/eco_hold.rpt

$(ECO_METAL_DIR)/final.gds: $(ECO_METAL_DIR)/final.def flow/stream.py $(ECO_METAL_DIR)/source_date
	SOURCE_DATE_EPOCH=$(SOURCE_DATE_EPOCH) \
	$(PYTHON) flow/stream.py $(ECO_METAL_DIR)/final.def $(ECO_METAL_DIR)/final_partial.gds \
	    > $(ECO_METAL_DIR)/reports/stream.rpt 2> $(ECO_METAL_DIR)/logs/stream.log \
	    || { cat $(ECO_METAL_DIR)/reports/stream.rpt; exit 1; }
	@mv $(ECO_METAL_DIR)/final_partial.gds $@

# ----------------------------------------------------------------------------
#  Views of the patched tile
# ----------------------------------------------------------------------------
# The sessions of the tile's own views, on the ECO's database
$(ECO_METAL_DIR)/views/done: $(ECO_METAL_DIR)/final.odb flow/views.tcl $(ECO_METAL_DIR)/source_date
	@rm -rf $(@D)
	@mkdir -p $(@D) $(ECO_METAL_DIR)/logs
	@for view in $(ECO_METAL_VIEWS); do \
	    VIEW=$$view PNR_DIR=$(ECO_METAL_DIR) VIEW_DIR=$(@D) SOURCE_DATE_EPOCH=$(SOURCE_DATE_EPOCH) \
	    $(OPENROAD) -no_init -exit -threads $(ECO_METAL_THREADS) -log $(ECO_METAL_DIR)/logs/view_$$view.log flow/views.tcl \
	        > $(ECO_METAL_DIR)/logs/view_$$view.out 2>&1 || { tail -20 $(ECO_METAL_DIR)/logs/view_$$view.out; exit 1; }; \
	done
	cp $(ECO_METAL_DIR)/final.gds $(@D)/wombat_ppe.gds
	@touch $@

$(ECO_METAL_DIR)/views/done: $(ECO_METAL_DIR)/final.gds

# ----------------------------------------------------------------------------
#  Sign-off of the case
# ----------------------------------------------------------------------------
# The case is judged with the tile's configuration, on the patched copy,
# with [frozen] against the base. The base's own slack is read by a timing
# run of its own, so that both columns of the report come from the sign-off.
# ECO_METAL_ONLY narrows the case's run, and the report lists what it left out.
eco-metal: $(ECO_METAL_DIR)/views/done
	$(PYTHON) scripts/eco_metal_config.py --design designs/wombat_ppe.json --config signoff/wombat_ppe.toml \
	    --sources $(ECO_METAL_DIR)/src --synth $(ECO_METAL_DIR)/synth/wombat_ppe.v --layout $(ECO_METAL_DIR) \
	    --start $(ECO_METAL_BASE)/final.odb \
	    --design-out $(ECO_METAL_DIR)/wombat_ppe_eco_metal.json --config-out $(ECO_METAL_CONFIG)
	$(PYTHON) scripts/eco_metal_config.py --design designs/wombat_ppe.json --config signoff/wombat_ppe.toml \
	    --sources . --synth build/synth/ihp/wombat_ppe.v --layout $(ECO_METAL_BASE) --start $(ECO_METAL_BASE)/final.odb \
	    --base-only --design-out $(ECO_METAL_DIR)/wombat_ppe_eco_base.json --config-out $(ECO_METAL_BASE_CONFIG)
	@status=0; \
	( $(SIGNOFF) run $(ECO_METAL_BASE_CONFIG) --only slack --out $(ECO_METAL_DIR)/signoff_base \
	    > $(ECO_METAL_DIR)/logs/signoff_base.log 2>&1 ) & base=$$!; \
	$(SIGNOFF) run $(ECO_METAL_CONFIG) $(if $(ECO_METAL_ONLY),--only $(ECO_METAL_ONLY)) $(SIGNOFF_FLAGS) --out $(ECO_METAL_DIR)/signoff \
	    > $(ECO_METAL_DIR)/logs/signoff.log 2>&1 || status=1; \
	tail -3 $(ECO_METAL_DIR)/logs/signoff.log; \
	wait $$base || { tail -20 $(ECO_METAL_DIR)/logs/signoff_base.log; status=1; }; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_DIR=$(ECO_METAL_DIR)/antenna \
	    ANTENNA_GDS=$(ECO_METAL_DIR)/final.gds ANTENNA_DEF=$(ECO_METAL_DIR)/final.def \
	    > $(ECO_METAL_DIR)/logs/antenna.log 2>&1 || status=1; \
	$(PYTHON) scripts/eco_metal_report.py --dir $(ECO_METAL_DIR) --base-signoff $(ECO_METAL_DIR)/signoff_base/report.json \
	    --signoff $(ECO_METAL_DIR)/signoff/report.json --only "$(ECO_METAL_ONLY)" > $(ECO_METAL_DIR)/eco_metal.rpt || status=1; \
	cat $(ECO_METAL_DIR)/eco_metal.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
#  Refusal
# ----------------------------------------------------------------------------
# A change that adds a register on the AXI clock must be refused, since the
# spare flops hang on the clk tree and the stage adds no cell.
ECO_METAL_BAD_DIR = $(ECO_METAL_DIR)/bad

eco-metal-bad:
	@test -f $(ECO_METAL_BASE)/final.odb || { echo "eco-metal-bad: no base $(ECO_METAL_BASE)/final.odb"; exit 1; }
	@rm -rf $(ECO_METAL_BAD_DIR)
	@mkdir -p $(ECO_METAL_BAD_DIR)/src $(ECO_METAL_BAD_DIR)/synth $(ECO_METAL_BAD_DIR)/logs
	cp -r rtl $(ECO_METAL_BAD_DIR)/src/
	patch -s -d $(ECO_METAL_BAD_DIR)/src -p1 < $(ECO_METAL_CASE)/bad_rtl.patch
	SYNTH_KIT=ihp SYNTH_OUT=$(ECO_METAL_BAD_DIR)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(addprefix $(ECO_METAL_BAD_DIR)/src/,$(SYNTH_SOURCES_ihp))" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY_ihp)" SYNTH_MACROS="$(SYNTH_MACROS_ihp)" \
	yosys -q -l $(ECO_METAL_BAD_DIR)/synth/synth.log -c flow/synth.tcl
	@$(call eco_metal_table,ECO_DB=$(ECO_METAL_BASE)/final.odb,$(ECO_METAL_BAD_DIR)/base.tsv,$(ECO_METAL_BAD_DIR)/logs/table_base.log)
	@$(call eco_metal_table,ECO_VERILOG=$(ECO_METAL_BAD_DIR)/synth/wombat_ppe.v,$(ECO_METAL_BAD_DIR)/patched.tsv,$(ECO_METAL_BAD_DIR)/logs/table_patched.log)
	@if $(PYTHON) scripts/eco_patch.py --liberty $(ECO_METAL_LIBERTY) \
	        --base $(ECO_METAL_BAD_DIR)/base.tsv --patched $(ECO_METAL_BAD_DIR)/patched.tsv \
	        --edits $(ECO_METAL_BAD_DIR)/edits.tsv --report $(ECO_METAL_BAD_DIR)/patch.rpt --work $(ECO_METAL_BAD_DIR) \
	        > $(ECO_METAL_BAD_DIR)/patch.log 2>&1; then \
	    cat $(ECO_METAL_BAD_DIR)/patch.log; echo "eco_patch passed $(ECO_METAL_CASE)/bad_rtl.patch"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_METAL_BAD_DIR)/patch.log
	@test ! -e $(ECO_METAL_BAD_DIR)/edits.tsv || { echo "eco_patch wrote edits for a refused change"; exit 1; }
	@grep -q '^FAIL eco_patch: new register u_axi.failed_last_reg is clocked by axi_clk' $(ECO_METAL_BAD_DIR)/patch.log || \
	    { echo "eco_patch refused $(ECO_METAL_CASE)/bad_rtl.patch for another reason"; exit 1; }
	@echo "eco_patch refused $(ECO_METAL_CASE)/bad_rtl.patch, as it must"
