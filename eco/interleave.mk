# RELEASE 3.1: PREDICTOR BANKS INTERLEAVED BY THE LOW PC BITS
# A functional change made in metal alone on release 3.0's routed database: the bank
# field of the index takes the fold's low bits. Its RTL, bench and documents are release
# 3.0's copy with the patches in eco/bank_interleave applied after 3.0's, in order.
INTERLEAVE         := mrn_compact_eco1
INTERLEAVE_DIR     := build/$(INTERLEAVE)
INTERLEAVE_SRC     := $(INTERLEAVE_DIR)/src
INTERLEAVE_CASES   := eco/bank_interleave/01-bench-cases.patch
INTERLEAVE_PATCHES := $(COMPACT_PATCHES) $(sort $(wildcard eco/bank_interleave/*.patch)) $(sort $(wildcard eco/record_write/*.patch))
INTERLEAVE_CONFIG  := signoff/$(INTERLEAVE).toml

# PATCHED COPY
# The design file keeps 3.0's 1.176 ns and 850 MHz SDC, which make checks.
$(INTERLEAVE_DIR)/src.sha256: $(INTERLEAVE_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(INTERLEAVE_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "interleave: patches or sources changed"; fi

$(INTERLEAVE_DIR)/design.json: $(INTERLEAVE_DIR)/src.sha256 eco/interleave.mk
	rm -rf $(INTERLEAVE_SRC)
	mkdir -p $(INTERLEAVE_SRC)
	cp --parents $(ECO_COPIED) $(INTERLEAVE_SRC)
	for patch in $(INTERLEAVE_PATCHES); do patch -p1 -d $(INTERLEAVE_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb|doc)/#"$(INTERLEAVE_SRC)/\1/#' $(INTERLEAVE_SRC)/design.json > $@.new
	$(MAKE) --no-print-directory -f flow/$(COMPACT)/compact.mk compact_period_check COMPACT_PERIOD_FILE=$@.new
	mv $@.new $@

.PHONY: interleave_src interleave_bench interleave_function
interleave_src: $(INTERLEAVE_DIR)/design.json

# FUNCTION OF THE PATCHED COPY
interleave_bench: $(INTERLEAVE_DIR)/design.json
	$(SIGNOFF) run $(INTERLEAVE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/interleave_bench

interleave_function: $(INTERLEAVE_DIR)/design.json
	$(SIGNOFF) run $(INTERLEAVE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/interleave_function

# RELEASE 3.0'S FUNCTION WITH THE NEW CASES
# A bench-only copy: 3.0's copy with the case patch alone, whose straight-line case prints
# the lookups per group before the change. Its configuration is 3.0's with this design
# file.
INTERLEAVE_BEFORE  := $(INTERLEAVE_DIR)/before

$(INTERLEAVE_BEFORE)/design.json: $(INTERLEAVE_CASES) $(COMPACT_DIR)/design.json eco/interleave.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(COMPACT_SRC) $(@D)/src
	patch -p1 -d $(@D)/src --batch --forward --no-backup-if-mismatch < $(INTERLEAVE_CASES)
	sed 's#"$(COMPACT_SRC)/#"$(@D)/src/#' $(COMPACT_DIR)/design.json > $@.new
	! grep -q '"$(COMPACT_SRC)/' $@.new
	sed 's#^design = .*#design = "$@"#' $(COMPACT_CONFIG) > $(@D)/$(COMPACT).toml
	test "$$(diff $(COMPACT_CONFIG) $(@D)/$(COMPACT).toml | grep -c '^[<>]')" -eq 2
	mv $@.new $@

.PHONY: interleave_before_bench
interleave_before_bench: $(INTERLEAVE_BEFORE)/design.json
	$(SIGNOFF) run $(INTERLEAVE_BEFORE)/$(COMPACT).toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/interleave_before_bench
	grep -h '^FIGURE \(straight_line\|random\)_' build/signoff/interleave_before_bench/bench/run.*.log

-include eco/bank_interleave/faults.mk

# FOUR-STATE RESET RUN OF THE PATCHED RTL
.PHONY: interleave_reset_xcheck
interleave_reset_xcheck: $(INTERLEAVE_DIR)/design.json
	$(MAKE) --no-print-directory reset_xcheck CHECKS_DIR=build/checks_$(INTERLEAVE)_rtl \
	    CHECKS_RTL="$$(ls $(INTERLEAVE_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO's netlist against this one, at 1.176 ns.
.PHONY: interleave_synth
interleave_synth: $(INTERLEAVE_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(INTERLEAVE_DIR)/synth SYNTH_SDC=$(COMPACT_SDC) \
	    SYNTH_SOURCES="$$(ls $(INTERLEAVE_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

# ECO STAGES
# The edit starts from release 3.0's final database, and the record stage gates the record
# write enables on the edited one. The stages run 3.0's settings with those of
# eco/bank_interleave/settings.tcl over them. The record stage writes the nets and spares
# of both edits, which the route stage and the checks below read.
INTERLEAVE_BASE     := $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb
INTERLEAVE_SETTINGS := eco/bank_interleave/settings.tcl
INTERLEAVE_PLAN     := $(INTERLEAVE_DIR)/record
INTERLEAVE_ENV      := FLOW_DIR=$(INTERLEAVE_DIR) FLOW_NETLIST=$(INTERLEAVE_DIR)/synth/$(FLOW_DESIGN).v FLOW_SDC=$(COMPACT_SDC) \
                       FLOW_GRADE_SETTINGS=$(INTERLEAVE_SETTINGS) INTERLEAVE_BASE=$(INTERLEAVE_BASE) \
                       INTERLEAVE_BASE_DEF=$(COMPACT_DIR)/final/$(FLOW_DESIGN).def
INTERLEAVE_COMMON   := $(INTERLEAVE_SETTINGS) $(COMPACT_SETTINGS) flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) \
                       $(wildcard $(PNR_HOOKS)/*.tcl) $(COMPACT_SDC) eco/train_hysteresis/hold.tcl scripts/routes_changed.py

# stage, script, previous database
define interleave_stage
$(INTERLEAVE_DIR)/$(1)/inputs.sha256: $(INTERLEAVE_COMMON) $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT) $(INTERLEAVE_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "interleave stage $(1): inputs changed"; fi

$(INTERLEAVE_DIR)/$(1)/$(FLOW_DESIGN).odb: $(INTERLEAVE_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(INTERLEAVE_ENV) $(PNR) -log $(INTERLEAVE_DIR)/$(1)/log.txt $(2) > /dev/null || \
	    { grep -E '^(FLOW-ERROR|Error|\[ERROR)' $(INTERLEAVE_DIR)/$(1)/log.txt; exit 1; }

.PHONY: interleave_$(1)
interleave_$(1): $(INTERLEAVE_DIR)/$(1)/$(FLOW_DESIGN).odb
endef

$(eval $(call interleave_stage,edit,eco/bank_interleave/edit.tcl,$(INTERLEAVE_BASE)))
$(eval $(call interleave_stage,record,eco/record_write/edit.tcl,$(INTERLEAVE_DIR)/edit/$(FLOW_DESIGN).odb))
$(eval $(call interleave_stage,route,eco/bank_interleave/route.tcl,$(INTERLEAVE_DIR)/record/$(FLOW_DESIGN).odb))
$(eval $(call interleave_stage,final,flow/mrn/final.tcl,$(INTERLEAVE_DIR)/route/$(FLOW_DESIGN).odb))

$(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).gds: $(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(INTERLEAVE_DIR)/final/gds.log 2>&1

# Database, GDS and hand-off views of release 3.1, with 850 MHz's SDCs.
.PHONY: interleave interleave_layout interleave_views
interleave_layout: interleave_synth $(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).gds

interleave_views: interleave_layout
	$(INTERLEAVE_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(INTERLEAVE_DIR) FLOW_DESIGN=$(FLOW_DESIGN)

interleave: interleave_layout interleave_views

# PATHS THROUGH THE MOVED NETS
# Slack at the end of every path through the nets that the edit changed, on the ECO's
# layout and at the same ends on release 3.0, each with the parasitics of its own sign-off
# run, for each mode.
INTERLEAVE_PATHS := $(INTERLEAVE_DIR)/paths

.PHONY: interleave_paths
interleave_paths:
	@mkdir -p $(INTERLEAVE_PATHS)
	for mode in func shift mbist; do \
	    PATHS_MODE=$$mode PATHS_ENDPOINTS=$(INTERLEAVE_PATHS)/ends_$$mode.txt PATHS_NETS=$(INTERLEAVE_PLAN)/nets_routed.txt \
	        PATHS_ODB=$(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).odb PATHS_SPEF=build/signoff/$(INTERLEAVE)/parasitics \
	        PATHS_OUT=$(INTERLEAVE_PATHS)/after_$$mode.txt \
	        $(INTERLEAVE_ENV) $(PNR) -log $(INTERLEAVE_PATHS)/after_$$mode.log eco/bank_interleave/paths.tcl > /dev/null || exit 1; \
	    PATHS_MODE=$$mode PATHS_ENDPOINTS=$(INTERLEAVE_PATHS)/ends_$$mode.txt \
	        PATHS_ODB=$(COMPACT_DIR)/final/$(FLOW_DESIGN).odb PATHS_SPEF=build/signoff/$(COMPACT)/parasitics \
	        PATHS_OUT=$(INTERLEAVE_PATHS)/before_$$mode.txt \
	        $(INTERLEAVE_ENV) $(PNR) -log $(INTERLEAVE_PATHS)/before_$$mode.log eco/bank_interleave/paths.tcl > /dev/null || exit 1; \
	done
	tclsh eco/bank_interleave/path_table.tcl $(INTERLEAVE_PATHS) > $(INTERLEAVE_PATHS)/table.txt
	cat $(INTERLEAVE_PATHS)/table.txt
	{ echo "# Generated by make interleave_paths (eco/bank_interleave/paths.tcl and path_table.tcl) from the"; \
	  echo "# sign-off parasitics of $(COMPACT) (before) and $(INTERLEAVE) (after); slack in ps, do not edit."; \
	  cat $(INTERLEAVE_PATHS)/table.txt; } > runs/eco_bank_interleave_paths.txt

# PICTURE
.PHONY: interleave_picture
interleave_picture: runs/$(INTERLEAVE).png

runs/$(INTERLEAVE).png: $(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).odb eco/bank_interleave/picture.tcl
	@mkdir -p $(INTERLEAVE_DIR)/picture
	PICTURE_DEF=$(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$(INTERLEAVE_DIR)/picture/$(INTERLEAVE).png \
	    PICTURE_NETS=$(INTERLEAVE_PLAN)/nets_routed.txt PICTURE_USED=$(INTERLEAVE_PLAN)/spares_used.txt \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/bank_interleave/picture.tcl > $(INTERLEAVE_DIR)/picture/log.txt 2>&1
	grep '^picture: ' $(INTERLEAVE_DIR)/picture/log.txt
	convert $(INTERLEAVE_DIR)/picture/$(INTERLEAVE).png -resize 400x -colors 64 PNG8:$@

# MASKS
# The layers whose shapes differ between release 3.0's GDS and the ECO's.
.PHONY: interleave_masks
interleave_masks: $(INTERLEAVE_DIR)/final/masks.txt

$(INTERLEAVE_DIR)/final/masks.txt: $(COMPACT_DIR)/final/$(FLOW_DESIGN).gds $(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).gds scripts/gds_xor.py
	klayout -zz -rd before=$(COMPACT_DIR)/final/$(FLOW_DESIGN).gds -rd after=$(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).gds \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r scripts/gds_xor.py > $(INTERLEAVE_DIR)/final/masks.log 2>&1
	awk 'NR > 1 && $$3 > 0' $@

# NETS MOVED OUTSIDE THE PLAN
# The route stage stops on a net outside the plan whose wires changed. The comparison is
# seen to fail on the routed DEF against a plan without its first net.
.PHONY: interleave_routes_check_bad
interleave_routes_check_bad: $(INTERLEAVE_DIR)/route/$(FLOW_DESIGN).odb
	@mkdir -p $(INTERLEAVE_DIR)/faults
	tail -n +2 $(INTERLEAVE_PLAN)/nets_routed.txt > $(INTERLEAVE_DIR)/faults/plan_short.txt
	! python3 scripts/routes_changed.py $(COMPACT_DIR)/final/$(FLOW_DESIGN).def $(INTERLEAVE_DIR)/route/$(FLOW_DESIGN).def \
	    $(INTERLEAVE_DIR)/faults/plan_short.txt > $(INTERLEAVE_DIR)/faults/routes_changed.txt
	grep 'NOT IN THE PLAN' $(INTERLEAVE_DIR)/faults/routes_changed.txt
	tail -n 1 $(INTERLEAVE_DIR)/faults/routes_changed.txt

# OWN CHECKS ON THE ECO'S LAYOUT
# Release 3.0's checks on the final layout: the floorplan and ports against 3.0's settings
# and outline goals, the SLVT share, the Pin order (1.1's order on every edge, and 3.0's
# tables and chains line for line), the spare census with the ECO's list of used spares,
# scan flush, the four-state reset runs of the netlist and of the RTL, and the BIST paths.
INTERLEAVE_CHECKS    := build/checks_$(INTERLEAVE)
INTERLEAVE_CHECK_DEF := $(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).def
INTERLEAVE_CHECK_ENV := $(INTERLEAVE_ENV) CHECK_SETTINGS=$(COMPACT_SETTINGS) CHECK_LIMITS=signoff/$(COMPACT).limits.toml
INTERLEAVE_USED      := $(INTERLEAVE_PLAN)/spares_used.txt
INTERLEAVE_RTL        = $(sort $(wildcard $(INTERLEAVE_SRC)/rtl/*.v))
interleave_census_run = tclsh scripts/spare_census.tcl -settings $(COMPACT_SETTINGS) -plan_reach $(COMPACT_SPARE_REACH_UM) \
                        -used $(INTERLEAVE_USED) $(1) $(2) $(SPARE_CENSUS_LEFS)

.PHONY: interleave_checks interleave_checks_bad
interleave_checks: interleave_layout
	@mkdir -p $(INTERLEAVE_CHECKS)
	CHECK_DEF=$(INTERLEAVE_CHECK_DEF) $(INTERLEAVE_CHECK_ENV) $(PNR) -log $(INTERLEAVE_CHECKS)/check_floorplan.txt \
	    scripts/check_floorplan.tcl > /dev/null || { grep '^CHECK-' $(INTERLEAVE_CHECKS)/check_floorplan.txt; exit 1; }
	grep '^CHECK-' $(INTERLEAVE_CHECKS)/check_floorplan.txt
	tclsh scripts/check_slvt.tcl $(INTERLEAVE_CHECK_DEF)
	tclsh scripts/pin_order.tcl $(INTERLEAVE_CHECK_DEF) $(INTERLEAVE_CHECKS)/pin_order.rst
	tclsh scripts/pin_sequence.tcl $(COMPACT_PIN_REFERENCE) $(INTERLEAVE_CHECKS)/pin_order.rst
	tclsh scripts/pin_order.tcl $(COMPACT_DIR)/final/$(FLOW_DESIGN).def $(INTERLEAVE_CHECKS)/pin_order_3_0.rst
	diff $(INTERLEAVE_CHECKS)/pin_order_3_0.rst $(INTERLEAVE_CHECKS)/pin_order.rst
	@echo "$(INTERLEAVE): pin tables and scan chains equal release 3.0's"
	$(call interleave_census_run,$(INTERLEAVE_CHECK_DEF),$(INTERLEAVE_CHECKS)/spare_census.txt)
	$(MAKE) --no-print-directory scan_flush reset_xcheck_netlist check_bist_paths reset_xcheck \
	    CHECK_NETLIST=$(INTERLEAVE_DIR)/final/$(FLOW_DESIGN).v CHECKS_DIR=$(INTERLEAVE_CHECKS) \
	    CHECKS_USED_SPARES=$(INTERLEAVE_USED) CHECKS_RTL="$(INTERLEAVE_RTL)"
	$(MAKE) --no-print-directory interleave_checks_bad

# Seen to fail: the census with the used list on release 3.0's layout, where every listed
# spare is still a spare, and the Pin order of a copy with two rn_pc pins swapped against
# 3.0's.
interleave_checks_bad: interleave_routes_check_bad
	@mkdir -p $(INTERLEAVE_CHECKS)/faults
	! $(call interleave_census_run,$(COMPACT_DIR)/final/$(FLOW_DESIGN).def,$(INTERLEAVE_CHECKS)/faults/census_3_0.txt) > /dev/null 2>&1
	grep -c '^fault: used spare .* is still a spare' $(INTERLEAVE_CHECKS)/faults/census_3_0.txt
	tclsh scripts/def_faults.tcl $(INTERLEAVE_CHECK_DEF) $(INTERLEAVE_CHECKS)/faults/pin_swap.def swap_pins 'rn_pc[100]' 'rn_pc[101]'
	tclsh scripts/pin_order.tcl $(INTERLEAVE_CHECKS)/faults/pin_swap.def $(INTERLEAVE_CHECKS)/faults/pin_swap.rst
	! diff $(INTERLEAVE_CHECKS)/pin_order_3_0.rst $(INTERLEAVE_CHECKS)/faults/pin_swap.rst > $(INTERLEAVE_CHECKS)/faults/pin_swap.txt
	grep 'rn_pc\[10[01]\]' $(INTERLEAVE_CHECKS)/faults/pin_swap.txt | head -4
