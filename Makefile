# BLOCK
DESIGN         := mrn
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
-include model/model.mk
include eco/eco.mk
include flow/mrn_950mhz/grade.mk
include flow/mrn_950mhz_spares/spares.mk
include eco/hysteresis.mk
include flow/mrn_compact/compact.mk
include eco/interleave.mk
include scripts/checks.mk
include scripts/spare_checks.mk

# FUNCTION
# The bench, mutants and coverage are run by the sign-off command on the RTL. Coverage
# joined at RTL freeze.
.PHONY: bench function
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# WHOLE SIGN-OFF
# Rebuilds every level whose inputs changed, from synthesis to the GDS and the views, runs
# the sign-off command on each, then the project's own checks on each final netlist and
# layout: release 1.0, its ECO (1.1), the 950 MHz grade (2.0), the grade's spare base and
# the metal-only ECO on it (2.1), the compact derivative (3.0) and the metal-only ECO on
# it (3.1). The layouts are made one after another, since each ECO and the spare base
# start from the layout before; the seven sign-off runs then go two side by side with the
# cores split between them. Five side by side ran the machine's 47 GB out of memory in
# the release run of 2.1, and two runs were killed; each takes up to 12 GB.
RELEASES       := $(DESIGN) $(ECO) $(GRADE) $(SPARES) $(HYST) $(COMPACT) $(INTERLEAVE)
SIGNOFF_SIDE_BY_SIDE ?= 2
SIGNOFF_SHARE  ?= 7

.PHONY: signoff layouts signoff_runs release_checks final_checks $(addprefix signoff_run_,$(RELEASES))
# A run that renews runs/signoff.csv is made with SIGNOFF_FLAGS=--record.
signoff:
	$(MAKE) --no-print-directory layouts
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_SIDE_BY_SIDE) signoff_runs SIGNOFF_CORES=$(SIGNOFF_SHARE)
	$(MAKE) --no-print-directory release_checks

layouts:
	$(MAKE) --no-print-directory gds views signoff/$(DESIGN).power.toml
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory hysteresis
	$(MAKE) --no-print-directory compact
	$(MAKE) --no-print-directory interleave

signoff_runs: $(addprefix signoff_run_,$(RELEASES))

# SIGNOFF_FLAGS_<level> adds flags for one level, such as --record for a new one.
$(addprefix signoff_run_,$(RELEASES)): signoff_run_%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*)

release_checks:
	$(MAKE) --no-print-directory final_checks
	$(MAKE) --no-print-directory eco_checks eco_paths
	$(MAKE) --no-print-directory grade_checks
	$(MAKE) --no-print-directory spares_checks
	$(MAKE) --no-print-directory hysteresis_checks hysteresis_paths hysteresis_masks
	$(MAKE) --no-print-directory compact_checks compact_pin_order_doc_check
	$(MAKE) --no-print-directory interleave_checks interleave_paths interleave_masks

# One level at a time: its layout, its sign-off run and its own checks.
.PHONY: signoff_release_1_0 signoff_eco signoff_grade signoff_spares signoff_hysteresis signoff_compact signoff_interleave
signoff_release_1_0:
	$(MAKE) --no-print-directory gds views signoff/$(DESIGN).power.toml
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory final_checks

signoff_eco:
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco_checks eco_paths

signoff_grade:
	$(MAKE) --no-print-directory grade
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade_checks

signoff_spares:
	$(MAKE) --no-print-directory spares
	$(SIGNOFF) run $(SPARES_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory spares_checks

signoff_hysteresis:
	$(MAKE) --no-print-directory hysteresis
	$(SIGNOFF) run $(HYST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory hysteresis_checks hysteresis_paths hysteresis_masks

signoff_compact:
	$(MAKE) --no-print-directory compact
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory compact_checks compact_pin_order_doc_check

signoff_interleave:
	$(MAKE) --no-print-directory interleave
	$(SIGNOFF) run $(INTERLEAVE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory interleave_checks interleave_paths interleave_masks

final_checks: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory own_checks CHECK_STAGE=final
	$(MAKE) --no-print-directory check_floorplan check_floorplan_bad check_slvt_bad
	tclsh scripts/check_slvt.tcl $(FLOW_DIR)/final/$(FLOW_DESIGN).def

# EARLY SIGN-OFF ON THE PLACED LAYOUT
.PHONY: early
early: $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(FLOW_DESIGN).def -j $(SIGNOFF_CORES) --out build/signoff/early

# OWN CHECKS ON THE PLACED LAYOUT
.PHONY: check_slvt check_slvt_bad placed_checks
check_slvt: $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
	tclsh scripts/check_slvt.tcl $(FLOW_DIR)/place/$(FLOW_DESIGN).def

check_slvt_bad:
	! tclsh scripts/check_slvt.tcl tests/cases/slvt_over.v

placed_checks: check_floorplan check_floorplan_bad check_slvt check_slvt_bad own_checks

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := function eco_function place placed_equivalence early placed_checks \
            grade_bench grade_place grade_placed_equivalence grade_early grade_placed_checks \
            hysteresis_bench hysteresis_reset_xcheck \
            compact_bench compact_place compact_placed_equivalence compact_early compact_placed_checks

.PHONY: test $(addprefix ci-,$(CI_STEPS))
test:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

$(addprefix ci-,$(CI_STEPS)): ci-%:
	$(MAKE) --no-print-directory $*

# SIGN-OFF SUPPLY FEED POINTS
# Written from the routed M9 straps by the final stage; committed so that the sign-off
# configuration reads them without a layout run.
signoff/$(DESIGN).power.toml: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
	{ echo "# Generated by make from build/$(DESIGN)/final/bumps.toml, which the flow's final stage writes"; \
	  echo "# from the routed M9 straps; do not edit."; echo "[power]"; cat $(FLOW_DIR)/final/bumps.toml; } > $@

# PICTURES FOR THE README AND THE RUN RECORDS
runs/$(DESIGN)_routed.png: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory picture PICTURE_STAGE=final
	convert $(FLOW_DIR)/final/$(FLOW_DESIGN).png -resize 300x -colors 48 PNG8:$@

runs/$(DESIGN)_placed.png: $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory picture PICTURE_STAGE=place
	convert $(FLOW_DIR)/place/$(FLOW_DESIGN).png -resize 300x -colors 48 PNG8:$@
