# HAND-OFF VIEWS
# Written from the final database into views/, which holds the hand-off set alone. Logs
# and check reports go to views_check/. Each corner's Liberty and SPEF, and each mode's
# SDC at each corner, come from a session of their own, and the sessions run one after
# another, since each holds the whole layout.
VIEWS_DIR     := $(FLOW_DIR)/views
VIEWS_WORK    := $(FLOW_DIR)/views_check
VIEWS_BAD     := $(FLOW_DIR)/views_bad
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift mbist
VIEW_FINAL    := $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
VIEW_SCRIPTS  := flow/mrn/views.tcl flow/mrn/setup.tcl flow/lib/flow.tcl
VIEW_STA      ?= sta -no_init -no_splash -exit
# Each mode's SDC is $(VIEW_SDC_PREFIX)_MODE.sdc; the timing views read VIEW_TIMING_SDC. The
# flow's settings name the same files (flow/mrn/setup.tcl).
VIEW_SDC_PREFIX ?= constraints/$(FLOW_DESIGN)
VIEW_TIMING_SDC ?= constraints/mrn_views.sdc
VIEW_PAIRS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

VIEW_FILES    := $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.gds .lef .v) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib $(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).spef) \
                 $(foreach pair,$(VIEW_PAIRS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(pair).sdc)
VIEW_SDC_PASSES := $(foreach pair,$(VIEW_PAIRS),$(VIEWS_WORK)/sdc_$(pair).pass)

export VIEWS_WORK

.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES) $(VIEW_SDC_PASSES)
	@for view in $(VIEW_FILES); do \
	    test -s $$view || { echo "view $$view is missing or empty"; exit 1; }; done
	VIEW=check $(PNR) -log $(VIEWS_WORK)/check.log flow/mrn/views.tcl > /dev/null || \
	    { grep -E '^(VIEW-FAULT|FLOW-ERROR|Error)' $(VIEWS_WORK)/check.log; exit 1; }
	grep '^FLOW: ' $(VIEWS_WORK)/check.log
	cat $(VIEWS_WORK)/clock_to_output.txt
	cat $(foreach pair,$(VIEW_PAIRS),$(VIEWS_WORK)/$(pair)_compare.txt) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/scan_enable_$(corner).txt)

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(FLOW_DIR)/final/$(FLOW_DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).v &: $(VIEW_FINAL) $(VIEW_SCRIPTS)
	@mkdir -p $(@D) $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).v
	VIEW=abstract $(PNR) -log $(VIEWS_WORK)/abstract.log flow/mrn/views.tcl > /dev/null

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib $(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef &: $(VIEW_FINAL) $(VIEW_SCRIPTS) $(VIEW_TIMING_SDC) $(VIEW_SDC_PREFIX)_func.sdc
	@mkdir -p $(@D) $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/$(FLOW_DESIGN)_$*.lib $(VIEWS_DIR)/$(FLOW_DESIGN)_$*.spef
	VIEW=$* $(PNR) -log $(VIEWS_WORK)/$*.log flow/mrn/views.tcl > /dev/null

# HAND-OFF CONSTRAINTS
# Each mode's SDC is restated for each corner with plain port delays, compared with the
# mode's own SDC on the layout, and read by OpenSTA against the netlist view.
define view_sdc
$(VIEWS_DIR)/$(FLOW_DESIGN)_$(1)_$(2).sdc: $(VIEW_FINAL) $(VIEW_SCRIPTS) $(VIEW_SDC_PREFIX)_$(1).sdc $(VIEWS_DIR)/$(FLOW_DESIGN)_$(2).spef
	@mkdir -p $(VIEWS_WORK)
	rm -f $$@
	VIEW=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR) -log $(VIEWS_WORK)/sdc_$(1)_$(2).log flow/mrn/views.tcl > /dev/null || \
	    { grep '^FLOW-ERROR' $(VIEWS_WORK)/sdc_$(1)_$(2).log; exit 1; }

$(VIEWS_WORK)/sdc_$(1)_$(2).pass: $(VIEWS_DIR)/$(FLOW_DESIGN)_$(1)_$(2).sdc $(VIEWS_DIR)/$(FLOW_DESIGN).v scripts/check_handoff_sdc.tcl
	rm -f $$@
	VIEW=sdc_compare VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR) -log $(VIEWS_WORK)/compare_$(1)_$(2).log flow/mrn/views.tcl > /dev/null || \
	    { grep '^FLOW-ERROR' $(VIEWS_WORK)/compare_$(1)_$(2).log; exit 1; }
	HANDOFF_SDC=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(1)_$(2).sdc HANDOFF_NETLIST=$(VIEWS_DIR)/$(FLOW_DESIGN).v HANDOFF_CORNER=$(2) \
	    $(VIEW_STA) scripts/check_handoff_sdc.tcl > $(VIEWS_WORK)/read_$(1)_$(2).log 2>&1 || \
	    { grep '^HANDOFF-SDC' $(VIEWS_WORK)/read_$(1)_$(2).log; exit 1; }
	grep -q '^HANDOFF-SDC-PASS' $(VIEWS_WORK)/read_$(1)_$(2).log
	grep -E '^HANDOFF-SDC-(PASS|NOTE)' $(VIEWS_WORK)/read_$(1)_$(2).log > $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# CHECKS SEEN TO FAIL
# Each bad set is the good one with one view spoilt, and its check must fail with the
# fault named: an FF view that is a copy of the SS view, a pin moved by one track, an
# abstract that leaves M5 open, an abstract of the wrong size and an input without its
# setup arc.
define view_bad_set
	rm -rf $(VIEWS_BAD)/$(1)
	mkdir -p $(VIEWS_BAD)/$(1)
	for view in $(FLOW_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_DESIGN)_$(corner).lib); do \
	    ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/$(1)/$$view; done
endef

define view_bad_check
	! VIEW=check VIEW_DIR=$(VIEWS_BAD)/$(1) VIEWS_WORK=$(VIEWS_BAD)/$(1) $(PNR) -log $(VIEWS_BAD)/$(1)/check.log flow/mrn/views.tcl > /dev/null
	grep -E '^VIEW-FAULT' $(VIEWS_BAD)/$(1)/check.log
	grep -q '$(2)' $(VIEWS_BAD)/$(1)/check.log
endef

.PHONY: views_check_bad
views_check_bad: $(VIEW_FILES)
	$(call view_bad_set,order)
	rm $(VIEWS_BAD)/order/$(FLOW_DESIGN)_ff.lib
	cp $(VIEWS_DIR)/$(FLOW_DESIGN)_ss.lib $(VIEWS_BAD)/order/$(FLOW_DESIGN)_ff.lib
	$(call view_bad_check,order,clock-to-output arcs are out of corner order)
	$(call view_bad_set,pin)
	rm $(VIEWS_BAD)/pin/$(FLOW_DESIGN).lef
	awk '/^  PIN rst_n$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.096; $$5 += 0.096; pin = 0 } { print }' \
	    $(VIEWS_DIR)/$(FLOW_DESIGN).lef > $(VIEWS_BAD)/pin/$(FLOW_DESIGN).lef
	$(call view_bad_check,pin,pin rst_n is)
	$(call view_bad_set,obstruction)
	rm $(VIEWS_BAD)/obstruction/$(FLOW_DESIGN).lef
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M5 ;/ { skip = 2 } skip > 0 { skip--; next } { print }' \
	    $(VIEWS_DIR)/$(FLOW_DESIGN).lef > $(VIEWS_BAD)/obstruction/$(FLOW_DESIGN).lef
	$(call view_bad_check,obstruction,does not close M5)
	$(call view_bad_set,size)
	rm $(VIEWS_BAD)/size/$(FLOW_DESIGN).lef
	awk '$$1 == "SIZE" { $$2 -= 0.27 } { print }' $(VIEWS_DIR)/$(FLOW_DESIGN).lef > $(VIEWS_BAD)/size/$(FLOW_DESIGN).lef
	$(call view_bad_check,size,um$(comma) the layout)
	$(call view_bad_set,arc)
	rm $(VIEWS_BAD)/arc/$(FLOW_DESIGN)_tt.lib
	awk '/^    pin\("rn_valid\[0\]"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { sub(/setup_rising/, "removal_rising"); pin = 0 } { print }' \
	    $(VIEWS_DIR)/$(FLOW_DESIGN)_tt.lib > $(VIEWS_BAD)/arc/$(FLOW_DESIGN)_tt.lib
	$(call view_bad_check,arc,rn_valid\[0\] has no setup rising arc)

# The hand-off SDC checks are seen to fail on three files in place of the func SDC at SS:
# the mode's own SDC, which sources the sign-off command's procedures; the hand-off SDC
# with the rename inputs' maximum delay 50 ps late; and the hand-off SDC with one port
# misspelt.
VIEW_BAD_SDC  := $(VIEWS_DIR)/$(FLOW_DESIGN)_func_ss.sdc

define view_bad_read
	! HANDOFF_SDC=$(VIEWS_BAD)/$(1)/$(FLOW_DESIGN)_func_ss.sdc HANDOFF_NETLIST=$(VIEWS_DIR)/$(FLOW_DESIGN).v HANDOFF_CORNER=ss \
	    $(VIEW_STA) scripts/check_handoff_sdc.tcl > $(VIEWS_BAD)/$(1)/read.log 2>&1
	grep '^HANDOFF-SDC' $(VIEWS_BAD)/$(1)/read.log
	grep -q '$(2)' $(VIEWS_BAD)/$(1)/read.log
endef

.PHONY: views_sdc_check_bad
views_sdc_check_bad: $(VIEW_FILES) $(VIEW_SDC_PASSES)
	rm -rf $(VIEWS_BAD)/sourced $(VIEWS_BAD)/late $(VIEWS_BAD)/misspelt
	mkdir -p $(VIEWS_BAD)/sourced $(VIEWS_BAD)/late $(VIEWS_BAD)/misspelt
	cp $(VIEW_SDC_PREFIX)_func.sdc $(VIEWS_BAD)/sourced/$(FLOW_DESIGN)_func_ss.sdc
	$(call view_bad_read,sourced,uses /opt/)
	awk '/^set_input_delay .* -max .*rename_inputs/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) += 50 } { print }' \
	    $(VIEW_BAD_SDC) > $(VIEWS_BAD)/late/$(FLOW_DESIGN)_func_ss.sdc
	test "$$(diff $(VIEW_BAD_SDC) $(VIEWS_BAD)/late/$(FLOW_DESIGN)_func_ss.sdc | grep -c '^>')" -eq 1
	ln -s $(abspath $(VIEWS_DIR))/$(FLOW_DESIGN)_ss.spef $(VIEWS_BAD)/late/$(FLOW_DESIGN)_ss.spef
	cp $(VIEWS_WORK)/func_ss_reference.txt $(VIEWS_BAD)/late/
	! VIEW=sdc_compare VIEW_MODE=func VIEW_CORNER=ss VIEW_DIR=$(VIEWS_BAD)/late VIEWS_WORK=$(VIEWS_BAD)/late \
	    $(PNR) -log $(VIEWS_BAD)/late/compare.log flow/mrn/views.tcl > /dev/null
	grep '^FLOW-ERROR' $(VIEWS_BAD)/late/compare.log
	grep -q 'differ from the mode' $(VIEWS_BAD)/late/compare.log
	sed 's/get_ports {rst_n /get_ports {rst_m /' $(VIEW_BAD_SDC) > $(VIEWS_BAD)/misspelt/$(FLOW_DESIGN)_func_ss.sdc
	! cmp -s $(VIEW_BAD_SDC) $(VIEWS_BAD)/misspelt/$(FLOW_DESIGN)_func_ss.sdc
	$(call view_bad_read,misspelt,rst_m)

# PIN ORDER
# The chain trace is seen to fail on a copy of the final DEF in which one scan flop's SI
# is left unconnected.
.PHONY: pin_order pin_order_bad
pin_order: $(VIEW_FINAL)
	tclsh scripts/pin_order.tcl $(FLOW_DIR)/final/$(FLOW_DESIGN).def doc/pin_order.rst

pin_order_bad: $(VIEW_FINAL)
	@mkdir -p $(VIEWS_BAD)/pin_order
	awk '/^NETS/ { nets = 1 } nets && !done && / SI \)/ { sub(/\( [^()]* SI \)/, ""); done = 1 } { print }' \
	    $(FLOW_DIR)/final/$(FLOW_DESIGN).def > $(VIEWS_BAD)/pin_order/$(FLOW_DESIGN).def
	! tclsh scripts/pin_order.tcl $(VIEWS_BAD)/pin_order/$(FLOW_DESIGN).def $(VIEWS_BAD)/pin_order/pin_order.rst \
	    2> $(VIEWS_BAD)/pin_order/result.txt
	cat $(VIEWS_BAD)/pin_order/result.txt
	grep -q 'SI is not connected' $(VIEWS_BAD)/pin_order/result.txt
