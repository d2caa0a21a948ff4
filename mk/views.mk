# ============================================================================
#  views.mk            Hand-off views and their own checks
# ============================================================================

VIEW_CORNERS    = slow typ fast
VIEW_MODES      = func shift bist
VIEW_THREADS   ?= 4
VIEW_REFERENCE ?= build/synth/sky130/wombat_ppe.v
VIEW_STA       ?= sta

# ----------------------------------------------------------------------------
#  Views of each layout
# ----------------------------------------------------------------------------
# A layout's views carry its own cell name, while the database, the
# constraints and the sign-off keep the design name of the RTL. The sky130
# reference is the tile's alone.
VIEW_DESIGN = wombat_ppe
VIEW_CELL   = $(LAYOUT)

VIEW_GRADES_wombat_ppe        = 115 125
VIEW_GRADES_wombat_ppe_t4     = 115
VIEW_REFERENCES_wombat_ppe    = wombat_ppe_sky130.v wombat_ppe_sky130.sdc
VIEW_REFERENCES_wombat_ppe_t4 =

$(foreach layout,$(LAYOUTS),$(eval VIEW_DIR_$(layout) ?= $(LAYOUT_BUILD_$(layout))/views))

VIEW_DIR    ?= $(VIEW_DIR_$(LAYOUT))
VIEW_WORK   ?= $(VIEW_DIR)-work
VIEW_GRADES  = $(VIEW_GRADES_$(LAYOUT))

VIEW_SESSION = PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CELL=$(VIEW_CELL) VIEW_REFERENCE=$(VIEW_REFERENCE) \
               SOURCE_DATE_EPOCH=$(SOURCE_DATE_EPOCH)

# Each grade's constraints are read from its entry files in constraints/,
# and the views of the 125 MHz grade carry the grade in their names
view_115      = wombat_ppe
view_125      = wombat_ppe_125
view_part_115 =
view_part_125 = _125

view_files = $(1).gds $(1).lef $(1).v $(1)_pg.v \
             $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
             $(foreach grade,$(VIEW_GRADES_$(1)),$(foreach mode,$(VIEW_MODES),$(1)$(view_part_$(grade))_$(mode).sdc)) \
             $(VIEW_REFERENCES_$(1)) port_table.rst
view_paths = $(addprefix $(VIEW_DIR_$(1))/,$(call view_files,$(1)))

VIEW_FILES = $(call view_files,$(LAYOUT))

.PHONY: views view-inputs manifest manifest-bad check-manifest check-manifest-bad
.PHONY: manifest-release check-manifest-release check-manifest-layout-bad
.PHONY: check-models check-models-bad check-abstract check-abstract-bad check-abstract-layout-bad

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------
# As for the flow stages, a view is rebuilt when the hash of its inputs
# changes, never for the time of a file. Each layout keeps its stamps in
# its own work folder.
VIEW_INPUTS_layout      = $(PNR_DIR)/final.odb flow/views.tcl flow/common.tcl
VIEW_INPUTS_constraints = $(PNR_SDC_ALL)
VIEW_INPUTS_reference   = $(VIEW_REFERENCE) constraints/wombat_ppe_sky130.sdc flow/views.tcl

.PRECIOUS: $(VIEW_WORK)/%.sha1

$(VIEW_WORK)/layout.sha1:    $(PNR_DIR)/final.odb
$(VIEW_WORK)/reference.sha1: $(VIEW_REFERENCE)

$(VIEW_WORK)/%.sha1: view-inputs
	@mkdir -p $(@D)/logs
	@{ $(OPENROAD) -version; sha1sum $(VIEW_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
#  OpenROAD sessions
# ----------------------------------------------------------------------------
# One session for the abstract and netlists, one for the extraction of all
# RC corners, and one for each timing model and each mode's constraints.
define view_session
	@start=$$(date +%s); \
	VIEW=$(1) $(VIEW_SESSION) $(OPENROAD) -no_init -exit -threads $(VIEW_THREADS) \
	    -log $(VIEW_WORK)/logs/$(1).log flow/views.tcl > $(VIEW_WORK)/logs/$(1).out 2>&1 \
	    || { tail -20 $(VIEW_WORK)/logs/$(1).out; exit 1; }; \
	echo "view $(1) $$(( $$(date +%s) - start )) s"
endef

$(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_DIR)/$(VIEW_CELL)_pg.v &: $(VIEW_WORK)/layout.sha1
	$(call view_session,physical)

# A new commit date rewrites the SPEF, since its header carries the date
$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).spef) &: $(VIEW_WORK)/layout.sha1 $(VIEW_WORK)/source_date
	$(call view_session,parasitics)

# One model set serves both grades. The period enters no arc, since setup,
# hold, clock-to-output and insertion are all taken from the clock edge, and
# the models written under either grade differ only in the library name.
$(VIEW_DIR)/$(VIEW_CELL)_%.lib: $(VIEW_DIR)/$(VIEW_CELL)_%.spef $(VIEW_WORK)/layout.sha1 $(VIEW_WORK)/constraints.sha1
	$(call view_session,lib_$*)

$(VIEW_DIR)/$(VIEW_CELL)_%.sdc: $(VIEW_DIR)/$(VIEW_CELL)_slow.spef $(VIEW_WORK)/layout.sha1 $(VIEW_WORK)/constraints.sha1
	$(call view_session,sdc_$*)

# The sky130 reference belongs to the tile. Its constraints are written by
# sta, which needs no layout.
ifneq ($(VIEW_REFERENCES_$(LAYOUT)),)
$(VIEW_DIR)/$(VIEW_CELL)_sky130.sdc: $(VIEW_WORK)/reference.sha1
	@VIEW=reference $(VIEW_SESSION) $(VIEW_STA) -no_init -exit flow/views.tcl \
	    > $(VIEW_WORK)/logs/reference.log 2>&1 || { tail -20 $(VIEW_WORK)/logs/reference.log; exit 1; }
	@test -s $@

$(VIEW_DIR)/$(VIEW_CELL)_sky130.v: $(VIEW_REFERENCE)
	@mkdir -p $(@D)
	cp $< $@
endif

# ----------------------------------------------------------------------------
#  Copies
# ----------------------------------------------------------------------------
# A derivative's stream differs from the flow's only in the top cell's name
ifeq ($(VIEW_CELL),$(VIEW_DESIGN))
$(VIEW_DIR)/$(VIEW_CELL).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
else
$(VIEW_DIR)/$(VIEW_CELL).gds: $(PNR_DIR)/final.gds flow/rename_gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/rename_gds.py $< $@ $(VIEW_DESIGN) $(VIEW_CELL)
endif

$(VIEW_DIR)/port_table.rst: doc/port_table.rst
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
#  Manifest
# ----------------------------------------------------------------------------
# Each row names its layout. The release manifest lists the views of every
# layout, each read from its own folder.
RELEASE_MANIFEST ?= build/manifest.csv

manifest:
	@$(PYTHON) scripts/manifest.py --out $(VIEW_DIR)/manifest.csv --layout $(LAYOUT) $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))

manifest-release:
	@$(PYTHON) scripts/manifest.py --out $(RELEASE_MANIFEST) \
	    $(foreach layout,$(LAYOUTS),--layout $(layout) $(call view_paths,$(layout)))

# A view that is missing or empty must stop the manifest
manifest-bad:
	@mkdir -p $(VIEW_WORK)/manifest_bad
	@: > $(VIEW_WORK)/manifest_bad/wombat_ppe_slow.lib
	@rm -f $(VIEW_WORK)/manifest_bad/wombat_ppe.lef
	@for view in wombat_ppe_slow.lib wombat_ppe.lef; do \
	    if $(PYTHON) scripts/manifest.py --out $(VIEW_WORK)/manifest_bad/manifest.csv \
	            doc/port_table.rst $(VIEW_WORK)/manifest_bad/$$view > $(VIEW_WORK)/manifest_bad/$$view.log 2>&1; then \
	        echo "manifest.py accepted $$view"; exit 1; \
	    fi; \
	    cat $(VIEW_WORK)/manifest_bad/$$view.log; \
	done
	@echo "manifest.py refused the missing and the empty view, as it must"

# The views are compared with a release's manifest, for example
# MANIFEST=runs/manifest_1.0.csv. A view that is missing, differs or is not
# listed fails the check. check-manifest judges the views of LAYOUT against
# that layout's rows, and the rows of a manifest without layouts are taken
# as its own. check-manifest-release judges every layout and every row.
MANIFEST ?=

manifest_named = test -n "$(MANIFEST)" || { echo "name the manifest: make $@ MANIFEST=runs/manifest_<release>.csv"; exit 1; }

check-manifest:
	@$(manifest_named)
	@$(PYTHON) scripts/manifest.py --check $(MANIFEST) --layout $(LAYOUT) $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))

check-manifest-release:
	@$(manifest_named)
	@$(PYTHON) scripts/manifest.py --check $(MANIFEST) \
	    $(foreach layout,$(LAYOUTS),--layout $(layout) $(call view_paths,$(layout)))

# The bad manifest holds a wrong hash and a view that is not built, and the
# set holds a file that the manifest does not list. scan_shift_bad.v is
# listed as it is and must match.
MANIFEST_BAD_ITEMS = "hash abstract_bad.lef" "missing wombat_ppe_typ.spef" "unlisted utilization_bad.def"

check-manifest-bad:
	@mkdir -p $(VIEW_WORK)/logs
	@if $(PYTHON) scripts/manifest.py --check tests/cases/manifest_bad.csv tests/cases/abstract_bad.lef \
	        tests/cases/scan_shift_bad.v tests/cases/utilization_bad.def > $(VIEW_WORK)/logs/check_manifest_bad.log 2>&1; then \
	    cat $(VIEW_WORK)/logs/check_manifest_bad.log; echo "check_manifest passed tests/cases/manifest_bad.csv"; exit 1; \
	fi
	@head -1 $(VIEW_WORK)/logs/check_manifest_bad.log
	@grep '^FAIL' $(VIEW_WORK)/logs/check_manifest_bad.log
	@for item in $(MANIFEST_BAD_ITEMS); do \
	    grep -q "^FAIL $$item:" $(VIEW_WORK)/logs/check_manifest_bad.log || \
	        { echo "check_manifest did not refuse $$item in tests/cases/manifest_bad.csv"; exit 1; }; \
	done
	@grep -q '^match scan_shift_bad.v$$' $(VIEW_WORK)/logs/check_manifest_bad.log || \
	    { echo "check_manifest did not match scan_shift_bad.v against its row"; exit 1; }
	@echo "check_manifest refused tests/cases/manifest_bad.csv, as it must"

# The bad two-layout manifest lists a view of the derivative among the
# tile's rows, and the tile's set holds the derivative's abstract. The
# derivative's own row must be left to its layout, not reported missing.
check-manifest-layout-bad:
	@mkdir -p $(VIEW_WORK)/logs
	@if $(PYTHON) scripts/manifest.py --check tests/cases/manifest_layout_bad.csv \
	        --layout wombat_ppe wombat_ppe_t4/views/wombat_ppe_t4.lef \
	        > $(VIEW_WORK)/logs/check_manifest_layout_bad.log 2>&1; then \
	    cat $(VIEW_WORK)/logs/check_manifest_layout_bad.log; \
	    echo "check_manifest passed tests/cases/manifest_layout_bad.csv"; exit 1; \
	fi
	@head -1 $(VIEW_WORK)/logs/check_manifest_layout_bad.log
	@grep -E '^(FAIL|note)' $(VIEW_WORK)/logs/check_manifest_layout_bad.log
	@grep -q '^FAIL layout wombat_ppe_t4_slow.lib: listed as a view of wombat_ppe' $(VIEW_WORK)/logs/check_manifest_layout_bad.log && \
	grep -q '^FAIL layout wombat_ppe_t4.lef: built as a view of wombat_ppe' $(VIEW_WORK)/logs/check_manifest_layout_bad.log && \
	grep -q '^note: 1 view of wombat_ppe_t4 in ' $(VIEW_WORK)/logs/check_manifest_layout_bad.log && \
	! grep -q 'wombat_ppe_t4_typ.spef' $(VIEW_WORK)/logs/check_manifest_layout_bad.log || \
	    { echo "check_manifest did not refuse tests/cases/manifest_layout_bad.csv for the layouts of its views"; exit 1; }
	@echo "check_manifest refused tests/cases/manifest_layout_bad.csv, as it must"

# ----------------------------------------------------------------------------
#  Timing models against flat timing
# ----------------------------------------------------------------------------
# The inputs are no prerequisites, so a check never starts the flow. A
# missing view fails the check.
# Setup, hold and insertion arcs match flat timing exactly. The model's
# clock-to-output tables count the tile's own pin wire against the driver
# only once, which reads up to about 1.5% early at the budget loads, so an
# arc may differ by 20 ps or by 3% of its value, whichever is larger. The
# maximum-RC corner read with nominal parasitics moves arcs by up to 180 ps.
MODEL_TOLERANCE_PS  ?= 20
MODEL_TOLERANCE_PCT ?= 3

define model_check
	MODEL_CORNER=$(1) MODEL_LIB=$(2) MODEL_SPEF=$(3) MODEL_SDC=$(4) \
	MODEL_NETLIST=$(VIEW_DIR)/$(VIEW_CELL).v MODEL_CELL=$(VIEW_CELL) \
	MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_TOLERANCE_PCT=$(MODEL_TOLERANCE_PCT) \
	    $(VIEW_STA) -no_splash -no_init -exit scripts/check_models.tcl > $(5) 2>&1
endef

# A layout's models are held to flat timing of its own netlist under the
# functional constraints of each of its grades. The tile's one model set
# serves both of its grades.
MODEL_GRADES = $(foreach grade,$(VIEW_GRADES),$(grade):constraints/$(view_$(grade))_func.sdc)

check-models:
	@mkdir -p $(VIEW_WORK)/logs
	@status=0; \
	for grade in $(MODEL_GRADES); do \
	    sdc=$${grade#*:}; \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(VIEW_WORK)/logs/check_models_$${grade%%:*}_$$corner.log; \
	        $(call model_check,$$corner,$(VIEW_DIR)/$(VIEW_CELL)_$$corner.lib,$(VIEW_DIR)/$(VIEW_CELL)_$$corner.spef,$$sdc,$$log) \
	            || status=1; \
	        head -1 $$log; \
	        grep -E '^(PASS|FAIL|worst)' $$log; \
	        grep -q '^PASS check_models:' $$log || status=1; \
	    done; \
	done; \
	exit $$status

# The slow model built from the nominal parasitics must be refused, and so
# must copies of the good slow model with an arc retyped, with a line that
# Liberty does not allow and with the other layout's cell name.
MODEL_BAD   = $(VIEW_WORK)/models_bad
MODEL_OTHER = $(firstword $(filter-out $(VIEW_CELL),$(LAYOUTS)))

check-models-bad:
	@mkdir -p $(MODEL_BAD)
	@VIEW=lib_slow VIEW_SPEF=$(VIEW_DIR)/$(VIEW_CELL)_typ.spef $(VIEW_SESSION) VIEW_DIR=$(MODEL_BAD) \
	    $(OPENROAD) -no_init -exit -threads $(VIEW_THREADS) -log $(MODEL_BAD)/lib_slow.log flow/views.tcl \
	    > /dev/null 2>&1 || { tail -20 $(MODEL_BAD)/lib_slow.log; exit 1; }
	@mv $(MODEL_BAD)/$(VIEW_CELL)_slow.lib $(MODEL_BAD)/nominal_rc.lib
	@sed '0,/timing_type : setup_rising/s//timing_type : setup_falling/' \
	    $(VIEW_DIR)/$(VIEW_CELL)_slow.lib > $(MODEL_BAD)/retyped_arc.lib
	@sed '0,/^  cell (/s//  cell_footprint wombat ;\n&/' \
	    $(VIEW_DIR)/$(VIEW_CELL)_slow.lib > $(MODEL_BAD)/stray_line.lib
	@sed 's/^  cell ("\?$(VIEW_CELL)"\?) {$$/  cell ($(MODEL_OTHER)) {/' \
	    $(VIEW_DIR)/$(VIEW_CELL)_slow.lib > $(MODEL_BAD)/other_cell.lib
	@for case in nominal_rc:differs retyped_arc:missing stray_line:unparsed other_cell:cell; do \
	    model=$${case%%:*}; reason=$${case##*:}; log=$(MODEL_BAD)/$$model.log; \
	    if $(call model_check,slow,$(MODEL_BAD)/$$model.lib,$(VIEW_DIR)/$(VIEW_CELL)_slow.spef,constraints/$(view_115)_func.sdc,$$log); then \
	        echo "check_models passed $$model.lib"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$reason" $$log || { cat $$log; echo "check_models did not refuse $$model.lib as $$reason"; exit 1; }; \
	    head -1 $$log; \
	    grep -E '^(FAIL|worst)' $$log | head -5; \
	done
	@echo "check_models refused the nominal-RC slow model and the damaged copies, as it must"

# ----------------------------------------------------------------------------
#  Abstract against the interface
# ----------------------------------------------------------------------------
# The bad abstract holds one planted fault of each kind
ABSTRACT_BAD_ITEMS = window layer keepout top_metal obstruction

# Each layout's abstract is held to the pin-window table of its cell in
# section 2.1 of the interface
check-abstract:
	@mkdir -p $(VIEW_WORK)/logs
	@$(PYTHON) scripts/check_abstract.py --cell $(VIEW_CELL) $(VIEW_DIR)/$(VIEW_CELL).lef doc/interface.rst \
	    > $(VIEW_WORK)/logs/check_abstract.log 2>&1; status=$$?; \
	cat $(VIEW_WORK)/logs/check_abstract.log; exit $$status

# The bad abstract is drawn against the tile's table
check-abstract-bad:
	@mkdir -p $(VIEW_WORK)/logs
	@if $(PYTHON) scripts/check_abstract.py --cell wombat_ppe tests/cases/abstract_bad.lef doc/interface.rst \
	        > $(VIEW_WORK)/logs/check_abstract_bad.log 2>&1; then \
	    cat $(VIEW_WORK)/logs/check_abstract_bad.log; echo "check_abstract passed tests/cases/abstract_bad.lef"; exit 1; \
	fi
	@head -1 $(VIEW_WORK)/logs/check_abstract_bad.log
	@grep '^FAIL' $(VIEW_WORK)/logs/check_abstract_bad.log
	@for item in $(ABSTRACT_BAD_ITEMS); do \
	    grep -q "^FAIL $$item:" $(VIEW_WORK)/logs/check_abstract_bad.log || \
	        { echo "check_abstract did not refuse $$item in tests/cases/abstract_bad.lef"; exit 1; }; \
	done
	@echo "check_abstract refused tests/cases/abstract_bad.lef, as it must"

# The other layout's abstract, built, must be refused against this layout's
# table for its outline and its cell name
check-abstract-layout-bad:
	@mkdir -p $(VIEW_WORK)/logs
	@for pair in $(foreach other,$(filter-out $(LAYOUT),$(LAYOUTS)),$(other):$(VIEW_DIR_$(other))/$(other).lef); do \
	    other=$${pair%%:*}; lef=$${pair#*:}; \
	    log=$(VIEW_WORK)/logs/check_abstract_layout_bad_$$other.log; \
	    if $(PYTHON) scripts/check_abstract.py --cell $(VIEW_CELL) $$lef doc/interface.rst > $$log 2>&1; then \
	        cat $$log; echo "check_abstract passed $$lef against the table of $(VIEW_CELL)"; exit 1; \
	    fi; \
	    head -1 $$log; \
	    grep '^FAIL' $$log; \
	    grep -q "^FAIL outline: die .* does not match the regions of $(VIEW_CELL)," $$log && \
	    grep -q "^FAIL cell: the abstract is of $$other, not $(VIEW_CELL)" $$log || \
	        { echo "check_abstract did not refuse $$lef for the outline and cell of $(VIEW_CELL)"; exit 1; }; \
	    echo "check_abstract refused $$lef against the table of $(VIEW_CELL), as it must"; \
	done
