# ECO 1: STRICT CONFIDENCE
# Release 1.1 is release 1.0's routed database with a scripted functional change. The
# frozen RTL, bench and documents stay as they are. The patches in eco/strict_confidence
# are applied in order to a copy of them, and the copy is what the ECO's sign-off reads.
ECO            := mrn_eco1
ECO_DIR        := build/$(ECO)
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := $(sort $(wildcard eco/strict_confidence/*.patch))
ECO_COPIED     := $(sort $(wildcard rtl/*.v tb/*.sv)) doc/specification.rst doc/interface.rst design.json
ECO_CONFIG     := signoff/$(ECO).toml

# PATCHED COPY
# The copy is made again only when the content of the patches or of the copied files
# changes. Its design file names the copy's files from the project's root.
$(ECO_DIR)/src.sha256: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: patches or sources changed"; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|doc)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

.PHONY: eco_src
eco_src: $(ECO_DIR)/design.json

# FUNCTION OF THE PATCHED RTL
.PHONY: eco_bench eco_function
eco_bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

eco_function: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco_function

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO's netlist against this one, and nothing else is made from it.
.PHONY: eco_synth
eco_synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"

# ECO STAGES
# The edit starts from release 1.0's final database, which make rebuilds with the frozen
# scripts. Its result stands where the frozen scripts of the later stages look for the
# routed database, and those run unchanged on the ECO's folder: the ECO stage repairs only
# ends that miss its margins, fill fills what is left, and final writes the parasitics,
# reports, bumps and timing views.
ECO_BASE       := $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
ECO_ENV        := FLOW_DIR=$(ECO_DIR) FLOW_NETLIST=$(ECO_DIR)/synth/$(FLOW_DESIGN).v FLOW_SDC=$(FLOW_SDC) ECO_BASE=$(ECO_BASE)
ECO_COMMON     := flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) $(FLOW_SDC)

# stage, script, previous database
define eco_stage
$(ECO_DIR)/$(1)/inputs.sha256: $(ECO_COMMON) $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco stage $(1): inputs changed"; fi

$(ECO_DIR)/$(1)/$(FLOW_DESIGN).odb: $(ECO_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(ECO_ENV) $(PNR) -log $(ECO_DIR)/$(1)/log.txt $(2) > /dev/null
endef

$(eval $(call eco_stage,droute,eco/strict_confidence/edit.tcl,$(ECO_BASE)))
$(eval $(call eco_stage,eco,flow/mrn/eco.tcl,$(ECO_DIR)/droute/$(FLOW_DESIGN).odb))
$(eval $(call eco_stage,fill,flow/mrn/fill.tcl,$(ECO_DIR)/eco/$(FLOW_DESIGN).odb))
$(eval $(call eco_stage,final,flow/mrn/final.tcl,$(ECO_DIR)/fill/$(FLOW_DESIGN).odb))

$(ECO_DIR)/final/$(FLOW_DESIGN).gds: $(ECO_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(ECO_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(ECO_DIR)/final/gds.log 2>&1

# The hand-off views of the ECO's layout are made by the same rules as those of 1.0, in
# a make of their own that knows no layout stage.
.PHONY: eco eco_layout eco_views
eco_layout: eco_synth $(ECO_DIR)/final/$(FLOW_DESIGN).gds

eco_views: eco_layout
	$(ECO_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(ECO_DIR) FLOW_DESIGN=$(FLOW_DESIGN)

eco: eco_layout eco_views

# The Pin order of release 1.1, its scan chains included, comes from the ECO's layout.
.PHONY: eco_pin_order
eco_pin_order: eco_layout
	$(ECO_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk pin_order FLOW_DIR=$(ECO_DIR) FLOW_DESIGN=$(FLOW_DESIGN)

# OWN CHECKS ON THE ECO'S LAYOUT
# The ECO has no placed stage of its own, so the floorplan check reads its final DEF, and
# is seen to fail on a copy of it with one scan input cut from its chain.
.PHONY: eco_checks
eco_checks: eco_layout
	$(MAKE) --no-print-directory scan_flush reset_xcheck reset_xcheck_netlist check_bist_paths \
	    CHECK_NETLIST=$(ECO_DIR)/final/$(FLOW_DESIGN).v CHECKS_DIR=build/checks_$(ECO) \
	    CHECKS_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"
	CHECK_DEF=$(ECO_DIR)/final/$(FLOW_DESIGN).def FLOW_NETLIST=$(ECO_DIR)/synth/$(FLOW_DESIGN).v \
	    $(PNR) -log $(ECO_DIR)/final/check_floorplan.txt scripts/check_floorplan.tcl > /dev/null || \
	    { grep '^CHECK-' $(ECO_DIR)/final/check_floorplan.txt; exit 1; }
	grep '^CHECK-' $(ECO_DIR)/final/check_floorplan.txt
	awk '/^NETS/ { nets = 1 } nets && !done && / SI \)/ { sub(/\( [^()]* SI \)/, ""); done = 1 } { print }' \
	    $(ECO_DIR)/final/$(FLOW_DESIGN).def > $(ECO_DIR)/final/chain_cut.def
	! CHECK_DEF=$(ECO_DIR)/final/chain_cut.def FLOW_NETLIST=$(ECO_DIR)/synth/$(FLOW_DESIGN).v \
	    $(PNR) -log $(ECO_DIR)/final/check_chain_cut.txt scripts/check_floorplan.tcl > /dev/null
	grep 'CHECK-FAIL: chain' $(ECO_DIR)/final/check_chain_cut.txt
	tclsh scripts/check_slvt.tcl $(ECO_DIR)/final/$(FLOW_DESIGN).def

# PATHS THROUGH THE NEW CELLS
# Slack at the end of every path through the ECO's cells, on the ECO's layout and at the
# same ends on 1.0's, each with the parasitics of its own sign-off run, for each mode.
ECO_PATHS      := $(ECO_DIR)/paths

.PHONY: eco_paths
eco_paths:
	@mkdir -p $(ECO_PATHS)
	for mode in func shift mbist; do \
	    PATHS_MODE=$$mode PATHS_ENDPOINTS=$(ECO_PATHS)/ends_$$mode.txt \
	        PATHS_ODB=$(ECO_DIR)/final/$(FLOW_DESIGN).odb PATHS_SPEF=build/signoff/$(ECO)/parasitics PATHS_OUT=$(ECO_PATHS)/after_$$mode.txt \
	        $(ECO_ENV) $(PNR) -log $(ECO_PATHS)/after_$$mode.log eco/strict_confidence/paths.tcl > /dev/null || exit 1; \
	    PATHS_MODE=$$mode PATHS_ENDPOINTS=$(ECO_PATHS)/ends_$$mode.txt \
	        PATHS_ODB=$(FLOW_DIR)/final/$(FLOW_DESIGN).odb PATHS_SPEF=build/signoff/$(DESIGN)/parasitics PATHS_OUT=$(ECO_PATHS)/before_$$mode.txt \
	        $(ECO_ENV) $(PNR) -log $(ECO_PATHS)/before_$$mode.log eco/strict_confidence/paths.tcl > /dev/null || exit 1; \
	done
	cat $(foreach mode,func shift mbist,$(ECO_PATHS)/before_$(mode).txt $(ECO_PATHS)/after_$(mode).txt)

# PICTURE OF THE TOUCHED REGIONS
# The configuration registers (top) and the lanes' confidence registers (bottom), 1.0 on
# the left and the ECO on the right, with the new cells highlighted.
.PHONY: eco_picture
eco_picture: runs/eco_strict_confidence.png

runs/eco_strict_confidence.png: $(ECO_BASE) $(ECO_DIR)/final/$(FLOW_DESIGN).odb eco/strict_confidence/picture.tcl
	@mkdir -p $(ECO_DIR)/picture
	PICTURE_DEF=$(FLOW_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$(ECO_DIR)/picture/before QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit eco/strict_confidence/picture.tcl > $(ECO_DIR)/picture/before.log 2>&1
	PICTURE_DEF=$(ECO_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$(ECO_DIR)/picture/after QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit eco/strict_confidence/picture.tcl > $(ECO_DIR)/picture/after.log 2>&1
	convert \( $(ECO_DIR)/picture/before_config.png $(ECO_DIR)/picture/after_config.png +append \) \
	    \( $(ECO_DIR)/picture/before_lanes.png $(ECO_DIR)/picture/after_lanes.png +append \) -append \
	    -resize 1200x -colors 64 PNG8:$@
