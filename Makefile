# BLOCK
DESIGN         := mrn
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  ?= 8

.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

# FUNCTION
# The bench, mutants and coverage are run by the sign-off command on the RTL.
.PHONY: bench function
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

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
CI_STEPS := function place placed_equivalence early placed_checks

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
