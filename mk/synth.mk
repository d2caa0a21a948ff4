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
