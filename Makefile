# ============================================================================
#  Makefile            Wombat-PPE builds, flow stages and checks
# ============================================================================

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD     ?= openroad
PYTHON       ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 8

# ----------------------------------------------------------------------------
#  Layouts
# ----------------------------------------------------------------------------
# The three-thread tile and its four-thread derivative are laid out from the
# same RTL, each from its own synthesis on. LAYOUT picks one for a make run;
# the tile keeps the folders of release 1.4. The thread count comes from the
# layout's design file, as the sign-off reads it.
LAYOUT  ?= wombat_ppe
LAYOUTS  = wombat_ppe wombat_ppe_t4

LAYOUT_BUILD_wombat_ppe      = build
LAYOUT_BUILD_wombat_ppe_t4   = build/wombat_ppe_t4
LAYOUT_CONFIGS_wombat_ppe    = wombat_ppe wombat_ppe_125
LAYOUT_CONFIGS_wombat_ppe_t4 = wombat_ppe_t4
LAYOUT_SDC_wombat_ppe        = constraints/wombat_ppe_125_func.sdc
LAYOUT_SDC_wombat_ppe_t4     = constraints/wombat_ppe_func.sdc

# The derivative's flow aims at its 0.35 ns target plus the 0.18 ns by which
# its global-route slack read above the ECO stage's extraction in its first
# flow (+0.32 ns against +0.141 ns). The tile keeps flow/common.tcl's margin.
LAYOUT_SETUP_MARGIN_wombat_ppe_t4 = 0.53

# Both trees hang each memory on a repeater at its tap and split a tree net
# rather than step its driver to buf_4 (flow/cts.tcl). Without them the
# derivative's first tree reached 2.840 ns and the tile's, from the RTL of
# 9dd9da6, 2.887 ns against the 2.7 ns limit.
LAYOUT_TAP_REPEATER_wombat_ppe    = 1
LAYOUT_CLOCK_SPLIT_wombat_ppe     = 1
LAYOUT_TAP_REPEATER_wombat_ppe_t4 = 1
LAYOUT_CLOCK_SPLIT_wombat_ppe_t4  = 1

LAYOUT_BUILD   = $(or $(LAYOUT_BUILD_$(LAYOUT)),$(error LAYOUT is '$(LAYOUT)', expected one of $(LAYOUTS)))
LAYOUT_CONFIGS = $(LAYOUT_CONFIGS_$(LAYOUT))
LAYOUT_DESIGN  = designs/$(LAYOUT).json

# A thread count given by hand would write one layout's netlist into the
# other's folder
LAYOUT_THREADS := $(or $(shell sed -n 's/.*"WOMBAT_THREADS": *"\([0-9]*\)".*/\1/p' $(LAYOUT_DESIGN) | head -1),3)
ifneq ($(origin THREADS),file)
ifneq ($(origin THREADS),undefined)
ifneq ($(THREADS),$(LAYOUT_THREADS))
$(error THREADS=$(THREADS) differs from $(LAYOUT_DESIGN); pick the layout instead, for example LAYOUT=wombat_ppe_t4)
endif
endif
endif
THREADS := $(LAYOUT_THREADS)

# Flow database folder, set here since several makefiles name it in
# prerequisites, which are expanded as they are read
SYNTH_DIR    ?= $(LAYOUT_BUILD)/synth
PNR_DIR      ?= $(LAYOUT_BUILD)/pnr

# ----------------------------------------------------------------------------
#  Date of the GDS and SPEF
# ----------------------------------------------------------------------------
# Both formats carry a date in their header. The date of the last commit that
# changed a build input stands in for the time of the run, so that a rebuild
# is byte-identical, and a later commit of run records and documents alone
# keeps the date of the run's own commit.
SOURCE_DATE_EPOCH ?= $(shell git log -1 --format=%ct -- . ':(exclude)runs' ':(exclude)doc' ':(exclude)README.md' 2>/dev/null)

# A changed date restamps the views that carry it
.PHONY: source-date
%/source_date: source-date
	@expr "$(SOURCE_DATE_EPOCH)" : '[0-9][0-9]*$$' > /dev/null || \
	    { echo "SOURCE_DATE_EPOCH is '$(SOURCE_DATE_EPOCH)', no date in seconds for the GDS and SPEF: set it or build from a git checkout"; exit 1; }
	@mkdir -p $(@D)
	@echo $(SOURCE_DATE_EPOCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
