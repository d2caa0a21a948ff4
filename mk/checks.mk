# ============================================================================
#  checks.mk           Scan shift, clock tree and utilization checks
# ============================================================================

# Each layout's checks write beside its own build, the tile's in build/checks
CHECKS_DIR     ?= $(LAYOUT_BUILD)/checks
CHECK_THREADS  ?= 2
SCAN_NETLIST   ?= $(PNR_DIR)/final.v
SCAN_ORDER     ?= $(PNR_DIR)/6_scan_chains.order
CLOCK_STAGES   ?= 7_cts final
UTIL_STAGES    ?= 1_floorplan final

# Tool chatter is kept in the logs and left off the terminal
CHECK_QUIET = grep -v -E '^(OpenROAD |Features included|This program|Components of|\[INFO|\[WARNING)'

.PHONY: check-scan check-scan-bad check-clocks check-clocks-bad
.PHONY: check-utilization check-utilization-bad

# The inputs are no prerequisites, so a check never starts the flow. A
# missing netlist or database fails the check. Every log names the layout
# and the files that it read on its first line.

# ----------------------------------------------------------------------------
#  Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	@$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan --layout $(LAYOUT) \
	    --order $(SCAN_ORDER) --threads $(CHECK_THREADS) > $(CHECKS_DIR)/scan.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/scan.log; \
	grep -q '^PASS scan_shift:' $(CHECKS_DIR)/scan.log && exit $$status; \
	exit 1

# The bad netlist must be refused for its scan enable tied low (chain 2),
# wrong scan input (3), closed clock gate (5), missing lockup latch (6), tied
# scan output (7) and the flops left off a chain, while its sound chains 0,
# 1 and 4 pass.
# Against a stitch order whose chain 4 holds a third flop, as another
# layout's would, chain 4 must be refused while 0 and 1 still pass.
check-scan-bad:
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@if $(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_bad.v --work $(CHECKS_DIR)/scan_bad \
	        --layout $(LAYOUT) --threads $(CHECK_THREADS) > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_bad.log; echo "scan_shift passed tests/cases/scan_shift_bad.v"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/scan_bad.log
	@for chain in 2 3 5 6 7; do \
	    grep -q -E "^$$chain .* FAIL" $(CHECKS_DIR)/scan_bad.log || \
	        { echo "scan_shift did not refuse chain $$chain"; exit 1; }; \
	done
	@for chain in 0 1 4; do \
	    grep -q -E "^$$chain .* PASS$$" $(CHECKS_DIR)/scan_bad.log || \
	        { echo "scan_shift refused the sound chain $$chain"; exit 1; }; \
	done
	@grep -q '^FAIL unchained: 5 ' $(CHECKS_DIR)/scan_bad.log || \
	    { echo "scan_shift did not count the five flops on no chain"; exit 1; }
	@echo "scan_shift refused tests/cases/scan_shift_bad.v, as it must"
	@mkdir -p $(CHECKS_DIR)/scan_order_bad
	@if $(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_bad.v --work $(CHECKS_DIR)/scan_order_bad \
	        --layout $(LAYOUT) --order tests/cases/scan_order_bad.order --threads $(CHECK_THREADS) \
	        > $(CHECKS_DIR)/scan_order_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_order_bad.log; echo "scan_shift passed tests/cases/scan_order_bad.order"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/scan_order_bad.log
	@grep -q -E '^4 .* FAIL, 2 flops and 0 latches, the stitch order 3 and 0$$' $(CHECKS_DIR)/scan_order_bad.log || \
	    { echo "scan_shift did not hold chain 4 to the stitch order"; exit 1; }
	@for chain in 0 1; do \
	    grep -q -E "^$$chain .* PASS$$" $(CHECKS_DIR)/scan_order_bad.log || \
	        { echo "scan_shift refused chain $$chain, which matches the stitch order"; exit 1; }; \
	done
	@echo "scan_shift refused a chain that the stitch order of tests/cases/scan_order_bad.order does not hold, as it must"

# ----------------------------------------------------------------------------
#  Clock trees at the slow corner
# ----------------------------------------------------------------------------
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for stage in $(CLOCK_STAGES); do \
	    log=$(CHECKS_DIR)/clock_tree_$$stage.log; \
	    PNR_DIR=$(PNR_DIR) CHECK_STAGE=$$stage CHECK_WORK=$(CHECKS_DIR) CHECK_LAYOUT=$(LAYOUT) \
	    $(OPENROAD) -no_splash -no_init -exit -log $$log scripts/clock_tree.tcl > /dev/null 2>&1 || status=1; \
	    $(CHECK_QUIET) $$log; \
	    grep -q '^[0-9]* passed, 0 failed$$' $$log || status=1; \
	done; \
	exit $$status

# The bad trees must be refused for the clk tree over 2.7 ns, the trees
# apart, a register on no tree and a memory clock pin left open.
CLOCK_BAD_ITEMS = insertion_clk registers_clocked balance memory_clocks

check-clocks-bad:
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_DEF=tests/cases/clock_tree_bad.def CHECK_WORK=$(CHECKS_DIR) CHECK_LAYOUT=$(LAYOUT) $(OPENROAD) -no_splash -no_init -exit \
	        -log $(CHECKS_DIR)/clock_tree_bad.log scripts/clock_tree.tcl > /dev/null 2>&1; then \
	    echo "clock_tree passed tests/cases/clock_tree_bad.def"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/clock_tree_bad.log
	@for item in $(CLOCK_BAD_ITEMS); do \
	    grep -q "^FAIL $$item:" $(CHECKS_DIR)/clock_tree_bad.log || \
	        { echo "clock_tree did not refuse $$item in tests/cases/clock_tree_bad.def"; exit 1; }; \
	done
	@grep -q '^PASS insertion_axi_clk:' $(CHECKS_DIR)/clock_tree_bad.log || \
	    { echo "clock_tree refused the sound axi_clk tree"; exit 1; }
	@echo "clock_tree refused tests/cases/clock_tree_bad.def, as it must"

# ----------------------------------------------------------------------------
#  Utilization by stage
# ----------------------------------------------------------------------------
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for stage in $(UTIL_STAGES); do \
	    log=$(CHECKS_DIR)/utilization_$$stage.log; \
	    PNR_DIR=$(PNR_DIR) CHECK_STAGE=$$stage CHECK_LAYOUT=$(LAYOUT) $(OPENROAD) -no_splash -no_init -exit -log $$log \
	        scripts/utilization.tcl > /dev/null 2>&1 || status=1; \
	    $(CHECK_QUIET) $$log; \
	    grep -q '^PASS utilization:' $$log || status=1; \
	done; \
	exit $$status

# An outline too small for the seven memories at 52% must be refused at the
# floorplan
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_DEF=tests/cases/utilization_bad.def CHECK_LAYOUT=$(LAYOUT) $(OPENROAD) -no_splash -no_init -exit \
	        -log $(CHECKS_DIR)/utilization_bad.log scripts/utilization.tcl > /dev/null 2>&1; then \
	    echo "utilization passed tests/cases/utilization_bad.def"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/utilization_bad.log
	@grep -q '^FAIL utilization: .* outside 51.50 to 52.50 % at 1_floorplan' $(CHECKS_DIR)/utilization_bad.log || \
	    { echo "utilization refused tests/cases/utilization_bad.def for another reason"; exit 1; }
	@echo "utilization refused tests/cases/utilization_bad.def, as it must"
