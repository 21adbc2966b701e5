# RELEASE 2.1: SPARE CELLS AND THE TRAIN-HYSTERESIS ECO
# The spare base is the grade's routed database with spare cells in free sites. The ECO
# makes CTRL bit 3 (train_hysteresis) on those spares in metal alone. Its RTL, bench and
# documents are a copy of the frozen ones with the strict-confidence patches and then the
# patches in eco/train_hysteresis applied in order.
HYST           := mrn_950mhz_eco1
HYST_DIR       := build/$(HYST)
HYST_SRC       := $(HYST_DIR)/src
HYST_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard eco/train_hysteresis/*.patch))
HYST_CONFIG    := signoff/$(HYST).toml
HYST_SDC       := $(GRADE_SDC)

# PATCHED COPY
$(HYST_DIR)/src.sha256: $(HYST_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(HYST_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hysteresis: patches or sources changed"; fi

# The design file names the copy's files from the project's root and takes the grade's
# clock and functional SDC.
$(HYST_DIR)/design.json: $(HYST_DIR)/src.sha256 eco/hysteresis.mk
	rm -rf $(HYST_SRC)
	mkdir -p $(HYST_SRC)
	cp --parents $(ECO_COPIED) $(HYST_SRC)
	for patch in $(HYST_PATCHES); do patch -p1 -d $(HYST_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb|doc)/#"$(HYST_SRC)/\1/#' -e 's#"(period_ns|target_ns)": [0-9.]+#"\1": $(GRADE_PERIOD_NS)#' \
	    -e 's#"constraints/mrn_func.sdc"#"$(HYST_SDC)"#' $(HYST_SRC)/design.json > $@.new
	test "$$(grep -c '"\(period_ns\|target_ns\)": $(GRADE_PERIOD_NS)' $@.new)" -eq 2
	grep -q '"$(HYST_SDC)"' $@.new
	mv $@.new $@

.PHONY: hysteresis_src hysteresis_bench hysteresis_function
hysteresis_src: $(HYST_DIR)/design.json

# FUNCTION OF THE TWICE-PATCHED RTL
hysteresis_bench: $(HYST_DIR)/design.json
	$(SIGNOFF) run $(HYST_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/hysteresis_bench

hysteresis_function: $(HYST_DIR)/design.json
	$(SIGNOFF) run $(HYST_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/hysteresis_function

include eco/train_hysteresis/faults.mk

# SYNTHESIS OF THE TWICE-PATCHED RTL
# Sign-off proves the ECO's netlist against this one, at the grade's clock.
.PHONY: hysteresis_synth
hysteresis_synth: $(HYST_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(HYST_DIR)/synth SYNTH_SDC=$(HYST_SDC) \
	    SYNTH_SOURCES="$$(ls $(HYST_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

# ECO STAGES
# The edit starts from the spare base's final database. Its stages run the grade's
# settings with those of eco/train_hysteresis/settings.tcl over them.
HYST_BASE      := $(SPARES_DIR)/final/$(FLOW_DESIGN).odb
HYST_SETTINGS  := eco/train_hysteresis/settings.tcl
HYST_ENV       := FLOW_DIR=$(HYST_DIR) FLOW_NETLIST=$(HYST_DIR)/synth/$(FLOW_DESIGN).v FLOW_SDC=$(HYST_SDC) \
                  FLOW_GRADE_SETTINGS=$(HYST_SETTINGS) HYST_BASE=$(HYST_BASE)
HYST_COMMON    := $(HYST_SETTINGS) $(SPARES_SETTINGS) flow/$(GRADE)/settings.tcl flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) \
                  $(wildcard $(PNR_HOOKS)/*.tcl) $(HYST_SDC) eco/train_hysteresis/hold.tcl

# stage, script, previous database
define hyst_stage
$(HYST_DIR)/$(1)/inputs.sha256: $(HYST_COMMON) $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT) $(HYST_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "hysteresis stage $(1): inputs changed"; fi

$(HYST_DIR)/$(1)/$(FLOW_DESIGN).odb: $(HYST_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(HYST_ENV) $(PNR) -log $(HYST_DIR)/$(1)/log.txt $(2) > /dev/null

.PHONY: hysteresis_$(1)
hysteresis_$(1): $(HYST_DIR)/$(1)/$(FLOW_DESIGN).odb
endef

$(eval $(call hyst_stage,edit,eco/train_hysteresis/edit.tcl,$(HYST_BASE)))
$(eval $(call hyst_stage,route,eco/train_hysteresis/route.tcl,$(HYST_DIR)/edit/$(FLOW_DESIGN).odb))
$(eval $(call hyst_stage,final,flow/mrn/final.tcl,$(HYST_DIR)/route/$(FLOW_DESIGN).odb))

$(HYST_DIR)/final/$(FLOW_DESIGN).gds: $(HYST_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(HYST_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(HYST_DIR)/final/gds.log 2>&1

# Database, GDS and hand-off views of release 2.1, with the grade's SDCs.
.PHONY: hysteresis hysteresis_layout hysteresis_views
hysteresis_layout: hysteresis_synth $(HYST_DIR)/final/$(FLOW_DESIGN).gds

hysteresis_views: hysteresis_layout
	$(HYST_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(HYST_DIR) FLOW_DESIGN=$(FLOW_DESIGN) \
	    VIEW_SDC_PREFIX=constraints/$(GRADE) VIEW_TIMING_SDC=constraints/$(GRADE)_views.sdc

hysteresis: hysteresis_layout hysteresis_views

# OWN CHECKS ON THE ECO'S LAYOUT
# As for the spare base, with the ECO's list of used spares for the reset run, which shows
# control[3] and request_data[3] known; the census counts the spares left.
.PHONY: hysteresis_checks
hysteresis_checks: hysteresis_layout grade_pin_order
	$(MAKE) --no-print-directory spare_checks CHECK_NETLIST=$(HYST_DIR)/final/$(FLOW_DESIGN).v \
	    CHECKS_DIR=build/checks_$(HYST) CHECKS_USED_SPARES=$(HYST_DIR)/edit/spares_used.txt \
	    CHECKS_RTL="$$(ls $(HYST_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"
	tclsh scripts/check_slvt.tcl $(HYST_DIR)/final/$(FLOW_DESIGN).def
	$(call spare_census,$(HYST_DIR)/final/$(FLOW_DESIGN).def,$(HYST_DIR)/final/spare_census.txt)
	$(call pin_tables_check,$(HYST_DIR))

# FOUR-STATE RESET RUN OF THE TWICE-PATCHED RTL
.PHONY: hysteresis_reset_xcheck
hysteresis_reset_xcheck: $(HYST_DIR)/design.json
	$(MAKE) --no-print-directory reset_xcheck CHECKS_DIR=build/checks_$(HYST)_rtl \
	    CHECKS_RTL="$$(ls $(HYST_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

# MASKS
# The layers whose shapes differ between the spare base's GDS and the ECO's.
.PHONY: hysteresis_masks
hysteresis_masks: $(HYST_DIR)/final/masks.txt

$(HYST_DIR)/final/masks.txt: $(SPARES_DIR)/final/$(FLOW_DESIGN).gds $(HYST_DIR)/final/$(FLOW_DESIGN).gds scripts/gds_xor.py
	klayout -zz -rd before=$(SPARES_DIR)/final/$(FLOW_DESIGN).gds -rd after=$(HYST_DIR)/final/$(FLOW_DESIGN).gds \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r scripts/gds_xor.py > $(HYST_DIR)/final/masks.log 2>&1
	awk 'NR > 1 && $$3 > 0' $@

# PATHS THROUGH THE USED SPARES
# Slack at the end of every path through the used spares, on the ECO's layout and at the
# same ends on the spare base, each with the parasitics of its own sign-off run, for each
# mode.
HYST_PATHS     := $(HYST_DIR)/paths

.PHONY: hysteresis_paths
hysteresis_paths:
	@mkdir -p $(HYST_PATHS)
	for mode in func shift mbist; do \
	    PATHS_MODE=$$mode PATHS_ENDPOINTS=$(HYST_PATHS)/ends_$$mode.txt PATHS_USED=$(HYST_DIR)/edit/spares_used.txt \
	        PATHS_ODB=$(HYST_DIR)/final/$(FLOW_DESIGN).odb PATHS_SPEF=build/signoff/$(HYST)/parasitics PATHS_OUT=$(HYST_PATHS)/after_$$mode.txt \
	        $(HYST_ENV) $(PNR) -log $(HYST_PATHS)/after_$$mode.log eco/train_hysteresis/paths.tcl > /dev/null || exit 1; \
	    PATHS_MODE=$$mode PATHS_ENDPOINTS=$(HYST_PATHS)/ends_$$mode.txt PATHS_USED=$(HYST_DIR)/edit/spares_used.txt \
	        PATHS_ODB=$(SPARES_DIR)/final/$(FLOW_DESIGN).odb PATHS_SPEF=build/signoff/$(SPARES)/parasitics PATHS_OUT=$(HYST_PATHS)/before_$$mode.txt \
	        $(HYST_ENV) $(PNR) -log $(HYST_PATHS)/before_$$mode.log eco/train_hysteresis/paths.tcl > /dev/null || exit 1; \
	done
	cat $(foreach mode,func shift mbist,$(HYST_PATHS)/before_$(mode).txt $(HYST_PATHS)/after_$(mode).txt)
