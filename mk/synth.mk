# ============================================================================
#  synth.mk            Yosys netlists and reports for both kits
# ============================================================================
SYNTH_SOURCES_ihp    = $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv))
SYNTH_LIBERTY_ihp    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_MACROS_ihp     = $(foreach macro,1P_512x32 1P_512x64 2P_512x32,\
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

SYNTH_SOURCES_sky130 = $(sort $(wildcard rtl/*.sv rtl/sky130/*.sv))
SYNTH_LIBERTY_sky130 = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_MACROS_sky130  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: synth synth-ihp synth-sky130 synth-inputs
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256

# The sky130 reference is the tile's alone
synth: synth-ihp $(if $(filter wombat_ppe,$(LAYOUT)),synth-sky130)

synth-ihp: $(SYNTH_DIR)/ihp/wombat_ppe.v

synth-sky130: $(SYNTH_DIR)/sky130/wombat_ppe.v

# The stamp is rewritten only when the hash of the inputs changes, so an
# edit reruns synthesis and a new date alone never does.
$(SYNTH_DIR)/%/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ yosys -V; \
	   echo "THREADS=$(THREADS)"; \
	   sha256sum flow/synth.tcl $(SYNTH_SOURCES_$*) $(SYNTH_LIBERTY_$*) $(SYNTH_MACROS_$*); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/%/wombat_ppe.v $(SYNTH_DIR)/%/cells.rpt $(SYNTH_DIR)/%/summary.rpt: $(SYNTH_DIR)/%/inputs.sha256
	SYNTH_KIT=$* \
	SYNTH_OUT=$(@D) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(SYNTH_SOURCES_$*)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY_$*)" \
	SYNTH_MACROS="$(SYNTH_MACROS_$*)" \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/summary.rpt

# ----------------------------------------------------------------------------
#  Cells by kind and unit, tile against derivative
# ----------------------------------------------------------------------------
# Each layout's RTL is mapped once more with its hierarchy kept, so that the
# cost of the fourth thread is seen where it lands.
UNIT_DIR      ?= build/units
UNIT_SESSION   = UNIT_LIBERTY=$(SYNTH_LIBERTY_ihp) UNIT_MACROS="$(SYNTH_MACROS_ihp)" \
                 UNIT_SOURCES="$(SYNTH_SOURCES_ihp)"
UNIT_THREADS_OF = $(or $(shell sed -n 's/.*"WOMBAT_THREADS": *"\([0-9]*\)".*/\1/p' designs/$(1).json | head -1),3)

.PHONY: unit-count unit-count-bad
$(UNIT_DIR)/%.json: scripts/unit_count.tcl $(SYNTH_SOURCES_ihp) designs/%.json
	@mkdir -p $(@D)
	$(UNIT_SESSION) UNIT_THREADS=$(call UNIT_THREADS_OF,$*) UNIT_OUTPUT=$@.new \
	    yosys -q -l $(UNIT_DIR)/$*.log -c scripts/unit_count.tcl > $(UNIT_DIR)/$*.out 2>&1 || \
	    { tail -20 $(UNIT_DIR)/$*.out; exit 1; }
	@mv $@.new $@

unit-count: $(UNIT_DIR)/wombat_ppe.json $(UNIT_DIR)/wombat_ppe_t4.json
	@$(PYTHON) scripts/unit_count.py $^ --names wombat_ppe wombat_ppe_t4 | tee $(UNIT_DIR)/unit_count.txt

# A cell that is neither a kit cell nor a module must be refused
unit-count-bad:
	@mkdir -p $(UNIT_DIR)
	@if $(PYTHON) scripts/unit_count.py tests/cases/unit_count_bad.json tests/cases/unit_count_bad.json \
	        > $(UNIT_DIR)/unit_count_bad.log 2>&1; then \
	    echo "unit_count passed tests/cases/unit_count_bad.json"; exit 1; \
	fi
	@grep -q '^FAIL unit_count: tests/cases/unit_count_bad.json: cell type bogus_cell is neither a kit cell nor a module' \
	    $(UNIT_DIR)/unit_count_bad.log || \
	    { cat $(UNIT_DIR)/unit_count_bad.log; echo "unit_count refused tests/cases/unit_count_bad.json for another reason"; exit 1; }
	@echo "unit_count refused tests/cases/unit_count_bad.json, as it must"
