# ============================================================================
#  Makefile            Wombat-PPE builds, flow stages and checks
# ============================================================================

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD     ?= openroad
PYTHON       ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 8

# Flow database folder, set here since several makefiles name it in
# prerequisites, which are expanded as they are read
PNR_DIR      ?= build/pnr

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
