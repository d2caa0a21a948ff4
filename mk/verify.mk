# ============================================================================
#  verify.mk           Four-state reset run and descriptor traces
# ============================================================================

# The RTL runs at the layout's thread count, so each layout keeps its own
# results, the tile's in build/verify
VERIFY_DIR ?= $(LAYOUT_BUILD)/verify
RESET_X     = RESET_X_LAYOUT=$(LAYOUT) RESET_X_DESIGN=$(LAYOUT_DESIGN) PYTHON=$(PYTHON) scripts/reset_x.sh

.PHONY: check-reset-x check-reset-x-bad

# ----------------------------------------------------------------------------
#  Four-state reset
# ----------------------------------------------------------------------------
check-reset-x:
	@mkdir -p $(VERIFY_DIR)/reset_x
	@RESET_X_DIR=$(VERIFY_DIR)/reset_x $(RESET_X) rtl > $(VERIFY_DIR)/reset_x.log 2>&1; \
	status=$$?; \
	cat $(VERIFY_DIR)/reset_x.log; \
	exit $$status

# A copy of the RTL whose descriptor queue count has no reset must be refused
# for desc_valid. A patch that no longer applies stops the target.
check-reset-x-bad:
	@rm -rf $(VERIFY_DIR)/reset_x_bad
	@mkdir -p $(VERIFY_DIR)/reset_x_bad
	cp -r rtl $(VERIFY_DIR)/reset_x_bad/rtl
	patch -s -d $(VERIFY_DIR)/reset_x_bad -p1 < tests/cases/reset_x_bad.patch
	@if RESET_X_DIR=$(VERIFY_DIR)/reset_x_bad $(RESET_X) $(VERIFY_DIR)/reset_x_bad/rtl \
	        > $(VERIFY_DIR)/reset_x_bad/check.log 2>&1; then \
	    cat $(VERIFY_DIR)/reset_x_bad/check.log; \
	    echo "reset_x passed the RTL with a reset removed"; exit 1; \
	fi
	@grep 'FAIL' $(VERIFY_DIR)/reset_x_bad/check.log
	@grep -q '^RESET-X FAIL .*desc_valid is x' $(VERIFY_DIR)/reset_x_bad/check.log || \
	    { echo "reset_x failed the bad RTL, but not for desc_valid"; exit 1; }
	@echo "reset_x refused the RTL with a reset removed, as it must"

# ----------------------------------------------------------------------------
#  Descriptor traces of the IHP netlist and its reference
# ----------------------------------------------------------------------------
# The tile's netlist is held to the sky130 reference, which has three
# threads. The derivative's is held to its own RTL at its thread count.
TRACE_REFERENCE_wombat_ppe    = sky130
TRACE_REFERENCE_wombat_ppe_t4 = rtl

TRACE_DIR       ?= $(VERIFY_DIR)/trace
TRACE_REFERENCE ?= $(TRACE_REFERENCE_$(LAYOUT))
TRACE_SKY130    ?= build/synth/sky130/wombat_ppe.v
TRACE_IHP       ?= $(if $(wildcard $(PNR_DIR)/final.v),$(PNR_DIR)/final.v,$(SYNTH_DIR)/ihp/wombat_ppe.v)

.PHONY: check-trace check-trace-bad

check-trace: build/fw/classify.hex $(if $(filter sky130,$(TRACE_REFERENCE)),$(TRACE_SKY130)) $(TRACE_IHP)
	@mkdir -p $(TRACE_DIR)
	@TRACE_DIR=$(TRACE_DIR) TRACE_LAYOUT=$(LAYOUT) TRACE_REFERENCE=$(TRACE_REFERENCE) TRACE_DESIGN=$(LAYOUT_DESIGN) \
	TRACE_THREADS=$(THREADS) SKY130_NETLIST=$(TRACE_SKY130) IHP_NETLIST=$(TRACE_IHP) PYTHON=$(PYTHON) \
	    scripts/trace_compare.sh > $(TRACE_DIR)/check.log 2>&1; \
	status=$$?; \
	cat $(TRACE_DIR)/check.log; \
	exit $$status

# The IHP trace with one bit of descriptor 200 flipped, and the same trace cut
# one descriptor short, must both be refused.
check-trace-bad:
	@test -s $(TRACE_DIR)/trace_ihp.txt || $(MAKE) check-trace
	@mkdir -p $(TRACE_DIR)/bad
	awk -f tests/cases/trace_bad.awk $(TRACE_DIR)/trace_ihp.txt > $(TRACE_DIR)/bad/trace_flipped.txt
	@if cmp -s $(TRACE_DIR)/trace_ihp.txt $(TRACE_DIR)/bad/trace_flipped.txt; then \
	    echo "tests/cases/trace_bad.awk left the trace unchanged"; exit 1; \
	fi
	@if TRACE_DIR=$(TRACE_DIR)/bad TRACE_LAYOUT=$(LAYOUT) scripts/trace_compare.sh --compare \
	        $(TRACE_DIR)/trace_ihp.txt $(TRACE_DIR)/bad/trace_flipped.txt > $(TRACE_DIR)/bad/flipped.log 2>&1; then \
	    cat $(TRACE_DIR)/bad/flipped.log; echo "trace_compare passed a changed descriptor"; exit 1; \
	fi
	@cat $(TRACE_DIR)/bad/flipped.log
	@grep -q 'descriptors that differ: 1 in .*, 1 in ' $(TRACE_DIR)/bad/flipped.log || \
	    { echo "trace_compare refused the changed trace for another reason"; exit 1; }
	head -n 399 $(TRACE_DIR)/trace_ihp.txt > $(TRACE_DIR)/bad/trace_short.txt
	@if TRACE_DIR=$(TRACE_DIR)/bad TRACE_LAYOUT=$(LAYOUT) scripts/trace_compare.sh --compare \
	        $(TRACE_DIR)/trace_ihp.txt $(TRACE_DIR)/bad/trace_short.txt > $(TRACE_DIR)/bad/short.log 2>&1; then \
	    cat $(TRACE_DIR)/bad/short.log; echo "trace_compare passed a short trace"; exit 1; \
	fi
	@cat $(TRACE_DIR)/bad/short.log
	@grep -q 'fewer than' $(TRACE_DIR)/bad/short.log || \
	    { echo "trace_compare refused the short trace for another reason"; exit 1; }
	@echo "trace_compare refused the changed and the short trace, as it must"
