# ============================================================================
#  enables.mk          Clock-gate enables against the release 1.2 RTL
# ============================================================================

# The RTL is read at the layout's thread count, so each layout keeps its own
# results
ENABLES_DIR     ?= $(LAYOUT_BUILD)/checks
ENABLES_RELEASE ?= f214224
ENABLES_ARGS     = --release $(ENABLES_RELEASE) --threads $(THREADS) \
                   --release-patch $(ENABLES_MENDS) \
                   $(foreach lib,$(SYNTH_LIBERTY_ihp) $(SYNTH_MACROS_ihp),--liberty $(lib)) \
                   --every-edge "$(ENABLES_CAPTURE)"

# The read capture flops loaded on every edge while the macro held its
# output. They now load on the edge after an access, which the bench's
# march and fault runs judge on the RTL and both netlists.
ENABLES_CAPTURE  = u_*.capture=macro output changes only after an access edge, so the gate opens on the edge after any access (specification 14.3)

# The fault mends of 9dd9da6 change the AXI request fields' load condition
# on purpose, so the release 1.2 copy takes them too (the diff of rtl/ from
# 0360b59 to 9dd9da6, made to apply to f214224 without fuzz).
ENABLES_MENDS    = tests/cases/enables_release_mends.patch

.PHONY: check-enables check-enables-bad

# ----------------------------------------------------------------------------
#  Gate enables of the working tree
# ----------------------------------------------------------------------------
check-enables:
	@mkdir -p $(ENABLES_DIR)
	@{ echo "layout $(LAYOUT), RTL rtl and release $(ENABLES_RELEASE) at THREADS=$(THREADS)"; \
	   $(PYTHON) scripts/check_enables.py --rtl rtl $(ENABLES_ARGS) \
	       --work $(ENABLES_DIR)/enables --report $(ENABLES_DIR)/enables.rpt; \
	 } > $(ENABLES_DIR)/enables.log 2>&1; \
	status=$$?; \
	cat $(ENABLES_DIR)/enables.log; \
	grep -q '^ENABLES PASS ' $(ENABLES_DIR)/enables.log && exit $$status; \
	exit 1

# ----------------------------------------------------------------------------
#  A copy of the RTL with one enable term removed
# ----------------------------------------------------------------------------
# The patch names on "# Register:" lines the registers behind the gate that
# it changes. The check must refuse each of their enables and nothing else,
# and a patch that no longer applies stops the target.
ENABLES_BAD_DIR       = $(ENABLES_DIR)/enables_bad
ENABLES_BAD_REGISTERS = $(shell sed -n 's/^\# Register: *//p' tests/cases/enables_bad.patch 2>/dev/null)

check-enables-bad:
	@test -n "$(ENABLES_BAD_REGISTERS)" || \
	    { echo "tests/cases/enables_bad.patch names no register"; exit 1; }
	@rm -rf $(ENABLES_BAD_DIR)
	@mkdir -p $(ENABLES_BAD_DIR)
	cp -r rtl $(ENABLES_BAD_DIR)/rtl
	patch -s -d $(ENABLES_BAD_DIR) -p1 < tests/cases/enables_bad.patch
	@$(PYTHON) scripts/check_enables.py --rtl $(ENABLES_BAD_DIR)/rtl $(ENABLES_ARGS) \
	    --work $(ENABLES_BAD_DIR)/work --report $(ENABLES_BAD_DIR)/enables.rpt \
	    > $(ENABLES_BAD_DIR)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    cat $(ENABLES_BAD_DIR)/check.log; \
	    echo "check_enables passed the RTL with an enable term removed"; exit 1; \
	fi; \
	grep '^ENABLES FAIL' $(ENABLES_BAD_DIR)/check.log; \
	if [ $$status -ne 3 ]; then \
	    echo "check_enables could not run on the bad RTL (status $$status)"; exit 1; \
	fi
	@for register in $(ENABLES_BAD_REGISTERS); do \
	    grep -F "ENABLES FAIL $$register[" $(ENABLES_BAD_DIR)/check.log | \
	        grep -q ': gate enable differs from the release 1.2 load condition$$' || \
	        { echo "check_enables did not refuse the enable of $$register"; exit 1; }; \
	done
	@grep '^ENABLES FAIL ' $(ENABLES_BAD_DIR)/check.log | grep -v -E '^ENABLES FAIL [0-9]+ problems$$' | \
	    sed 's/^ENABLES FAIL \([^[]*\)\[.*/\1/' | sort -u > $(ENABLES_BAD_DIR)/refused.txt
	@for register in $(ENABLES_BAD_REGISTERS); do echo $$register; done | sort -u | \
	    cmp -s - $(ENABLES_BAD_DIR)/refused.txt || \
	    { echo "check_enables refused other registers of the bad RTL as well:"; cat $(ENABLES_BAD_DIR)/refused.txt; exit 1; }
	@echo "check_enables refused the enables of $(ENABLES_BAD_REGISTERS) with a term removed, as it must"
