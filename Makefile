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
include flow/mrn_banks16/banks16.mk
include eco/record_write/faults.mk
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
# the metal-only ECO on it (2.1), the compact derivative (3.0), the metal-only ECO on it
# (3.1) and the sixteen-bank derivative (4.0). The layouts are made one after another,
# since each ECO and the spare base start from the layout before; the eight sign-off runs
# then go two side by side with the cores split between them. Five side by side ran the
# machine's 47 GB out of memory in the release run of 2.1, and two runs were killed; each
# takes up to 12 GB.
RELEASES       := $(DESIGN) $(ECO) $(GRADE) $(SPARES) $(HYST) $(COMPACT) $(INTERLEAVE) $(BANKS16)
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
	$(MAKE) --no-print-directory banks16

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
	$(MAKE) --no-print-directory banks16_checks banks16_pin_order_doc_check banks16_pin_order_doc_check_bad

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

# Release 4.0: its layout and views, its sign-off run in every mode and its own checks.
.PHONY: signoff_banks16
signoff_banks16:
	$(MAKE) --no-print-directory banks16
	$(SIGNOFF) run $(BANKS16_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory banks16_checks banks16_pin_order_doc_check banks16_pin_order_doc_check_bad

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
# The steps run in chains side by side, one after another within a chain. Steps that share
# a patched copy, a synthesis or a layout stage stay in one chain, because every make
# rewrites the stamps of the stages that its target needs, and two makes must never write
# one folder at once. The thread counts of the chains add up to the machine's 15 cores.
CI_CHAINS          := grade compact function layout banks16
CI_CHAIN_grade     := eco_function grade_bench grade_place grade_placed_equivalence grade_early grade_placed_checks
CI_CHAIN_compact   := compact_bench compact_place compact_placed_equivalence compact_early compact_placed_checks
CI_CHAIN_function  := function hysteresis_bench hysteresis_reset_xcheck interleave_bench interleave_reset_xcheck
CI_CHAIN_layout    := place placed_equivalence early placed_checks
CI_CHAIN_banks16   := banks16_bench banks16_reset_xcheck banks16_place banks16_placed_equivalence banks16_early banks16_placed_checks
CI_THREADS_grade   := 4
CI_THREADS_compact := 3
CI_THREADS_function := 2
CI_THREADS_layout  := 3
CI_THREADS_banks16 := 3
CI_STEPS           := $(foreach chain,$(CI_CHAINS),$(CI_CHAIN_$(chain)))
CI_LOGS            := build/ci

$(foreach chain,$(CI_CHAINS),$(foreach step,$(CI_CHAIN_$(chain)),$(eval CI_CHAIN_OF_$(step) := $(chain))))
ci_threads = $(if $(1),PNR_THREADS=$(1) SIGNOFF_CORES=$(1) SYNTH_THREADS=$(1) SIM4_THREADS=$(1))

# ORDER OF THE STEPS
# The grade's placed checks also wait for the layout chain, whose stamps they rewrite. A
# step of CI_STEPS that no chain holds runs alone after all the others.
ci_order = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): | ci-$(word 1,$(1)))$(call ci_order,$(wordlist 2,$(words $(1)),$(1))))
CI_CHAINED         := $(foreach chain,$(CI_CHAINS),$(filter $(CI_STEPS),$(CI_CHAIN_$(chain))))
CI_ALONE           := $(filter-out $(CI_CHAINED),$(CI_STEPS))

$(foreach chain,$(CI_CHAINS),$(call ci_order,$(filter $(CI_STEPS),$(CI_CHAIN_$(chain)))))
$(call ci_order,$(CI_ALONE))
$(if $(CI_ALONE),$(eval ci-$(firstword $(CI_ALONE)): | $(addprefix ci-,$(CI_CHAINED))))
$(if $(filter grade_placed_checks,$(CI_STEPS)),$(eval ci-grade_placed_checks: | $(addprefix ci-,$(filter $(CI_STEPS),$(CI_CHAIN_layout)))))

# A step's own make runs one recipe at a time, so that its chain's thread count holds.
ifdef CI_CHAIN
.NOTPARALLEL:
endif

# RUN AND SUMMARY
# Every step runs even when an earlier one fails. Its output goes to build/ci/STEP.log and
# is printed at the end in the order of CI_STEPS, before the step times and the summary line.
.PHONY: test $(addprefix ci-,$(CI_STEPS))
test:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_CHAINS)) $(addprefix ci-,$(CI_STEPS)); \
	seconds=$$(($$(date +%s) - start)); \
	passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; cat $(CI_LOGS)/$$step.log 2> /dev/null; \
	    result=FAILED; read result took chain threads 2> /dev/null < $(CI_LOGS)/$$step.result; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	    echo "=== $$step $$result"; \
	done; \
	echo "=== step                        chain     threads  seconds  result"; \
	for step in $(CI_STEPS); do \
	    result=FAILED; took=-; chain=-; threads=-; read result took chain threads 2> /dev/null < $(CI_LOGS)/$$step.result; \
	    printf '    %-28s %-9s %7s %8s  %s\n' $$step $$chain $$threads $$took $$result; \
	done; \
	echo "all steps in $$seconds s"; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	test $$failed -eq 0

$(addprefix ci-,$(CI_STEPS)): ci-%:
	@echo "=== $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* CI_CHAIN=$(or $(CI_CHAIN_OF_$*),alone) $(call ci_threads,$(CI_THREADS_$(CI_CHAIN_OF_$*))) \
	    > $(CI_LOGS)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds $(or $(CI_CHAIN_OF_$*),alone) $(or $(CI_THREADS_$(CI_CHAIN_OF_$*)),default)" > $(CI_LOGS)/$*.result; \
	echo "=== $* $$result, $$seconds s"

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
