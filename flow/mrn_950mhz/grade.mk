# RELEASE 2.0: THE 950 MHZ GRADE
# Release 1.1's function (the frozen RTL with the strict-confidence patches, as the ECO's
# copy has it) closed at 1.052 ns as a second implementation at 1.1's outline and pins.
# Its stages run the flow scripts of release 1.0 in build/mrn_950mhz, with the grade's
# settings file read over 1.0's settings, and one stage of its own, the SLVT swap after
# placement.
GRADE          := mrn_950mhz
GRADE_DIR      := build/$(GRADE)
GRADE_CONFIG   := signoff/$(GRADE).toml
GRADE_SDC      := constraints/$(GRADE)_func.sdc
GRADE_SDCS     := $(foreach mode,func shift mbist,constraints/$(GRADE)_$(mode).sdc)
GRADE_SETTINGS := flow/$(GRADE)/settings.tcl
GRADE_PERIOD_NS := 1.052
GRADE_NETLIST  := $(GRADE_DIR)/synth/$(FLOW_DESIGN).v
GRADE_ENV      := FLOW_DIR=$(GRADE_DIR) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS)
GRADE_COMMON   := flow/mrn/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl) $(GRADE_SDC) $(GRADE_SETTINGS) \
                  $(GRADE_DIR)/design.json
GRADE_STAGES   := floorplan swap gplace stitch place vtswap clock repair groute droute eco fill final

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
$(eval $(call grade_stage,vtswap,flow/$(GRADE)/vtswap.tcl,place))
$(eval $(call grade_stage,clock,flow/mrn/clock.tcl,vtswap))
$(eval $(call grade_stage,repair,flow/mrn/repair.tcl,clock))
$(eval $(call grade_stage,groute,flow/mrn/groute.tcl,repair))
$(eval $(call grade_stage,droute,flow/mrn/droute.tcl,groute))
$(eval $(call grade_stage,eco,flow/mrn/eco.tcl,droute))
$(eval $(call grade_stage,fill,flow/mrn/fill.tcl,eco))
$(eval $(call grade_stage,final,flow/mrn/final.tcl,fill))
