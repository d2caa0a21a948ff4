# ============================================================================
#  signoff.mk          The whole sign-off and the own checks
# ============================================================================

# --record renews runs/signoff.csv, which is then committed by hand
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-checks

# ----------------------------------------------------------------------------
#  Whole sign-off
# ----------------------------------------------------------------------------
# The sky130 reference is a synthesized netlist with no layout. Of the
# checks, those that read only the sources and that netlist apply to it:
# the bench, coverage and mutants on its RTL, the size of the netlist, the
# bench on the netlist and the recorded figures. The others read the routed
# database. Its constraints are judged by the early run.
SKY130_CHECKS = lock,design,bench,coverage,mutants,size,gatesim,record

# Everything is rebuilt from the committed files. The command's verdicts and
# the project's own checks are all run, so that one failure does not hide
# another; the target fails if any of them failed.
signoff: fw synth gds views
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run signoff/wombat_ppe.toml $(SIGNOFF_FLAGS) --out build/signoff/wombat_ppe || status=1; \
	$(SIGNOFF) run signoff/wombat_ppe_sky130.toml --only $(SKY130_CHECKS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/wombat_ppe_sky130 || status=1; \
	$(SIGNOFF) run signoff/wombat_ppe_sky130.toml --early build/synth/sky130/wombat_ppe.v \
	    --out build/signoff/wombat_ppe_sky130.early || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	$(MAKE) --no-print-directory cell-kinds timing-excerpt || status=1; \
	exit $$status

# The project's own checks, each with the bad input that it must refuse
signoff-checks: check-floorplan check-floorplan-bad \
                check-scan check-scan-bad \
                check-clocks check-clocks-bad \
                check-utilization check-utilization-bad \
                check-reset-x check-reset-x-bad \
                check-trace check-trace-bad \
                check-models check-models-bad \
                check-abstract check-abstract-bad \
                manifest manifest-bad \
                port-table

# ----------------------------------------------------------------------------
#  Report excerpts for the run records
# ----------------------------------------------------------------------------
.PHONY: cell-kinds timing-excerpt
cell-kinds:
	@CELL_DB=$(PNR_DIR)/final.odb $(OPENROAD) -no_splash -no_init -exit scripts/cell_kinds.tcl

timing-excerpt:
	@$(PYTHON) scripts/timing_excerpt.py build/signoff/wombat_ppe/timing --count 3
