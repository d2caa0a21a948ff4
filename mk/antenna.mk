# ============================================================================
#  antenna.mk          Stricter antenna deck on the final GDS
# ============================================================================

# The flow's GDS keeps the design's name, wombat_ppe, for both layouts. Only
# the hand-off views take the layout's name.
ANTENNA_DIR     ?= $(LAYOUT_BUILD)/antenna
ANTENNA_GDS     ?= $(PNR_DIR)/final.gds
ANTENNA_DEF     ?= $(PNR_DIR)/final.def
ANTENNA_TOP     ?= wombat_ppe
ANTENNA_THREADS ?= 4
ANTENNA_ALLOWED ?= 220
KLAYOUT         ?= klayout

ANTENNA_MAP      = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
ANTENNA_CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_*.gds)

.PHONY: antenna-strict antenna-strict-bad

# ----------------------------------------------------------------------------
#  Stricter deck
# ----------------------------------------------------------------------------
# The kit's deck takes any diffusion on a net as its diode, even one that
# only a higher metal joins. The copy counts a diode for a layer only when
# the layers up to it connect it, and no net as protected as a whole. It
# is made from the installed deck at every run and must show each of its
# four edits, so that a changed kit deck cannot pass as the stricter one.
define antenna_deck
	@test -f $(ANTENNA_KIT_DECK) || { echo "FAIL antenna_strict: no deck $(ANTENNA_KIT_DECK)"; exit 1; }
	@mkdir -p $(1)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	     -e 's/{ var =>/{ "d" => diode, var =>/' \
	     -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	     -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_KIT_DECK))'|" \
	     $(ANTENNA_KIT_DECK) > $(1)/antenna_strict.drc
	@for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '/"; do \
	    test "$$(grep -c -F "$$edit" $(1)/antenna_strict.drc)" = 1 || \
	        { echo "FAIL antenna_strict: the kit deck no longer takes the edit $$edit"; exit 1; }; \
	done
endef

# The deck runs in deep mode, where the net evaluation took one core
# whatever the thread count (7 minutes on the routed tile). The report is
# removed first, so that a run that stops early leaves none.
define antenna_run
	@test -f $(2) || { echo "FAIL antenna_strict: no layout $(2)"; exit 1; }
	@rm -f $(1)/antenna.lyrdb
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r $(1)/antenna_strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
	    -rd report=$(abspath $(1))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(1)/antenna.log 2>&1 || { tail -20 $(1)/antenna.log; echo "FAIL antenna_strict: klayout stopped"; exit 1; }; \
	echo "antenna deck $$(( $$(date +%s) - start )) s" > $(1)/antenna.runtime; \
	cat $(1)/antenna.runtime
	@test -f $(1)/antenna.lyrdb || { echo "FAIL antenna_strict: klayout wrote no report"; exit 1; }
endef

# ----------------------------------------------------------------------------
#  Final GDS
# ----------------------------------------------------------------------------
# Gates are named from the DEF that the GDS was streamed from. A ratio up
# to ANTENNA_ALLOWED on the cumulative metal rules may stand.
antenna-strict:
	@test -f $(ANTENNA_DEF) || { echo "FAIL antenna_strict: no DEF $(ANTENNA_DEF)"; exit 1; }
	$(call antenna_deck,$(ANTENNA_DIR))
	$(call antenna_run,$(ANTENNA_DIR),$(ANTENNA_GDS),$(ANTENNA_TOP))
	@$(PYTHON) scripts/antenna_summary.py $(ANTENNA_DIR)/antenna.lyrdb --allowed $(ANTENNA_ALLOWED) \
	    --layout $(LAYOUT) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --map $(ANTENNA_MAP) \
	    --def $(ANTENNA_DEF) $(addprefix --lef ,$(ANTENNA_LEFS)) $(addprefix --cell-gds ,$(ANTENNA_CELL_GDS)) \
	    > $(ANTENNA_DIR)/antenna_strict.rpt 2>&1; \
	status=$$?; \
	cat $(ANTENNA_DIR)/antenna_strict.rpt; \
	grep -q '^PASS antenna_strict:' $(ANTENNA_DIR)/antenna_strict.rpt && exit $$status; \
	exit 1

# ----------------------------------------------------------------------------
#  Bad layout
# ----------------------------------------------------------------------------
# Four gates of 0.5 um2: on 500 um2 of Metal2 without a diode, the same with
# a diode that only Metal3 joins, 104.5 um2 (ratio 209.5, which stands) and
# 500 um2 with a diode on Metal1, which passes. The first two must fail.
# Against a DEF whose die is 20 um wider, as another layout's would be, the
# same GDS must be refused.
ANTENNA_BAD_DIR = $(ANTENNA_DIR)/bad

antenna-strict-bad:
	@mkdir -p $(ANTENNA_BAD_DIR)
	@$(PYTHON) tests/cases/antenna_bad.py $(ANTENNA_BAD_DIR)/antenna_bad.gds
	$(call antenna_deck,$(ANTENNA_BAD_DIR))
	$(call antenna_run,$(ANTENNA_BAD_DIR),$(ANTENNA_BAD_DIR)/antenna_bad.gds,antenna_bad)
	@if $(PYTHON) scripts/antenna_summary.py $(ANTENNA_BAD_DIR)/antenna.lyrdb --allowed $(ANTENNA_ALLOWED) \
	        --layout $(LAYOUT) --gds $(ANTENNA_BAD_DIR)/antenna_bad.gds --top antenna_bad \
	        > $(ANTENNA_BAD_DIR)/antenna_strict.rpt 2>&1; then \
	    cat $(ANTENNA_BAD_DIR)/antenna_strict.rpt; echo "antenna_summary passed tests/cases/antenna_bad.py"; exit 1; \
	fi
	@cat $(ANTENNA_BAD_DIR)/antenna_strict.rpt
	@for place in '1000.5 Ant.b_Metal2 +1.00 +0.50' '1000.5 Ant.b_Metal2 +101.00 +0.50'; do \
	    grep -q -E "^FAIL +$$place" $(ANTENNA_BAD_DIR)/antenna_strict.rpt || \
	        { echo "antenna_summary did not refuse the gate $$place"; exit 1; }; \
	done
	@grep -q -E '^STANDS +209.5 Ant.b_Metal2 +201.00 +0.50' $(ANTENNA_BAD_DIR)/antenna_strict.rpt || \
	    { echo "antenna_summary refused the gate within the allowed ratio"; exit 1; }
	@! grep -q -E ' 301.00 +0.50' $(ANTENNA_BAD_DIR)/antenna_strict.rpt || \
	    { echo "the deck flagged the gate with its diode on Metal1"; exit 1; }
	@grep -q '^FAIL antenna_strict: 2 gates above' $(ANTENNA_BAD_DIR)/antenna_strict.rpt || \
	    { echo "antenna_summary refused tests/cases/antenna_bad.py for another reason"; exit 1; }
	@echo "antenna_summary refused tests/cases/antenna_bad.py, as it must"
	@if $(PYTHON) scripts/antenna_summary.py $(ANTENNA_BAD_DIR)/antenna.lyrdb --allowed $(ANTENNA_ALLOWED) \
	        --layout $(LAYOUT) --gds $(ANTENNA_BAD_DIR)/antenna_bad.gds --top antenna_bad --map $(ANTENNA_MAP) \
	        --def tests/cases/antenna_die_bad.def > $(ANTENNA_BAD_DIR)/antenna_die.rpt 2>&1; then \
	    cat $(ANTENNA_BAD_DIR)/antenna_die.rpt; echo "antenna_summary passed a GDS against the DEF of another die"; exit 1; \
	fi
	@grep '^FAIL' $(ANTENNA_BAD_DIR)/antenna_die.rpt
	@grep -q '^FAIL antenna_strict: the die of .*antenna_bad.gds is 360.00 x 50.00 um, the die of tests/cases/antenna_die_bad.def 380.00 x 50.00 um$$' \
	    $(ANTENNA_BAD_DIR)/antenna_die.rpt || \
	    { echo "antenna_summary refused tests/cases/antenna_die_bad.def for another reason"; exit 1; }
	@echo "antenna_summary refused the GDS against tests/cases/antenna_die_bad.def, as it must"
