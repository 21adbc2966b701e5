# RELEASE 3.0: THE COMPACT DERIVATIVE
# Release 2.1's function at 850 MHz as a new implementation from synthesis, in a die 20%
# smaller than 1.0's, with spare cells designed in. Its RTL, bench and documents are a
# copy of the frozen ones with the patches of eco/strict_confidence, eco/train_hysteresis
# and eco/erratum_sp13 applied in order. Its stages run the flow scripts of release 1.0
# in build/mrn_compact with the settings file flow/mrn_compact/settings.tcl read over
# 1.0's settings, and a spare stage of its own between the floorplan and the scan swap.
COMPACT         := mrn_compact
COMPACT_DIR     ?= build/$(COMPACT)
COMPACT_SRC     := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(HYST_PATCHES) $(sort $(wildcard eco/erratum_sp13/*.patch))
COMPACT_CONFIG  := signoff/$(COMPACT).toml
COMPACT_SDC     := constraints/mrn_func.sdc
COMPACT_PERIOD_NS := 1.176

# PATCHED COPY
$(COMPACT_DIR)/src.sha256: $(COMPACT_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(COMPACT_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact: patches or sources changed"; fi

# The design file names the copy's files from the project's root and keeps release 1.0's
# clock and functional SDC, which make checks: the hysteresis patch set leaves them as
# they are, and the copy of release 2.1 takes the grade's.
$(COMPACT_DIR)/design.json: $(COMPACT_DIR)/src.sha256 flow/$(COMPACT)/compact.mk
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp --parents $(ECO_COPIED) $(COMPACT_SRC)
	for patch in $(COMPACT_PATCHES); do patch -p1 -d $(COMPACT_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb|doc)/#"$(COMPACT_SRC)/\1/#' $(COMPACT_SRC)/design.json > $@.new
	$(MAKE) --no-print-directory -f flow/$(COMPACT)/compact.mk compact_period_check COMPACT_PERIOD_FILE=$@.new
	mv $@.new $@

# PERIOD OF THE COPY
# Both clock figures of the design file are 1.176 ns and its SDC is 850 MHz's. Seen to
# fail on a copy with the grade's period.
.PHONY: compact_period_check compact_period_check_bad
COMPACT_PERIOD_FILE ?= $(COMPACT_DIR)/design.json
compact_period_check:
	test "$$(grep -c '"\(period_ns\|target_ns\)": $(COMPACT_PERIOD_NS)[,}]*$$' $(COMPACT_PERIOD_FILE))" -eq 2 || \
	    { echo "$(COMPACT_PERIOD_FILE): period or target is not $(COMPACT_PERIOD_NS) ns"; exit 1; }
	test "$$(grep -c '"\(period_ns\|target_ns\)"' $(COMPACT_PERIOD_FILE))" -eq 2
	grep -q '"$(COMPACT_SDC)"' $(COMPACT_PERIOD_FILE) || { echo "$(COMPACT_PERIOD_FILE): SDC is not $(COMPACT_SDC)"; exit 1; }
	@echo "compact design file: $(COMPACT_PERIOD_NS) ns and $(COMPACT_SDC)"

compact_period_check_bad: $(COMPACT_DIR)/design.json
	sed -E 's#"period_ns": [0-9.]+#"period_ns": 1.052#' $< > $(COMPACT_DIR)/design_1052.json
	! $(MAKE) --no-print-directory -f flow/$(COMPACT)/compact.mk compact_period_check COMPACT_PERIOD_FILE=$(COMPACT_DIR)/design_1052.json

.PHONY: compact_src
compact_src: $(COMPACT_DIR)/design.json

# FUNCTION OF THE COPY
.PHONY: compact_bench compact_function
compact_bench: $(COMPACT_DIR)/design.json
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/compact_bench

compact_function: $(COMPACT_DIR)/design.json
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/compact_function

include eco/erratum_sp13/faults.mk

# SYNTHESIS AT 1.176 NS
.PHONY: compact_synth
compact_synth: $(COMPACT_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_SDC=$(COMPACT_SDC) \
	    SYNTH_SOURCES="$$(ls $(COMPACT_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

# The floorplan stage reads the netlist; in the synthesis' own make the netlist has the
# rule of tools/tools.mk.
COMPACT_NETLIST := $(COMPACT_DIR)/synth/$(FLOW_DESIGN).v
ifneq ($(SYNTH_DIR),$(COMPACT_DIR)/synth)
$(COMPACT_NETLIST): compact_synth ;
endif

# PINS
# Release 1.1's ports scaled to the compact outline, written from the grade's copy of
# 1.1's ports and committed.
COMPACT_PINS    := flow/$(COMPACT)/pins.tcl
.PHONY: compact_pins compact_pins_check
compact_pins:
	tclsh scripts/scale_pins.tcl $(GRADE_PINS) 103.68 207.36 92.61 185.22 $(COMPACT_PINS)

compact_pins_check:
	@mkdir -p $(COMPACT_DIR)
	tclsh scripts/scale_pins.tcl $(GRADE_PINS) 103.68 207.36 92.61 185.22 $(COMPACT_DIR)/pins.tcl
	diff $(COMPACT_PINS) $(COMPACT_DIR)/pins.tcl

# STAGES
# A stage runs again only when the content of its inputs or the settings change.
COMPACT_SETTINGS ?= flow/$(COMPACT)/settings.tcl
COMPACT_ENV     := FLOW_DIR=$(COMPACT_DIR) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=$(COMPACT_SDC) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_COMMON  := $(COMPACT_PINS) flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl) $(COMPACT_SDC) \
                   $(COMPACT_SETTINGS) $(COMPACT_DIR)/design.json

# stage, script, previous stage, further inputs
define compact_stage
$(COMPACT_DIR)/$(1)/inputs.sha256: $(COMPACT_COMMON) $(2) $(if $(3),$(COMPACT_DIR)/$(3)/$(FLOW_DESIGN).odb) $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT) $(COMPACT_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "compact stage $(1): inputs changed"; fi

$(COMPACT_DIR)/$(1)/$(FLOW_DESIGN).odb: $(COMPACT_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(COMPACT_ENV) $(PNR) -log $(COMPACT_DIR)/$(1)/log.txt $(2) > /dev/null

.PHONY: compact_$(1)
compact_$(1): $(COMPACT_DIR)/$(1)/$(FLOW_DESIGN).odb
endef

$(eval $(call compact_stage,floorplan,flow/mrn/floorplan.tcl,,$(COMPACT_NETLIST) flow/mrn/pdn.tcl))
$(eval $(call compact_stage,swap,flow/mrn/swap.tcl,floorplan))
$(eval $(call compact_stage,spares,flow/$(COMPACT)/spares.tcl,swap))
$(eval $(call compact_stage,gplace,flow/mrn/gplace.tcl,spares))
$(eval $(call compact_stage,stitch,flow/mrn/stitch.tcl,gplace))
$(eval $(call compact_stage,place,flow/mrn/place.tcl,stitch))
$(eval $(call compact_stage,clock,flow/mrn/clock.tcl,place))
$(eval $(call compact_stage,repair,flow/mrn/repair.tcl,clock))
$(eval $(call compact_stage,groute,flow/mrn/groute.tcl,repair))
$(eval $(call compact_stage,droute,flow/mrn/droute.tcl,groute))
$(eval $(call compact_stage,eco,flow/mrn/eco.tcl,droute))
$(eval $(call compact_stage,fill,flow/mrn/fill.tcl,eco))
$(eval $(call compact_stage,final,flow/mrn/final.tcl,fill))

# PLACED LAYOUT
# The placed DEF is that of the place stage: ports buffered, chains stitched, spares in.
COMPACT_PLACED  := $(COMPACT_DIR)/place/$(FLOW_DESIGN)
.PHONY: compact_place compact_placed_equivalence compact_early
compact_place: $(COMPACT_PLACED).odb

compact_placed_equivalence: $(COMPACT_PLACED).odb
	$(MAKE) --no-print-directory prove_equivalence PROVE_SYNTH_DIR=$(COMPACT_DIR)/synth PROVE_SDC=$(COMPACT_SDC) \
	    PROVE_SOURCES="$$(ls $(COMPACT_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" PROVE_NETLIST=$(COMPACT_PLACED).v \
	    PROVE_DIR=$(COMPACT_DIR)/place/equivalence PROVE_IGNORED_CELLS=TAPCELL_ASAP7_75t_R

compact_early: $(COMPACT_PLACED).odb
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_PLACED).def -j $(SIGNOFF_CORES) --out build/signoff/compact_early


# SIGN-OFF SUPPLY FEED POINTS
# Written from the compact level's routed M9 straps by its final stage, as for 1.0, and
# committed so that the sign-off configuration reads them without a layout run.
signoff/$(COMPACT).power.toml: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb
	{ echo "# Generated by make from $(COMPACT_DIR)/final/bumps.toml, which the flow's final stage writes"; \
	  echo "# from the compact level's routed M9 straps; do not edit."; echo "[power]"; cat $(COMPACT_DIR)/final/bumps.toml; } > $@

# GDS
$(COMPACT_DIR)/final/$(FLOW_DESIGN).gds: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(COMPACT_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(COMPACT_DIR)/final/gds.log 2>&1

# The compact level's database, GDS and hand-off views, by the rules of 1.0's views in a
# make of their own, with the 850 MHz SDCs.
.PHONY: compact compact_layout compact_views
compact_layout: $(COMPACT_DIR)/final/$(FLOW_DESIGN).gds signoff/$(COMPACT).power.toml

compact_views: compact_layout
	$(COMPACT_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(COMPACT_DIR) FLOW_DESIGN=$(FLOW_DESIGN)

compact: compact_layout compact_views

# PICTURES
# The routed compact layout with its spares highlighted, and beside release 1.1's at the
# same scale (0.08 um a pixel before both are scaled down together).
.PHONY: compact_picture
compact_picture: runs/$(COMPACT).png runs/$(COMPACT)_beside_1_1.png

$(COMPACT_DIR)/picture/$(COMPACT).png: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb flow/$(COMPACT)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(COMPACT_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/$(COMPACT)/picture.tcl > $(COMPACT_DIR)/picture/log.txt 2>&1

$(COMPACT_DIR)/picture/mrn_eco1.png: $(ECO_DIR)/final/$(FLOW_DESIGN).odb flow/$(COMPACT)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(ECO_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/$(COMPACT)/picture.tcl > $(COMPACT_DIR)/picture/log_1_1.txt 2>&1

runs/$(COMPACT).png: $(COMPACT_DIR)/picture/$(COMPACT).png
	convert $< -resize 450x -colors 64 PNG8:$@

runs/$(COMPACT)_beside_1_1.png: $(COMPACT_DIR)/picture/$(COMPACT).png $(COMPACT_DIR)/picture/mrn_eco1.png
	convert $(COMPACT_DIR)/picture/mrn_eco1.png \( -size 80x10 xc:white \) $(COMPACT_DIR)/picture/$(COMPACT).png \
	    -background white -gravity south +append -resize 700x -colors 64 PNG8:$@

include flow/mrn_compact/checks.mk

# HOLD CELLS
# The hold cells of the compact layout and of release 1.1's by kind, with their area.
.PHONY: compact_hold_census
compact_hold_census: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb $(ECO_DIR)/final/$(FLOW_DESIGN).odb
	@mkdir -p $(COMPACT_DIR)/census
	CENSUS_ODB=$(COMPACT_DIR)/final/$(FLOW_DESIGN).odb CENSUS_OUT=$(COMPACT_DIR)/census/hold_$(COMPACT).txt $(COMPACT_ENV) \
	    $(PNR) -log $(COMPACT_DIR)/census/hold_$(COMPACT).log flow/$(COMPACT)/hold_census.tcl > /dev/null
	CENSUS_ODB=$(ECO_DIR)/final/$(FLOW_DESIGN).odb CENSUS_OUT=$(COMPACT_DIR)/census/hold_$(ECO).txt $(COMPACT_ENV) \
	    $(PNR) -log $(COMPACT_DIR)/census/hold_$(ECO).log flow/$(COMPACT)/hold_census.tcl > /dev/null
	cat $(COMPACT_DIR)/census/hold_$(ECO).txt $(COMPACT_DIR)/census/hold_$(COMPACT).txt

# AREA BY KIND
# The compact layout's cells and area by kind against release 1.1's.
.PHONY: compact_area_census
compact_area_census: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb $(ECO_DIR)/final/$(FLOW_DESIGN).odb
	@mkdir -p $(COMPACT_DIR)/census
	CENSUS_ODB=$(COMPACT_DIR)/final/$(FLOW_DESIGN).odb CENSUS_OUT=$(COMPACT_DIR)/census/area_$(COMPACT).txt $(COMPACT_ENV) \
	    $(PNR) -log $(COMPACT_DIR)/census/area_$(COMPACT).log flow/$(COMPACT)/area_census.tcl > /dev/null
	CENSUS_ODB=$(ECO_DIR)/final/$(FLOW_DESIGN).odb CENSUS_OUT=$(COMPACT_DIR)/census/area_$(ECO).txt $(COMPACT_ENV) \
	    $(PNR) -log $(COMPACT_DIR)/census/area_$(ECO).log flow/$(COMPACT)/area_census.tcl > /dev/null
	paste $(COMPACT_DIR)/census/area_$(ECO).txt $(COMPACT_DIR)/census/area_$(COMPACT).txt

# CONGESTION MAP
# The open router's global route of the repaired placement, drawn as a heat map.
.PHONY: compact_congestion
compact_congestion: runs/$(COMPACT)_congestion.png

$(COMPACT_DIR)/congestion/repair.png: $(COMPACT_DIR)/repair/$(FLOW_DESIGN).odb flow/$(COMPACT)/congestion.tcl
	@mkdir -p $(@D)
	CONGESTION_DEF=$(COMPACT_DIR)/repair/$(FLOW_DESIGN).def CONGESTION_OUT=$(COMPACT_DIR)/congestion/repair QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/$(COMPACT)/congestion.tcl > $(COMPACT_DIR)/congestion/log.txt 2>&1

runs/$(COMPACT)_congestion.png: $(COMPACT_DIR)/congestion/repair.png
	convert $< -resize 450x -colors 64 PNG8:$@

# PIN ORDER OF 3.0
# The Pin order of the compact layout, written from its final DEF and committed as
# doc/pin_order_compact.rst; the release checks compare it with one written from the DEF
# of this build.
.PHONY: compact_pin_order_doc compact_pin_order_doc_check
compact_pin_order_doc: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb
	tclsh scripts/pin_order.tcl $(COMPACT_DIR)/final/$(FLOW_DESIGN).def doc/pin_order_compact.rst

compact_pin_order_doc_check: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb
	@mkdir -p $(COMPACT_DIR)/final/pin_order
	tclsh scripts/pin_order.tcl $(COMPACT_DIR)/final/$(FLOW_DESIGN).def $(COMPACT_DIR)/final/pin_order/pin_order.rst
	diff doc/pin_order_compact.rst $(COMPACT_DIR)/final/pin_order/pin_order.rst
