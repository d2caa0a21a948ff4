# ============================================================================
#  fill_timing.mk      Tile timing under the chip's metal fill
# ============================================================================

FILL_DIR       ?= build/fill
FILL_DB        ?= $(PNR_DIR)/final.odb
FILL_GDS       ?= $(PNR_DIR)/final.gds
FILL_SOURCE    ?= $(FILL_DB) at commit $(shell git rev-parse --short HEAD 2>/dev/null)
FILL_THREADS   ?= 4
FILL_SETUP_MIN ?= 0.35
FILL_HOLD_MIN  ?= 0.0

# Left empty, the kit filler's own spacing between fill shapes holds. A
# smaller value fills more densely, for a study of denser chip fill.
FILL_SPACE     ?=

# Nets named in FILL_GUARD_NETS keep fill FILL_GUARD_HALO microns away.
# make fill-guard-nets lists those of the setup paths under FILL_GUARD_SLACK
# at the slow corner without fill.
FILL_GUARD_DIR   ?= build/fill_guard
FILL_GUARD_SLACK ?= 0.75
FILL_GUARD_NETS  ?=
FILL_GUARD_HALO  ?= 2.0

FILL_MODES     = func shift bist
FILL_CORNERS   = slow fast
FILL_SESSIONS  = $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(mode) $(corner) plain $(mode) $(corner) filled))
FILL_KIT_STOCK = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_KIT_MACROS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros

FILL_REPORT = $(PYTHON) scripts/fill_report.py --work $(FILL_DIR) --source "$(FILL_SOURCE)" \
              --setup-min $(FILL_SETUP_MIN) --hold-min $(FILL_HOLD_MIN)

.PHONY: fill-timing fill-timing-bad fill-guard-nets

# The database and GDS are no prerequisites, so the check never starts the
# flow. Every step reruns from them, and build/pnr is only read.
fill-timing:
	@for input in $(FILL_DB) $(FILL_GDS); do test -f $$input || { echo "FAIL fill_timing: no $$input"; exit 1; }; done
	@rm -rf $(FILL_DIR)
	@mkdir -p $(FILL_DIR)/timing

# Rules and fill
	$(PYTHON) scripts/fill_rules.py --stock $(FILL_KIT_STOCK) --macros $(FILL_KIT_MACROS) \
	    --output $(FILL_DIR)/fill_rules.json $(if $(FILL_SPACE),--fill-space $(FILL_SPACE)) > $(FILL_DIR)/fill_rules.rpt || { cat $(FILL_DIR)/fill_rules.rpt; exit 1; }
	@cat $(FILL_DIR)/fill_rules.rpt
	cp $(FILL_DB) $(FILL_DIR)/plain.odb
	FILL_PLAIN=$(FILL_DIR)/plain.odb FILL_RULES=$(FILL_DIR)/fill_rules.json \
	FILL_SHAPES=$(FILL_DIR)/fill_shapes.txt FILL_FILLED=$(FILL_DIR)/filled.odb \
	FILL_GUARD_NETS=$(FILL_GUARD_NETS) FILL_GUARD_HALO=$(FILL_GUARD_HALO) \
	$(OPENROAD) -no_init -exit -threads $(FILL_THREADS) -log $(FILL_DIR)/fill_tile.log scripts/fill_tile.tcl \
	    > $(FILL_DIR)/fill_tile.out 2>&1 || { tail -20 $(FILL_DIR)/fill_tile.out; exit 1; }
	@grep 'FLW-018[126]' $(FILL_DIR)/fill_tile.log

# Density, and both copies extracted, one thread each
	@( $(PYTHON) scripts/fill_density.py --gds $(FILL_GDS) --shapes $(FILL_DIR)/fill_shapes.txt \
	    --source "$(FILL_SOURCE)" > $(FILL_DIR)/density.rpt 2> $(FILL_DIR)/density.log ) & density=$$!; \
	for variant in plain filled; do \
	    ( FILL_DB=$(FILL_DIR)/$$variant.odb FILL_SPEF=$(FILL_DIR)/$$variant \
	      $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_DIR)/extract_$$variant.log scripts/fill_extract.tcl \
	          > $(FILL_DIR)/extract_$$variant.out 2>&1 || { tail -20 $(FILL_DIR)/extract_$$variant.out; exit 1; } ) & \
	    eval "extract_$$variant=$$!"; \
	done; \
	status=0; wait $$extract_plain || status=1; wait $$extract_filled || status=1; \
	test $$status = 0 || { wait $$density; exit 1; }; \
	echo "$(FILL_SESSIONS)" | xargs -n 3 -P $$(( $(FILL_THREADS) - 1 )) sh -c \
	    'FILL_MODE=$$0 FILL_CORNER=$$1 FILL_VARIANT=$$2 FILL_DB=$(FILL_DIR)/$$2.odb \
	     FILL_SPEF=$(FILL_DIR)/$$2_$$1.spef FILL_SDC=constraints/wombat_ppe_$$0.sdc \
	     FILL_OUTPUT=$(FILL_DIR)/timing/$$0_$$1_$$2 \
	     $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_DIR)/timing/$$0_$$1_$$2.log scripts/fill_timing.tcl \
	         > $(FILL_DIR)/timing/$$0_$$1_$$2.out 2>&1 || { echo "FAIL fill_timing: session $$0 $$1 $$2 stopped"; exit 1; }' \
	    || status=1; \
	wait $$density || { cat $(FILL_DIR)/density.rpt; status=1; }; \
	exit $$status

# Report and limits
	@cat $(FILL_DIR)/timing/*.slack > $(FILL_DIR)/slacks.txt
	@$(FILL_REPORT) --slacks $(FILL_DIR)/slacks.txt > $(FILL_DIR)/fill_timing.rpt; \
	status=$$?; cat $(FILL_DIR)/fill_timing.rpt; exit $$status

# A slack table with two setup misses, a hold miss, a lost session and an
# unparsed line must be refused for each of them and for nothing else. It
# is judged with the parasitics and sessions of the last run.
FILL_BAD_LINES = 'setup -0.3000 ns in shift at the slow corner' \
                 'setup +0.3100 ns in func at the slow corner' \
                 'hold -0.0040 ns in bist at the fast corner' \
                 'no slack for func fast filled' \
                 'unparsed line'

fill-timing-bad: fill-timing
	@test -f $(FILL_DIR)/fill_timing.rpt || { echo "FAIL fill_timing: no run in $(FILL_DIR), make fill-timing first"; exit 1; }
	@if $(FILL_REPORT) --slacks tests/cases/fill_slacks_bad.txt > $(FILL_DIR)/fill_timing_bad.rpt 2>&1; then \
	    echo "fill_report passed tests/cases/fill_slacks_bad.txt"; exit 1; \
	fi
	@grep '^FAIL' $(FILL_DIR)/fill_timing_bad.rpt
	@for line in $(FILL_BAD_LINES); do \
	    grep '^FAIL fill_timing:' $(FILL_DIR)/fill_timing_bad.rpt | grep -q -F "$$line" || \
	        { echo "fill_report did not refuse: $$line"; exit 1; }; \
	done
	@test "$$(grep -c '^FAIL' $(FILL_DIR)/fill_timing_bad.rpt)" = 5 || \
	    { echo "fill_report refused tests/cases/fill_slacks_bad.txt for another reason as well"; exit 1; }
	@echo "fill_report refused tests/cases/fill_slacks_bad.txt, as it must"

# ----------------------------------------------------------------------------
#  Nets to keep fill away from
# ----------------------------------------------------------------------------
fill-guard-nets:
	@test -f $(FILL_DB) || { echo "FAIL fill_guard: no $(FILL_DB)"; exit 1; }
	@rm -rf $(FILL_GUARD_DIR)
	@mkdir -p $(FILL_GUARD_DIR)
	cp $(FILL_DB) $(FILL_GUARD_DIR)/plain.odb
	FILL_DB=$(FILL_GUARD_DIR)/plain.odb FILL_SPEF=$(FILL_GUARD_DIR)/plain \
	$(OPENROAD) -no_init -exit -threads 1 -log $(FILL_GUARD_DIR)/extract.log scripts/fill_extract.tcl \
	    > $(FILL_GUARD_DIR)/extract.out 2>&1 || { tail -20 $(FILL_GUARD_DIR)/extract.out; exit 1; }
	echo "$(FILL_MODES)" | xargs -n 1 -P $(words $(FILL_MODES)) sh -c \
	    'FILL_MODE=$$0 FILL_CORNER=slow FILL_VARIANT=plain FILL_DB=$(FILL_GUARD_DIR)/plain.odb \
	     FILL_SPEF=$(FILL_GUARD_DIR)/plain_slow.spef FILL_SDC=constraints/wombat_ppe_$$0.sdc \
	     FILL_OUTPUT=$(FILL_GUARD_DIR)/$$0 FILL_GUARD_SLACK=$(FILL_GUARD_SLACK) \
	     $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_GUARD_DIR)/$$0.log scripts/fill_timing.tcl \
	         > $(FILL_GUARD_DIR)/$$0.out 2>&1 || { echo "FAIL fill_guard: session $$0 stopped"; exit 1; }'
	@for mode in $(FILL_MODES); do grep -q '^end$$' $(FILL_GUARD_DIR)/$$mode.nets || { echo "FAIL fill_guard: $$mode ends early"; exit 1; }; done
	@grep -h '^guard_paths' $(FILL_GUARD_DIR)/*.nets
	@cat $(FILL_GUARD_DIR)/*.guard | sort -u | { grep . || true; } > $(FILL_GUARD_DIR)/guard_nets.txt
	@echo "$$(wc -l < $(FILL_GUARD_DIR)/guard_nets.txt) nets on setup paths under $(FILL_GUARD_SLACK) ns in $(FILL_GUARD_DIR)/guard_nets.txt"
