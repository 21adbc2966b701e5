# RELEASE 4.0: SIXTEEN 64X64 PREDICTOR BANKS
# Release 3.1's function with the predictor's 4,096 entries in sixteen 64x64 banks, as a
# new implementation from synthesis. Its RTL, bench and documents are a copy of the frozen
# ones with the patches of eco/strict_confidence, eco/train_hysteresis, eco/erratum_sp13,
# eco/bank_interleave and eco/sixteen_banks applied in order. Its stages run the flow
# scripts of release 1.0 in build/mrn_banks16 with flow/mrn_banks16/settings.tcl read over
# 1.0's settings.
BANKS16         := mrn_banks16
BANKS16_DIR     ?= build/$(BANKS16)
BANKS16_SRC     := $(BANKS16_DIR)/src
BANKS16_PATCHES := $(INTERLEAVE_PATCHES) $(sort $(wildcard eco/sixteen_banks/*.patch))
BANKS16_CONFIG  := signoff/$(BANKS16).toml
BANKS16_SDC     := constraints/mrn_func.sdc

# PATCHED COPY
$(BANKS16_DIR)/src.sha256: $(BANKS16_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(BANKS16_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "banks16: patches or sources changed"; fi

# The design file keeps 1.176 ns and the 850 MHz SDC, which make checks.
$(BANKS16_DIR)/design.json: $(BANKS16_DIR)/src.sha256 flow/$(BANKS16)/banks16.mk
	rm -rf $(BANKS16_SRC)
	mkdir -p $(BANKS16_SRC)
	cp --parents $(ECO_COPIED) $(BANKS16_SRC)
	for patch in $(BANKS16_PATCHES); do patch -p1 -d $(BANKS16_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb|doc)/#"$(BANKS16_SRC)/\1/#' $(BANKS16_SRC)/design.json > $@.new
	$(MAKE) --no-print-directory -f flow/$(COMPACT)/compact.mk compact_period_check COMPACT_PERIOD_FILE=$@.new
	mv $@.new $@

.PHONY: banks16_src banks16_bench banks16_function
banks16_src: $(BANKS16_DIR)/design.json

# FUNCTION OF THE COPY
banks16_bench: $(BANKS16_DIR)/design.json
	$(SIGNOFF) run $(BANKS16_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/banks16_bench

banks16_function: $(BANKS16_DIR)/design.json
	$(SIGNOFF) run $(BANKS16_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/banks16_function

-include eco/sixteen_banks/faults.mk

# FOUR-STATE RESET RUN OF THE COPY
.PHONY: banks16_reset_xcheck
banks16_reset_xcheck: $(BANKS16_DIR)/design.json
	$(MAKE) --no-print-directory reset_xcheck CHECKS_DIR=build/checks_$(BANKS16)_rtl \
	    CHECKS_RTL="$$(ls $(BANKS16_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" CHECKS_MACROS="$(BANKS16_MACRO_MODELS)"

# SYNTHESIS AT 1.176 NS
.PHONY: banks16_synth
banks16_synth: $(BANKS16_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(BANKS16_DIR)/synth SYNTH_SDC=$(BANKS16_SDC) \
	    SYNTH_SOURCES="$$(ls $(BANKS16_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" $(BANKS16_MACRO_VIEWS)

# The level's macro views take the 64x64's in place of the 128x64's.
BANKS16_MACROS  := fakeregfile_64x64 fakeregfile_32x46
BANKS16_MACRO_MODELS := $(foreach macro,$(BANKS16_MACROS),models/$(macro).sv)
BANKS16_MACRO_VIEWS = MACROS="$(BANKS16_MACROS)" SYNTH_LIBS="$(subst fakeregfile_128x64,fakeregfile_64x64,$(SYNTH_LIBS))" \
                      SYNTH_LEFS="$(subst fakeregfile_128x64,fakeregfile_64x64,$(SYNTH_LEFS))" \
                      EQCHECK_LIBS="$(subst fakeregfile_128x64,fakeregfile_64x64,$(EQCHECK_LIBS))"

# The floorplan stage reads the netlist; in the synthesis' own make the netlist has the
# rule of tools/tools.mk.
BANKS16_NETLIST := $(BANKS16_DIR)/synth/$(FLOW_DESIGN).v
ifneq ($(SYNTH_DIR),$(BANKS16_DIR)/synth)
$(BANKS16_NETLIST): banks16_synth ;
endif

# PINS
# Release 1.1's ports scaled to this level's outline, written from the grade's copy of
# 1.1's ports and committed.
BANKS16_WIDTH   := $(shell sed -n 's/^set die_width //p' flow/$(BANKS16)/settings.tcl)
BANKS16_HEIGHT  := $(shell sed -n 's/^set die_height //p' flow/$(BANKS16)/settings.tcl)
BANKS16_PINS    := flow/$(BANKS16)/pins.tcl
.PHONY: banks16_pins banks16_pins_check
banks16_pins:
	tclsh scripts/scale_pins.tcl $(GRADE_PINS) 103.68 207.36 $(BANKS16_WIDTH) $(BANKS16_HEIGHT) $(BANKS16_PINS)

banks16_pins_check:
	@mkdir -p $(BANKS16_DIR)
	tclsh scripts/scale_pins.tcl $(GRADE_PINS) 103.68 207.36 $(BANKS16_WIDTH) $(BANKS16_HEIGHT) $(BANKS16_DIR)/pins.tcl
	diff $(BANKS16_PINS) $(BANKS16_DIR)/pins.tcl

# STAGES
# A stage runs again only when the content of its inputs or the settings change.
BANKS16_SETTINGS ?= flow/$(BANKS16)/settings.tcl
BANKS16_ENV     := FLOW_DIR=$(BANKS16_DIR) FLOW_NETLIST=$(BANKS16_NETLIST) FLOW_SDC=$(BANKS16_SDC) FLOW_GRADE_SETTINGS=$(BANKS16_SETTINGS)
BANKS16_COMMON  := $(BANKS16_PINS) flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl) $(BANKS16_SDC) \
                   $(BANKS16_SETTINGS) $(BANKS16_DIR)/design.json

# stage, script, previous stage, further inputs
define banks16_stage
$(BANKS16_DIR)/$(1)/inputs.sha256: $(BANKS16_COMMON) $(2) $(if $(3),$(BANKS16_DIR)/$(3)/$(FLOW_DESIGN).odb) $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT) $(BANKS16_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "banks16 stage $(1): inputs changed"; fi

$(BANKS16_DIR)/$(1)/$(FLOW_DESIGN).odb: $(BANKS16_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(BANKS16_ENV) $(PNR) -log $(BANKS16_DIR)/$(1)/log.txt $(2) > /dev/null

.PHONY: banks16_$(1)
banks16_$(1): $(BANKS16_DIR)/$(1)/$(FLOW_DESIGN).odb
endef

$(eval $(call banks16_stage,floorplan,flow/mrn/floorplan.tcl,,$(BANKS16_NETLIST) flow/mrn/pdn.tcl flow/$(BANKS16)/columns.tcl))
$(eval $(call banks16_stage,swap,flow/mrn/swap.tcl,floorplan))
$(eval $(call banks16_stage,spares,flow/$(COMPACT)/spares.tcl,swap))
$(eval $(call banks16_stage,gplace,flow/mrn/gplace.tcl,spares))
$(eval $(call banks16_stage,stitch,flow/mrn/stitch.tcl,gplace))
$(eval $(call banks16_stage,place,flow/mrn/place.tcl,stitch))
$(eval $(call banks16_stage,clock,flow/mrn/clock.tcl,place))
$(eval $(call banks16_stage,repair,flow/mrn/repair.tcl,clock))
$(eval $(call banks16_stage,groute,flow/mrn/groute.tcl,repair))
$(eval $(call banks16_stage,droute,flow/mrn/droute.tcl,groute))
$(eval $(call banks16_stage,eco,flow/mrn/eco.tcl,droute))
$(eval $(call banks16_stage,fill,flow/mrn/fill.tcl,eco))
$(eval $(call banks16_stage,final,flow/mrn/final.tcl,fill))

# PLACED LAYOUT
# The placed DEF is that of the place stage: ports buffered, chains stitched, spares in.
BANKS16_PLACED  := $(BANKS16_DIR)/place/$(FLOW_DESIGN)
.PHONY: banks16_place banks16_placed_equivalence banks16_early
banks16_place: $(BANKS16_PLACED).odb

banks16_placed_equivalence: $(BANKS16_PLACED).odb
	$(MAKE) --no-print-directory prove_equivalence PROVE_SYNTH_DIR=$(BANKS16_DIR)/synth PROVE_SDC=$(BANKS16_SDC) \
	    PROVE_SOURCES="$$(ls $(BANKS16_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" PROVE_NETLIST=$(BANKS16_PLACED).v \
	    PROVE_DIR=$(BANKS16_DIR)/place/equivalence PROVE_IGNORED_CELLS=TAPCELL_ASAP7_75t_R $(BANKS16_MACRO_VIEWS)

banks16_early: $(BANKS16_PLACED).odb
	$(SIGNOFF) run $(BANKS16_CONFIG) --early $(BANKS16_PLACED).def -j $(SIGNOFF_CORES) --out build/signoff/banks16_early

# GDS
BANKS16_LEFS    := $(filter-out %/fakeregfile_128x64.lef,$(FLOW_LEFS)) $(FLOW_KIT)/lef/fakeregfile_64x64.lef
$(BANKS16_DIR)/final/$(FLOW_DESIGN).gds: $(BANKS16_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(BANKS16_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(BANKS16_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(BANKS16_DIR)/final/gds.log 2>&1

# SIGN-OFF SUPPLY FEED POINTS
# Written from this level's routed M9 straps by its final stage, as for 1.0, and committed
# so that the sign-off configuration reads them without a layout run.
signoff/$(BANKS16).power.toml: $(BANKS16_DIR)/final/$(FLOW_DESIGN).odb
	{ echo "# Generated by make from $(BANKS16_DIR)/final/bumps.toml, which the flow's final stage writes"; \
	  echo "# from the sixteen-bank level's routed M9 straps; do not edit."; echo "[power]"; cat $(BANKS16_DIR)/final/bumps.toml; } > $@

# The level's database, GDS and hand-off views, by the rules of 1.0's views in a make of
# their own, with the 850 MHz SDCs.
.PHONY: banks16 banks16_layout banks16_views
banks16_layout: $(BANKS16_DIR)/final/$(FLOW_DESIGN).gds signoff/$(BANKS16).power.toml

banks16_views: banks16_layout
	$(BANKS16_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(BANKS16_DIR) FLOW_DESIGN=$(FLOW_DESIGN) \
	    $(BANKS16_MACRO_VIEWS)

banks16: banks16_layout banks16_views

# CELLS BY UNIT
# The first synthesis's cells and area by unit against release 3.1's.
.PHONY: banks16_units
banks16_units: $(BANKS16_NETLIST) $(INTERLEAVE_DIR)/synth/$(FLOW_DESIGN).v
	@mkdir -p $(BANKS16_DIR)/census
	CENSUS_NETLIST=$(BANKS16_NETLIST) CENSUS_OUT=$(BANKS16_DIR)/census/units_$(BANKS16).txt $(BANKS16_ENV) \
	    $(PNR) -log $(BANKS16_DIR)/census/units_$(BANKS16).log flow/$(BANKS16)/unit_census.tcl > /dev/null
	CENSUS_NETLIST=$(INTERLEAVE_DIR)/synth/$(FLOW_DESIGN).v CENSUS_OUT=$(BANKS16_DIR)/census/units_$(INTERLEAVE).txt \
	    FLOW_DIR=$(INTERLEAVE_DIR) FLOW_SDC=$(COMPACT_SDC) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	    $(PNR) -log $(BANKS16_DIR)/census/units_$(INTERLEAVE).log flow/$(BANKS16)/unit_census.tcl > /dev/null
	paste $(BANKS16_DIR)/census/units_$(INTERLEAVE).txt $(BANKS16_DIR)/census/units_$(BANKS16).txt

# TIGHT PATHS BY CLASS
# Worst setup at SS of P1, P3, the predictor write, the free path, the tracker update and
# rn_flush on one stage (PATHS_STAGE, place by default).
PATHS_STAGE ?= place
.PHONY: banks16_path_classes
banks16_path_classes: $(BANKS16_DIR)/$(PATHS_STAGE)/$(FLOW_DESIGN).odb
	PATHS_STAGE=$(PATHS_STAGE) PATHS_OUT=$(BANKS16_DIR)/$(PATHS_STAGE)/path_classes.txt $(BANKS16_ENV) \
	    $(PNR) -log $(BANKS16_DIR)/$(PATHS_STAGE)/path_classes.log flow/$(BANKS16)/path_classes.tcl > /dev/null
	cat $(BANKS16_DIR)/$(PATHS_STAGE)/path_classes.txt

# CONGESTION MAP AND PICTURES
# The open router's global route of the repaired placement as a heat map, and the placed
# and routed layouts with the spares highlighted, by release 3.0's scripts.
.PHONY: banks16_congestion banks16_pictures
banks16_congestion: $(BANKS16_DIR)/repair/$(FLOW_DESIGN).odb flow/$(COMPACT)/congestion.tcl
	@mkdir -p $(BANKS16_DIR)/congestion
	CONGESTION_DEF=$(BANKS16_DIR)/repair/$(FLOW_DESIGN).def CONGESTION_OUT=$(BANKS16_DIR)/congestion/repair LAYOUT_MACROS="$(BANKS16_MACROS)" \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/$(COMPACT)/congestion.tcl > $(BANKS16_DIR)/congestion/log.txt 2>&1

BANKS16_PICTURE_STAGE ?= final
banks16_pictures: $(BANKS16_DIR)/$(BANKS16_PICTURE_STAGE)/$(FLOW_DESIGN).odb flow/$(COMPACT)/picture.tcl
	@mkdir -p $(BANKS16_DIR)/picture
	PICTURE_DEF=$(BANKS16_DIR)/$(BANKS16_PICTURE_STAGE)/$(FLOW_DESIGN).def PICTURE_OUT=$(BANKS16_DIR)/picture/$(BANKS16_PICTURE_STAGE).png \
	    LAYOUT_MACROS="$(BANKS16_MACROS)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/$(COMPACT)/picture.tcl > $(BANKS16_DIR)/picture/log_$(BANKS16_PICTURE_STAGE).txt 2>&1

# The picture of the final layout in the README and the run records
runs/$(BANKS16).png: $(BANKS16_DIR)/picture/final.png
	convert $< -resize 300x -colors 64 PNG8:$@

$(BANKS16_DIR)/picture/final.png:
	$(MAKE) --no-print-directory banks16_pictures BANKS16_PICTURE_STAGE=final

# AREA BY KIND
# The routed layout's cells and area by kind, from which the outline at RTL freeze comes.
.PHONY: banks16_area_census
banks16_area_census: $(BANKS16_DIR)/final/$(FLOW_DESIGN).odb
	@mkdir -p $(BANKS16_DIR)/census
	CENSUS_ODB=$(BANKS16_DIR)/final/$(FLOW_DESIGN).odb CENSUS_OUT=$(BANKS16_DIR)/census/area_$(BANKS16).txt $(BANKS16_ENV) \
	    $(PNR) -log $(BANKS16_DIR)/census/area_$(BANKS16).log flow/$(COMPACT)/area_census.tcl > /dev/null
	cat $(BANKS16_DIR)/census/area_$(BANKS16).txt

# SLEW INTO THE MACROS
# The worst slew at SS on every net into a macro input pin of a layout (BANKS16_SLEW_DB,
# the final one by default) with a SPEF (BANKS16_SLEW_SPEF, the final stage's by default,
# or sign-off's parasitics/SS.spef), and the driver's distance from its macro's pin channel.
BANKS16_SLEW_DB   ?= $(BANKS16_DIR)/final/$(FLOW_DESIGN).odb
BANKS16_SLEW_SPEF ?= $(BANKS16_DIR)/final/$(FLOW_DESIGN).spef
BANKS16_SLEW_OUT  ?= $(BANKS16_DIR)/final/macro_input_slew.txt
.PHONY: banks16_macro_slew
banks16_macro_slew: $(BANKS16_SLEW_DB)
	SLEW_DB=$(BANKS16_SLEW_DB) SLEW_SPEF=$(BANKS16_SLEW_SPEF) SLEW_OUT=$(BANKS16_SLEW_OUT) $(BANKS16_ENV) \
	    $(PNR) -log $(basename $(BANKS16_SLEW_OUT)).log scripts/macro_input_slew.tcl > /dev/null
	cat $(BANKS16_SLEW_OUT)

include flow/mrn_banks16/checks.mk
include flow/mrn_banks16/handoff.mk
