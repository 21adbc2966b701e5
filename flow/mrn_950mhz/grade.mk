# RELEASE 2.0: THE 950 MHZ GRADE
# Release 1.1's function (the frozen RTL with the strict-confidence patches, as the ECO's
# copy has it) closed at 1.052 ns as a second implementation at 1.1's outline and pins.
# Its stages run the flow scripts of release 1.0 in build/mrn_950mhz, with the grade's
# settings file read over 1.0's settings, and two stages of its own after placement: the
# planned nets and the SLVT swap.
GRADE          := mrn_950mhz
GRADE_DIR      ?= build/$(GRADE)
GRADE_CONFIG   := signoff/$(GRADE).toml
GRADE_SDC      := constraints/$(GRADE)_func.sdc
GRADE_SDCS     := $(foreach mode,func shift mbist,constraints/$(GRADE)_$(mode).sdc)
GRADE_SETTINGS ?= flow/$(GRADE)/settings.tcl
GRADE_PINS     := flow/$(GRADE)/pins_1_1.tcl
GRADE_PERIOD_NS := 1.052
GRADE_NETLIST  := $(GRADE_DIR)/synth/$(FLOW_DESIGN).v
GRADE_ENV      := FLOW_DIR=$(GRADE_DIR) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS)
GRADE_COMMON   := $(GRADE_PINS) flow/$(GRADE)/settings.tcl flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl) $(GRADE_SDC) $(GRADE_SETTINGS) \
                  $(GRADE_DIR)/design.json
GRADE_STAGES   := floorplan swap gplace stitch place plan vtswap clock repair groute droute vtswap_routed eco fill final

# DESIGN FILE
# The ECO's patched design file with the grade's clock, so that the bench, the gate-level
# runs and the workload activity behind power and IR run at 1.052 ns, and with the grade's
# functional SDC.
$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json flow/$(GRADE)/grade.mk
	@mkdir -p $(@D)
	sed -E -e 's#"(period_ns|target_ns)": [0-9.]+#"\1": $(GRADE_PERIOD_NS)#' \
	    -e 's#"constraints/mrn_func.sdc"#"$(GRADE_SDC)"#' $< > $@.new
	test "$$(grep -c '"\(period_ns\|target_ns\)": $(GRADE_PERIOD_NS)' $@.new)" -eq 2
	grep -q '"$(GRADE_SDC)"' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: grade_src
grade_src: $(GRADE_DIR)/design.json

# CONSTRAINTS
# Each mode's SDC of the grade is that of 850 MHz but for the clock's period (the shift
# mode's is 10 ns in both) and a header of comments.
.PHONY: grade_sdc_check grade_sdc_check_bad
grade_sdc_body = sed -E -e '/^\# RELEASE 2.0/,/^$$/d' -e 's/-period [0-9]+ \[get_ports clk\]/-period PERIOD [get_ports clk]/' $(1) > $(2)

grade_sdc_check:
	@mkdir -p $(GRADE_DIR)/sdc_check
	for mode in func shift mbist; do \
	    $(call grade_sdc_body,constraints/mrn_$$mode.sdc,$(GRADE_DIR)/sdc_check/mrn_$$mode.sdc); \
	    $(call grade_sdc_body,constraints/$(GRADE)_$$mode.sdc,$(GRADE_DIR)/sdc_check/$(GRADE)_$$mode.sdc); \
	    diff $(GRADE_DIR)/sdc_check/mrn_$$mode.sdc $(GRADE_DIR)/sdc_check/$(GRADE)_$$mode.sdc || \
	        { echo "constraints/$(GRADE)_$$mode.sdc differs from constraints/mrn_$$mode.sdc beyond the period"; exit 1; }; done
	grep -q -- '-period 1052 ' constraints/$(GRADE)_func.sdc
	grep -q -- '-period 1052 ' constraints/$(GRADE)_mbist.sdc
	grep -q -- '-period 10000 ' constraints/$(GRADE)_shift.sdc
	@echo "grade SDC: the three modes equal those of 850 MHz but for the period"

# Seen to fail on a copy of the grade's func SDC with the rename input budget changed.
grade_sdc_check_bad: grade_sdc_check
	@mkdir -p $(GRADE_DIR)/sdc_bad
	sed 's/-max 420 $$rename_inputs/-max 380 $$rename_inputs/' $(GRADE_SDC) > $(GRADE_DIR)/sdc_bad/func.sdc
	! cmp -s $(GRADE_SDC) $(GRADE_DIR)/sdc_bad/func.sdc
	$(call grade_sdc_body,$(GRADE_DIR)/sdc_bad/func.sdc,$(GRADE_DIR)/sdc_bad/body.sdc)
	! diff $(GRADE_DIR)/sdc_check/mrn_func.sdc $(GRADE_DIR)/sdc_bad/body.sdc

# FUNCTION AT THE GRADE'S CLOCK
.PHONY: grade_bench
grade_bench: $(GRADE_DIR)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/grade_bench

# SYNTHESIS AT 1.052 NS
.PHONY: grade_synth
grade_synth: $(GRADE_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=$(GRADE_SDC) \
	    SYNTH_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"

# The floorplan stage reads the netlist; in the synthesis' own make the netlist has the
# rule of tools/tools.mk.
ifneq ($(SYNTH_DIR),$(GRADE_DIR)/synth)
$(GRADE_NETLIST): grade_synth ;
endif

# STAGES
# A stage runs again only when the content of its inputs or the settings change.
# stage, script, previous stage, further inputs
define grade_stage
$(GRADE_DIR)/$(1)/inputs.sha256: $(GRADE_COMMON) $(2) $(if $(3),$(GRADE_DIR)/$(3)/$(FLOW_DESIGN).odb) $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(PNR_VERSION) $(FLOW_KIT) $(GRADE_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "grade stage $(1): inputs changed"; fi

$(GRADE_DIR)/$(1)/$(FLOW_DESIGN).odb: $(GRADE_DIR)/$(1)/inputs.sha256
	rm -f $$@
	$(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/$(1)/log.txt $(2) > /dev/null

.PHONY: grade_$(1)
grade_$(1): $(GRADE_DIR)/$(1)/$(FLOW_DESIGN).odb
endef

$(eval $(call grade_stage,floorplan,flow/mrn/floorplan.tcl,,$(GRADE_NETLIST) flow/mrn/pdn.tcl))
$(eval $(call grade_stage,swap,flow/mrn/swap.tcl,floorplan))
$(eval $(call grade_stage,gplace,flow/mrn/gplace.tcl,swap))
$(eval $(call grade_stage,stitch,flow/mrn/stitch.tcl,gplace))
$(eval $(call grade_stage,place,flow/mrn/place.tcl,stitch))
$(eval $(call grade_stage,plan,flow/$(GRADE)/plan.tcl,place))
$(eval $(call grade_stage,vtswap,flow/$(GRADE)/vtswap.tcl,plan))
$(eval $(call grade_stage,clock,flow/mrn/clock.tcl,vtswap))
$(eval $(call grade_stage,repair,flow/mrn/repair.tcl,clock))
$(eval $(call grade_stage,groute,flow/mrn/groute.tcl,repair))
$(eval $(call grade_stage,droute,flow/mrn/droute.tcl,groute))
$(eval $(call grade_stage,vtswap_routed,flow/$(GRADE)/vtswap_routed.tcl,droute,flow/$(GRADE)/vtswap.tcl))
$(eval $(call grade_stage,eco,flow/mrn/eco.tcl,vtswap_routed))
$(eval $(call grade_stage,fill,flow/mrn/fill.tcl,eco))
$(eval $(call grade_stage,final,flow/mrn/final.tcl,fill))

# SIGN-OFF SUPPLY FEED POINTS
# Written from the grade's routed M9 straps by its final stage, as for 1.0, and committed
# so that the sign-off configuration reads them without a layout run.
signoff/$(GRADE).power.toml: $(GRADE_DIR)/final/$(FLOW_DESIGN).odb
	{ echo "# Generated by make from $(GRADE_DIR)/final/bumps.toml, which the flow's final stage writes"; \
	  echo "# from the grade's routed M9 straps; do not edit."; echo "[power]"; cat $(GRADE_DIR)/final/bumps.toml; } > $@

# GDS
$(GRADE_DIR)/final/$(FLOW_DESIGN).gds: $(GRADE_DIR)/final/$(FLOW_DESIGN).odb flow/lib/gds.py
	klayout -zz -rd design_def=$(GRADE_DIR)/final/$(FLOW_DESIGN).def \
	    -rd lefs=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd cells=$(subst $(space),$(comma),$(FLOW_CELL_GDS)) \
	    -rd tech=$(FLOW_KIT)/KLayout/asap7.lyt -rd out=$@ -r flow/lib/gds.py > $(GRADE_DIR)/final/gds.log 2>&1

# The grade's database, GDS and hand-off views, by the rules of 1.0's views in a make of
# their own, with the grade's SDCs.
.PHONY: grade grade_layout grade_views
grade_layout: $(GRADE_DIR)/final/$(FLOW_DESIGN).gds signoff/$(GRADE).power.toml

grade_views: grade_layout
	$(GRADE_ENV) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk views FLOW_DIR=$(GRADE_DIR) FLOW_DESIGN=$(FLOW_DESIGN) \
	    VIEW_SDC_PREFIX=constraints/$(GRADE) VIEW_TIMING_SDC=constraints/$(GRADE)_views.sdc

grade: grade_layout grade_views

# PLACED GRADE
# Equivalence takes its reference from the patched RTL, as the grade's synthesis does.
# The placed DEF of the grade is that of the SLVT swap: placed, with its planned nets and
# its SLVT cells.
GRADE_PLACED   := $(GRADE_DIR)/vtswap/$(FLOW_DESIGN)
.PHONY: grade_place grade_placed_equivalence grade_early grade_placed_checks
grade_place: $(GRADE_PLACED).odb

grade_placed_equivalence: $(GRADE_PLACED).odb
	$(MAKE) --no-print-directory prove_equivalence PROVE_SYNTH_DIR=$(GRADE_DIR)/synth PROVE_SDC=$(GRADE_SDC) \
	    PROVE_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" PROVE_NETLIST=$(GRADE_PLACED).v \
	    PROVE_DIR=$(GRADE_DIR)/vtswap/equivalence PROVE_IGNORED_CELLS=TAPCELL_ASAP7_75t_R

grade_early: $(GRADE_PLACED).odb
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_PLACED).def -j $(SIGNOFF_CORES) --out build/signoff/grade_early

# OWN CHECKS
# The floorplan check holds the grade to the ports of release 1.1 (CHECK_PINS_DEF). On the
# placed DEF it compares with 1.0's placed ports, which 1.1 kept (the frozen pins of the
# ECO's sign-off), so that it needs no ECO layout; on the final DEF with 1.1's final
# ports. It is seen to fail on a copy of the grade's DEF with the rst_n pin one track up.
# $(1) DEF, $(2) DEF whose ports are frozen, $(3) log
define grade_floorplan_check
	CHECK_DEF=$(1) CHECK_PINS_DEF=$(2) FLOW_NETLIST=$(GRADE_NETLIST) $(GRADE_ENV) \
	    $(PNR) -log $(3) scripts/check_floorplan.tcl > /dev/null || { grep '^CHECK-' $(3); exit 1; }
	grep '^CHECK-' $(3)
endef

grade_placed_checks: grade_sdc_check_bad $(GRADE_PLACED).odb $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
	$(call grade_floorplan_check,$(GRADE_PLACED).def,$(FLOW_DIR)/place/$(FLOW_DESIGN).def,$(GRADE_DIR)/vtswap/check_floorplan.txt)
	awk '/^PINS/ { pins = 1 } pins && /^    - rst_n / { moved = 1 } moved && /FIXED/ { $$5 = $$5 + 48; moved = 0 } { print }' \
	    $(GRADE_PLACED).def > $(GRADE_DIR)/vtswap/pin_moved.def
	test "$$(diff $(GRADE_PLACED).def $(GRADE_DIR)/vtswap/pin_moved.def | grep -c '^>')" -eq 1
	! CHECK_DEF=$(GRADE_DIR)/vtswap/pin_moved.def CHECK_PINS_DEF=$(FLOW_DIR)/place/$(FLOW_DESIGN).def FLOW_NETLIST=$(GRADE_NETLIST) \
	    $(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/vtswap/check_pin_moved.txt scripts/check_floorplan.tcl > /dev/null
	grep 'CHECK-FAIL: port rst_n differs' $(GRADE_DIR)/vtswap/check_pin_moved.txt
	tclsh scripts/check_slvt.tcl $(GRADE_PLACED).def
	$(MAKE) --no-print-directory scan_flush reset_xcheck_netlist check_bist_paths \
	    CHECK_NETLIST=$(GRADE_PLACED).v CHECKS_DIR=build/checks_$(GRADE)_placed CHECKS_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"

.PHONY: grade_checks
grade_checks: grade_layout grade_pin_order grade_frozen_pins_check
	$(MAKE) --no-print-directory scan_flush reset_xcheck reset_xcheck_netlist check_bist_paths \
	    CHECK_NETLIST=$(GRADE_DIR)/final/$(FLOW_DESIGN).v CHECKS_DIR=build/checks_$(GRADE) \
	    CHECKS_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"
	$(call grade_floorplan_check,$(GRADE_DIR)/final/$(FLOW_DESIGN).def,$(ECO_DIR)/final/$(FLOW_DESIGN).def,$(GRADE_DIR)/final/check_floorplan.txt)
	tclsh scripts/check_slvt.tcl $(GRADE_DIR)/final/$(FLOW_DESIGN).def

# PIN ORDER
# The grade's Pin order, written from its routed DEF, has the pin tables of release 1.1
# (doc/pin_order.rst) line for line; its scan chains are its own and are printed.
.PHONY: grade_pin_order
grade_pin_order: $(GRADE_DIR)/final/$(FLOW_DESIGN).odb
	tclsh scripts/pin_order.tcl $(GRADE_DIR)/final/$(FLOW_DESIGN).def $(GRADE_DIR)/final/pin_order.rst
	sed '/^Scan chains/,$$d' doc/pin_order.rst > $(GRADE_DIR)/final/pin_order_1_1.txt
	sed '/^Scan chains/,$$d' $(GRADE_DIR)/final/pin_order.rst > $(GRADE_DIR)/final/pin_order_grade.txt
	test -s $(GRADE_DIR)/final/pin_order_grade.txt
	diff $(GRADE_DIR)/final/pin_order_1_1.txt $(GRADE_DIR)/final/pin_order_grade.txt
	@echo "grade pin order: the pin tables equal those of release 1.1"
	sed -n '/^Scan chains/,$$p' $(GRADE_DIR)/final/pin_order.rst

# FROZEN PINS
# The grade's floorplan takes release 1.1's ports from flow/mrn_950mhz/pins_1_1.tcl,
# written by scripts/frozen_pins.tcl from 1.1's routed DEF and committed, so that the
# grade builds without 1.1's layout. grade_frozen_pins writes it anew; the grade's checks
# compare it with one written from the DEF of this build.
.PHONY: grade_frozen_pins grade_frozen_pins_check
grade_frozen_pins: $(ECO_DIR)/final/$(FLOW_DESIGN).odb
	tclsh scripts/frozen_pins.tcl $(ECO_DIR)/final/$(FLOW_DESIGN).def $(GRADE_PINS)

grade_frozen_pins_check: $(ECO_DIR)/final/$(FLOW_DESIGN).odb
	tclsh scripts/frozen_pins.tcl $(ECO_DIR)/final/$(FLOW_DESIGN).def $(GRADE_DIR)/pins_1_1.tcl
	diff $(GRADE_PINS) $(GRADE_DIR)/pins_1_1.tcl

# FLAVOURS
# Cells and leakage by threshold flavour in the final DEFs of the grade and of 1.1.
.PHONY: grade_flavours
grade_flavours: $(GRADE_DIR)/final/$(FLOW_DESIGN).odb
	tclsh flow/$(GRADE)/flavours.tcl $(GRADE_DIR)/final/$(FLOW_DESIGN).def $(GRADE_DIR)/final/flavours.txt
	tclsh flow/$(GRADE)/flavours.tcl $(ECO_DIR)/final/$(FLOW_DESIGN).def $(ECO_DIR)/final/flavours.txt

# PICTURE
# The routed grade, cells only, SLVT cells and the planned nets' cells highlighted.
.PHONY: grade_picture
grade_picture: runs/$(GRADE).png

runs/$(GRADE).png: $(GRADE_DIR)/final/$(FLOW_DESIGN).odb flow/$(GRADE)/picture.tcl
	@mkdir -p $(GRADE_DIR)/picture
	PICTURE_DEF=$(GRADE_DIR)/final/$(FLOW_DESIGN).def PICTURE_OUT=$(GRADE_DIR)/picture/$(GRADE).png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/$(GRADE)/picture.tcl > $(GRADE_DIR)/picture/log.txt 2>&1
	convert $(GRADE_DIR)/picture/$(GRADE).png -resize 500x -colors 64 PNG8:$@

# TRIAL AND NAMED PATHS
# The trial places the grade's netlist by the stages of 1.0 on the frozen floorplan
# (build/mrn_950mhz_trial). grade_paths writes the named paths (flow/mrn_950mhz/paths.tcl)
# of the trial's placement and of the grade's placed, swapped and final stages.
.PHONY: grade_trial grade_paths
grade_trial:
	$(MAKE) --no-print-directory build/$(GRADE)_trial/place/$(FLOW_DESIGN).odb GRADE_DIR=build/$(GRADE)_trial \
	    GRADE_SETTINGS=flow/$(GRADE)/trial.tcl

# $(1) folder, $(2) settings, $(3) stage
define grade_named_paths
PATHS_STAGE=$(3) FLOW_DIR=$(1) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) FLOW_GRADE_SETTINGS=$(2) \
	    $(PNR) -log $(1)/$(3)/named_paths.log flow/$(GRADE)/paths.tcl > /dev/null
endef

grade_paths: grade_trial $(GRADE_DIR)/final/$(FLOW_DESIGN).odb
	$(call grade_named_paths,build/$(GRADE)_trial,flow/$(GRADE)/trial.tcl,place)
	$(call grade_named_paths,$(GRADE_DIR),$(GRADE_SETTINGS),plan)
	$(call grade_named_paths,$(GRADE_DIR),$(GRADE_SETTINGS),vtswap)
	$(call grade_named_paths,$(GRADE_DIR),$(GRADE_SETTINGS),droute)
	$(call grade_named_paths,$(GRADE_DIR),$(GRADE_SETTINGS),vtswap_routed)
	$(call grade_named_paths,$(GRADE_DIR),$(GRADE_SETTINGS),final)
