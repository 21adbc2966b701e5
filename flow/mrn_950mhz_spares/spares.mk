# RELEASE 2.1: THE SPARE BASE
# The grade's final database with spare cells in free sites, their inputs tied, their
# flops on free-running clock leaves, and only those nets routed. No cell of 2.0 moves or
# changes, and neither repair nor the ECO stage runs.
SPARES         := mrn_950mhz_spares
SPARES_DIR     := build/$(SPARES)
SPARES_CONFIG  := signoff/$(SPARES).toml
SPARES_SETTINGS := flow/$(SPARES)/settings.tcl
SPARES_BASE    := $(GRADE_DIR)/final/$(FLOW_DESIGN).odb
SPARES_ENV     := FLOW_DIR=$(SPARES_DIR) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) \
                  FLOW_GRADE_SETTINGS=$(SPARES_SETTINGS) SPARES_BASE=$(SPARES_BASE)
SPARES_COMMON  := $(SPARES_SETTINGS) flow/$(GRADE)/settings.tcl flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) \
                  $(wildcard $(PNR_HOOKS)/*.tcl) $(GRADE_SDC)

# A stage runs again only when the content of its inputs or the settings change.
# stage, script, previous database
define spares_stage
$(SPARES_DIR)/$(1)/inputs.sha256: $(SPARES_COMMON) $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT) $(SPARES_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "spare stage $(1): inputs changed"; fi

$(SPARES_DIR)/$(1)/$(FLOW_DESIGN).odb: $(SPARES_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(SPARES_ENV) $(PNR) -log $(SPARES_DIR)/$(1)/log.txt $(2) > /dev/null

.PHONY: spares_$(1)
spares_$(1): $(SPARES_DIR)/$(1)/$(FLOW_DESIGN).odb
endef

$(eval $(call spares_stage,spares,flow/$(SPARES)/spares.tcl,$(SPARES_BASE)))
$(eval $(call spares_stage,final,flow/mrn/final.tcl,$(SPARES_DIR)/spares/$(FLOW_DESIGN).odb))

$(SPARES_DIR)/final/$(FLOW_DESIGN).gds: $(SPARES_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(SPARES_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(SPARES_DIR)/final/gds.log 2>&1

# Database, GDS and hand-off views of the spare base, by the rules of 1.0's views with the
# grade's SDCs.
.PHONY: spares spares_layout spares_views
spares_layout: $(SPARES_DIR)/final/$(FLOW_DESIGN).gds

spares_views: spares_layout
	$(SPARES_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(SPARES_DIR) FLOW_DESIGN=$(FLOW_DESIGN) \
	    VIEW_SDC_PREFIX=constraints/$(GRADE) VIEW_TIMING_SDC=constraints/$(GRADE)_views.sdc

spares: spares_layout spares_views

# CENSUS
# Spares by master and by region of the die, by their connections, and the largest
# distance from a standard cell to a cluster, from a final DEF.
SPARE_CENSUS_LEFS := $(foreach vt,R L SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach macro,$(MACROS),$(FLOW_KIT)/lef/$(macro).lef)
spare_census = tclsh scripts/spare_census.tcl $(1) $(2) $(SPARE_CENSUS_LEFS)

# PIN ORDER
# The pin tables of a layout's Pin order, written from its routed DEF, equal release 1.1's
# (doc/pin_order.rst), which the grade keeps; its scan chains are printed.
# $(1) folder
define pin_tables_check
	tclsh scripts/pin_order.tcl $(1)/final/$(FLOW_DESIGN).def $(1)/final/pin_order.rst
	sed '/^Scan chains/,$$d' doc/pin_order.rst > $(1)/final/pin_order_1_1.txt
	sed '/^Scan chains/,$$d' $(1)/final/pin_order.rst > $(1)/final/pin_order_tables.txt
	test -s $(1)/final/pin_order_tables.txt
	diff $(1)/final/pin_order_1_1.txt $(1)/final/pin_order_tables.txt
	@echo "$(1): the pin tables equal those of releases 1.1 and 2.0"
	sed -n '/^Scan chains/,$$p' $(1)/final/pin_order.rst
endef

# OWN CHECKS
# Scan flush, floorplan with the grade's frozen ports and chain inversion, four-state reset
# run and BIST paths, each seen failing on a spare fault; SLVT share; census; pin tables.
.PHONY: spares_checks
spares_checks: spares_layout grade_pin_order
	$(MAKE) --no-print-directory spare_checks CHECK_NETLIST=$(SPARES_DIR)/final/$(FLOW_DESIGN).v \
	    CHECKS_DIR=build/checks_$(SPARES) CHECKS_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"
	tclsh scripts/check_slvt.tcl $(SPARES_DIR)/final/$(FLOW_DESIGN).def
	$(call spare_census,$(SPARES_DIR)/final/$(FLOW_DESIGN).def,$(SPARES_DIR)/final/spare_census.txt)
	$(call pin_tables_check,$(SPARES_DIR))

# PICTURE
# The spare base's cells with the spares marked, and the spares that the ECO of release
# 2.1 used in a second colour.
.PHONY: spares_picture
spares_picture: runs/$(SPARES).png

runs/$(SPARES).png: $(SPARES_DIR)/final/$(FLOW_DESIGN).odb flow/$(SPARES)/picture.tcl
	@mkdir -p $(SPARES_DIR)/picture
	PICTURE_DEF=$(SPARES_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$(SPARES_DIR)/picture/$(SPARES).png \
	    PICTURE_USED=$(wildcard build/mrn_950mhz_eco1/edit/spares_used.txt) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/$(SPARES)/picture.tcl > $(SPARES_DIR)/picture/log.txt 2>&1
	convert $(SPARES_DIR)/picture/$(SPARES).png -resize 500x -colors 64 PNG8:$@
