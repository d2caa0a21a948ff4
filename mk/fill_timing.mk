# ============================================================================
#  fill_timing.mk      Tile timing under the chip's metal fill
# ============================================================================

FILL_DIR       ?= $(LAYOUT_BUILD)/fill
FILL_DB        ?= $(PNR_DIR)/final.odb
FILL_GDS       ?= $(PNR_DIR)/final.gds
FILL_SOURCE    ?= $(FILL_DB) at commit $(shell git rev-parse --short HEAD 2>/dev/null)
FILL_THREADS   ?= 4
FILL_HOLD_MIN  ?= 0.0

# Speed grades of each layout, each timed under the SDCs of its sign-off
# configuration. The tile serves both grades from one layout, so it is
# filled and extracted once and each grade's constraints are timed on the
# same parasitics. The derivative is signed off at 115 MHz only.
FILL_GRADES_wombat_ppe        = 115 125
FILL_GRADES_wombat_ppe_t4     = 115
FILL_CONFIG_wombat_ppe_115    = wombat_ppe
FILL_CONFIG_wombat_ppe_125    = wombat_ppe_125
FILL_CONFIG_wombat_ppe_t4_115 = wombat_ppe_t4
FILL_GRADES   ?= $(FILL_GRADES_$(LAYOUT))
FILL_GRADE_NAME_115 = 115 MHz
FILL_GRADE_NAME_125 = 125 MHz
FILL_SETUP_115     ?= --setup-min 0.35
FILL_SETUP_125     ?= --setup-above 0.0

fill_config    = $(or $(FILL_CONFIG_$(LAYOUT)_$(strip $(1))),$(error FILL_GRADES holds '$(1)', not a grade of $(LAYOUT): $(FILL_GRADES_$(LAYOUT))))
fill_sdc       = $(CONFIG_SDC_$(call fill_config,$(1))){mode}.sdc

# The filler's own spacing leaves Metal2 to Metal5 under the kit's density
# minimum of 25% in a window and 35% over the die. Fill is therefore placed
# 0.6 um apart, dense enough to meet both, as the chip will need. Left
# empty, the filler's spacing holds.
FILL_SPACE     ?= 0.6

# The fill guard of the stream, which the chip's filler keeps clear (made in
# pnr.mk). Left empty, the tile is filled without a guard.
FILL_GUARD     ?= $(PNR_DIR)/fill_guard.txt

FILL_MODES     = func shift bist
FILL_CORNERS   = slow fast
FILL_SESSIONS  = $(foreach grade,$(FILL_GRADES),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
                 $(foreach variant,plain filled,$(grade) $(subst {mode},$(mode),$(call fill_sdc,$(grade))) $(mode) $(corner) $(variant)))))
FILL_KIT_STOCK = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_KIT_MACROS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros

# $(call fill_report,grade,slack table)
fill_report = $(PYTHON) scripts/fill_report.py --work $(FILL_DIR) --source "$(FILL_SOURCE)" \
              --grade "$(FILL_GRADE_NAME_$(1))" --constraints "$(call fill_sdc,$(1))" --timing $(FILL_DIR)/timing/$(1) \
              $(FILL_SETUP_$(1)) --hold-min $(FILL_HOLD_MIN) $(if $(FILL_GUARD),--guard $(FILL_GUARD)) --slacks $(2)

.PHONY: fill-timing fill-timing-bad fill-guard fill-guard-bad

# The database, GDS and guard are no prerequisites, so the check never
# starts the flow. Every step reruns from them, and PNR_DIR is only read.
# A guard made from another database is refused.
fill-timing:
	@for input in $(FILL_DB) $(FILL_GDS) $(FILL_GUARD); do test -f $$input || { echo "FAIL fill_timing: no $$input"; exit 1; }; done
	@$(if $(FILL_GUARD),grep -q "sha1 $$(sha1sum < $(FILL_DB) | cut -c1-40)" $(FILL_GUARD) || \
	    { echo "FAIL fill_timing: $(FILL_GUARD) was not made from $(FILL_DB)"; exit 1; })
	@rm -rf $(FILL_DIR)
	@mkdir -p $(addprefix $(FILL_DIR)/timing/,$(FILL_GRADES))

# Rules and fill
	$(PYTHON) scripts/fill_rules.py --stock $(FILL_KIT_STOCK) --macros $(FILL_KIT_MACROS) \
	    --output $(FILL_DIR)/fill_rules.json $(if $(FILL_SPACE),--fill-space $(FILL_SPACE)) > $(FILL_DIR)/fill_rules.rpt || { cat $(FILL_DIR)/fill_rules.rpt; exit 1; }
	@cat $(FILL_DIR)/fill_rules.rpt
	cp $(FILL_DB) $(FILL_DIR)/plain.odb
	FILL_PLAIN=$(FILL_DIR)/plain.odb FILL_RULES=$(FILL_DIR)/fill_rules.json \
	FILL_SHAPES=$(FILL_DIR)/fill_shapes.txt FILL_FILLED=$(FILL_DIR)/filled.odb \
	FILL_GUARD=$(FILL_GUARD) \
	$(OPENROAD) -no_init -exit -threads $(FILL_THREADS) -log $(FILL_DIR)/fill_tile.log scripts/fill_tile.tcl \
	    > $(FILL_DIR)/fill_tile.out 2>&1 || { tail -20 $(FILL_DIR)/fill_tile.out; exit 1; }
	@grep 'FLW-018[126]' $(FILL_DIR)/fill_tile.log

# Density, and both copies extracted, one thread each
	@( $(PYTHON) scripts/fill_density.py --gds $(FILL_GDS) --shapes $(FILL_DIR)/fill_shapes.txt $(if $(FILL_GUARD),--guard $(FILL_GUARD)) \
	    --source "$(FILL_SOURCE)" > $(FILL_DIR)/density.rpt 2> $(FILL_DIR)/density.log ) & density=$$!; \
	for variant in plain filled; do \
	    ( FILL_DB=$(FILL_DIR)/$$variant.odb FILL_SPEF=$(FILL_DIR)/$$variant \
	      $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_DIR)/extract_$$variant.log scripts/fill_extract.tcl \
	          > $(FILL_DIR)/extract_$$variant.out 2>&1 || { tail -20 $(FILL_DIR)/extract_$$variant.out; exit 1; } ) & \
	    eval "extract_$$variant=$$!"; \
	done; \
	status=0; wait $$extract_plain || status=1; wait $$extract_filled || status=1; \
	test $$status = 0 || { wait $$density; exit 1; }; \
	echo "$(FILL_SESSIONS)" | xargs -n 5 -P $$(( $(FILL_THREADS) - 1 )) sh -c \
	    'FILL_MODE=$$2 FILL_CORNER=$$3 FILL_VARIANT=$$4 FILL_DB=$(FILL_DIR)/$$4.odb \
	     FILL_SPEF=$(FILL_DIR)/$$4_$$3.spef FILL_SDC=$$1 \
	     FILL_OUTPUT=$(FILL_DIR)/timing/$$0/$$2_$$3_$$4 \
	     $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_DIR)/timing/$$0/$$2_$$3_$$4.log scripts/fill_timing.tcl \
	         > $(FILL_DIR)/timing/$$0/$$2_$$3_$$4.out 2>&1 || { echo "FAIL fill_timing: session $$0 $$2 $$3 $$4 stopped"; exit 1; }' \
	    || status=1; \
	wait $$density || { cat $(FILL_DIR)/density.rpt; touch $(FILL_DIR)/density.failed; }; \
	exit $$status

# Report and limits of each grade, also when the density failed, so that
# one failure does not hide another
	@status=0; \
	test ! -f $(FILL_DIR)/density.failed || status=1; \
	$(foreach grade,$(FILL_GRADES),cat $(FILL_DIR)/timing/$(grade)/*.slack > $(FILL_DIR)/slacks_$(grade).txt; \
	    $(call fill_report,$(grade),$(FILL_DIR)/slacks_$(grade).txt) > $(FILL_DIR)/fill_timing_$(grade).rpt || status=1; \
	    cat $(FILL_DIR)/fill_timing_$(grade).rpt; echo;) \
	exit $$status

# A slack table of each grade with two setup misses, a hold miss, a lost
# session and an unparsed line must be refused for each of them and for
# nothing else, at that grade's bar. The 125 MHz table holds a setup slack
# on its bar of zero, refused, and one of +0.31 ns, which only the 115 MHz
# bar refuses. Each is judged with the parasitics and sessions of the last
# run.
FILL_BAD_115       = tests/cases/fill_slacks_bad.txt
FILL_BAD_LINES_115 = 'setup -0.3000 ns in shift at the slow corner' \
                     'setup +0.3100 ns in func at the slow corner' \
                     'hold -0.0040 ns in bist at the fast corner' \
                     'no slack for func fast filled' \
                     'unparsed line'
FILL_BAD_125       = tests/cases/fill_slacks_bad_125.txt
FILL_BAD_LINES_125 = 'setup +0.0000 ns in func at the slow corner' \
                     'setup -0.1000 ns in bist at the slow corner' \
                     'hold -0.0040 ns in shift at the fast corner' \
                     'no slack for bist fast filled' \
                     'unparsed line'

fill-timing-bad: fill-timing
	@$(foreach grade,$(FILL_GRADES),test -f $(FILL_DIR)/fill_timing_$(grade).rpt || \
	    { echo "FAIL fill_timing: no run in $(FILL_DIR), make fill-timing first"; exit 1; }; \
	if $(call fill_report,$(grade),$(FILL_BAD_$(grade))) > $(FILL_DIR)/fill_timing_bad_$(grade).rpt 2>&1; then \
	    echo "fill_report passed $(FILL_BAD_$(grade))"; exit 1; \
	fi; \
	grep '^FAIL' $(FILL_DIR)/fill_timing_bad_$(grade).rpt; \
	for line in $(FILL_BAD_LINES_$(grade)); do \
	    grep '^FAIL fill_timing: $(FILL_GRADE_NAME_$(grade)) grade,' $(FILL_DIR)/fill_timing_bad_$(grade).rpt | grep -q -F "$$line" || \
	        { echo "fill_report did not refuse at $(FILL_GRADE_NAME_$(grade)): $$line"; exit 1; }; \
	done; \
	test "$$(grep -c '^FAIL' $(FILL_DIR)/fill_timing_bad_$(grade).rpt)" = 5 || \
	    { echo "fill_report refused $(FILL_BAD_$(grade)) for another reason as well"; exit 1; }; \
	echo "fill_report refused $(FILL_BAD_$(grade)) at $(FILL_GRADE_NAME_$(grade)), as it must";)

# A Metal2 window under the kit's minimum beside a memory, with no guard in
# it, must be refused, and one that the guard holds under the minimum must be
# named with the guard as its reason
FILL_BAD_DIR ?= build/fill_bad

.PHONY: fill-density-bad
fill-density-bad:
	@rm -rf $(FILL_BAD_DIR)/density
	@$(PYTHON) tests/cases/fill_density_bad.py $(FILL_BAD_DIR)/density
	@if $(PYTHON) scripts/fill_density.py --gds $(FILL_BAD_DIR)/density/layout.gds \
	        --shapes $(FILL_BAD_DIR)/density/fill_shapes.txt --guard $(FILL_BAD_DIR)/density/guard.txt \
	        --source tests/cases/fill_density_bad.py > $(FILL_BAD_DIR)/density.rpt 2> $(FILL_BAD_DIR)/density.log; then \
	    cat $(FILL_BAD_DIR)/density.rpt; echo "fill_density passed tests/cases/fill_density_bad.py"; exit 1; \
	fi
	@cat $(FILL_BAD_DIR)/density.rpt
	@grep -q '^FAIL fill_density: Metal2 window (0, 0) to (800, 800) at 10.0%, under the window minimum of 25%, .* macros and keep-out 80.8%' \
	    $(FILL_BAD_DIR)/density.rpt || { echo "fill_density did not refuse the window beside the memory"; exit 1; }
	@grep -q '^window under the minimum, reason Metal2 window (1600, 0) to (2400, 800) at 19.4%: the fill guard' \
	    $(FILL_BAD_DIR)/density.rpt || { echo "fill_density did not name the guard as the reason of the east window"; exit 1; }
	@test "$$(grep -c '^FAIL' $(FILL_BAD_DIR)/density.rpt)" = 1 || \
	    { echo "fill_density refused tests/cases/fill_density_bad.py for another reason as well"; exit 1; }
	@echo "fill_density refused tests/cases/fill_density_bad.py, as it must"

# ----------------------------------------------------------------------------
#  Largest loss under fill, for the guard's bound
# ----------------------------------------------------------------------------
# The layout filled without a guard, in a folder of its own, at the grade
# whose SDCs build the guard. Each endpoint's setup slack at the slow corner
# is then read with and without the fill, and the largest loss plus the
# grade's bar must not exceed the guard's FILL_GUARD_SLACK. The fill-timing
# run's own verdict is left aside, since without a guard it is expected to
# fail; only its fill and parasitics are read.
FILL_LOSS_DIR      ?= $(LAYOUT_BUILD)/fill_unguarded

# Every mode must list some endpoint, and the derivative's shift mode met
# setup by +2.526 ns at the slow corner in run 29, above a 2.5 ns window.
FILL_LOSS_WINDOW   ?= 3.0
FILL_LOSS_GRADE_wombat_ppe    = 125
FILL_LOSS_GRADE_wombat_ppe_t4 = 115
FILL_LOSS_BAR_wombat_ppe      = 0.0
FILL_LOSS_BAR_wombat_ppe_t4   = 0.35

.PHONY: fill-loss fill-loss-bad
fill-loss:
	@-$(MAKE) --no-print-directory fill-timing FILL_GUARD= FILL_DIR=$(FILL_LOSS_DIR) \
	    FILL_GRADES=$(FILL_LOSS_GRADE_$(LAYOUT)) > $(FILL_LOSS_DIR).log 2>&1
	@for variant in plain filled; do \
	    test -f $(FILL_LOSS_DIR)/$${variant}_slow.spef || \
	        { tail -20 $(FILL_LOSS_DIR).log; echo "FAIL fill_loss: no $(FILL_LOSS_DIR)/$${variant}_slow.spef"; exit 1; }; \
	done
	@rm -rf $(FILL_LOSS_DIR)/loss
	@mkdir -p $(FILL_LOSS_DIR)/loss
	@echo "$(foreach mode,$(FILL_MODES),$(foreach variant,plain filled,$(mode) $(variant)))" | \
	xargs -n 2 -P $(FILL_THREADS) sh -c \
	    'FILL_DB=$(FILL_LOSS_DIR)/$$1.odb FILL_SPEF=$(FILL_LOSS_DIR)/$$1_slow.spef FILL_SDC=$(FILL_GUARD_SDC)$$0.sdc \
	     FILL_OUTPUT=$(FILL_LOSS_DIR)/loss/$$0_$$1.slack FILL_LOSS_SLACK=$(FILL_LOSS_WINDOW) \
	     $(OPENROAD) -no_init -exit -threads 1 -log $(FILL_LOSS_DIR)/loss/$$0_$$1.log scripts/fill_loss.tcl \
	         > $(FILL_LOSS_DIR)/loss/$$0_$$1.out 2>&1 || { echo "FAIL fill_loss: session $$0 $$1 stopped"; exit 1; }'
	@$(PYTHON) scripts/fill_loss.py --work $(FILL_LOSS_DIR) --modes $(FILL_MODES) \
	    --constraints "$(FILL_GUARD_SDC){mode}.sdc" --bar $(FILL_LOSS_BAR_$(LAYOUT)) --bound $(FILL_GUARD_SLACK) \
	    --window $(FILL_LOSS_WINDOW) > $(FILL_LOSS_DIR)/fill_loss.rpt; \
	status=$$?; \
	cat $(FILL_LOSS_DIR)/fill_loss.rpt; \
	exit $$status

# An endpoint that loses more under fill than the guard's bound allows over
# the bar must be refused
fill-loss-bad:
	@rm -rf $(FILL_BAD_DIR)/loss
	@$(PYTHON) tests/cases/fill_loss_bad.py $(FILL_BAD_DIR)/loss
	@if $(PYTHON) scripts/fill_loss.py --work $(FILL_BAD_DIR)/loss --constraints "constraints/wombat_ppe_{mode}.sdc" \
	        --bar 0.35 --bound 1.15 --window 2.5 > $(FILL_BAD_DIR)/loss.rpt 2>&1; then \
	    cat $(FILL_BAD_DIR)/loss.rpt; echo "fill_loss passed tests/cases/fill_loss_bad.py"; exit 1; \
	fi
	@cat $(FILL_BAD_DIR)/loss.rpt
	@grep -q '^FAIL fill_loss: the guard.s bound 1.15 ns is under the bar +0.35 ns plus the largest loss 1.1000 ns$$' \
	    $(FILL_BAD_DIR)/loss.rpt || { echo "fill_loss refused tests/cases/fill_loss_bad.py for another reason"; exit 1; }
	@test "$$(grep -c '^FAIL' $(FILL_BAD_DIR)/loss.rpt)" = 1 || \
	    { echo "fill_loss refused tests/cases/fill_loss_bad.py for another reason as well"; exit 1; }
	@echo "fill_loss refused tests/cases/fill_loss_bad.py, as it must"

# ----------------------------------------------------------------------------
#  Fill guard of the stream
# ----------------------------------------------------------------------------
fill-guard: $(PNR_DIR)/fill_guard.txt

# A guard with a shape on TopMetal2, a short line and no end line must be
# refused by the stream for each of them and for nothing else.
# It writes beside the fill folder, which fill-timing empties when it starts.
FILL_GUARD_BAD_DIR = $(FILL_DIR)_guard_bad
FILL_GUARD_BAD_LINES = "unknown line 'TopMetal2 " "unknown line 'Metal4 100000 100000'" "no units or nets line, or no end"

fill-guard-bad:
	@test -f $(PNR_DIR)/final.def || { echo "FAIL fill_guard: no $(PNR_DIR)/final.def"; exit 1; }
	@mkdir -p $(FILL_GUARD_BAD_DIR)
	@if SOURCE_DATE_EPOCH=0 $(PYTHON) flow/stream.py $(PNR_DIR)/final.def $(FILL_GUARD_BAD_DIR)/guard_bad.gds tests/cases/fill_guard_bad.txt \
	        > $(FILL_GUARD_BAD_DIR)/guard_bad.rpt 2> $(FILL_GUARD_BAD_DIR)/guard_bad.log; then \
	    echo "stream.py passed tests/cases/fill_guard_bad.txt"; exit 1; \
	fi
	@grep '^FAIL' $(FILL_GUARD_BAD_DIR)/guard_bad.rpt
	@for line in $(FILL_GUARD_BAD_LINES); do \
	    grep '^FAIL' $(FILL_GUARD_BAD_DIR)/guard_bad.rpt | grep -q -F "$$line" || { echo "stream.py did not refuse: $$line"; exit 1; }; \
	done
	@test "$$(grep -c '^FAIL' $(FILL_GUARD_BAD_DIR)/guard_bad.rpt)" = 3 || \
	    { echo "stream.py refused tests/cases/fill_guard_bad.txt for another reason as well"; exit 1; }
	@rm -f $(FILL_GUARD_BAD_DIR)/guard_bad.gds
	@echo "stream.py refused tests/cases/fill_guard_bad.txt, as it must"
