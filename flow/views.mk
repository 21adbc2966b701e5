# HAND-OFF VIEWS
# Written from the final database. Each corner's Liberty and SPEF come from a session of
# their own, and the sessions run one after another, since each holds the whole layout.
VIEWS_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift mbist
VIEW_FINAL    := $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
VIEW_SCRIPTS  := flow/mrn/views.tcl flow/mrn/setup.tcl flow/lib/flow.tcl

VIEW_FILES    := $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.gds .lef .v) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib $(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(mode).sdc)

.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do \
	    test -s $$view || { echo "view $$view is missing or empty"; exit 1; }; done
	VIEW=check $(PNR) -log $(VIEWS_DIR)/check.log flow/mrn/views.tcl > /dev/null || { tail -n 5 $(VIEWS_DIR)/check.log; exit 1; }
	cat $(VIEWS_DIR)/clock_to_output.txt

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(FLOW_DIR)/final/$(FLOW_DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).v &: $(VIEW_FINAL) $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).v
	VIEW=abstract $(PNR) -log $(VIEWS_DIR)/abstract.log flow/mrn/views.tcl > /dev/null

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib $(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef: $(VIEW_FINAL) $(VIEW_SCRIPTS) constraints/mrn_views.sdc constraints/mrn_func.sdc
	@mkdir -p $(@D)
	rm -f $(VIEWS_DIR)/$(FLOW_DESIGN)_$*.lib $(VIEWS_DIR)/$(FLOW_DESIGN)_$*.spef
	VIEW=$* $(PNR) -log $(VIEWS_DIR)/$*.log flow/mrn/views.tcl > /dev/null

# The order check is seen to fail on a set whose FF view is a copy of the SS view.
.PHONY: views_check_bad
views_check_bad: $(VIEW_FILES)
	rm -rf $(FLOW_DIR)/views_bad
	mkdir -p $(FLOW_DIR)/views_bad/views
	cp $(VIEWS_DIR)/$(FLOW_DESIGN)_ss.lib $(VIEWS_DIR)/$(FLOW_DESIGN)_tt.lib $(FLOW_DIR)/views_bad/views
	cp $(VIEWS_DIR)/$(FLOW_DESIGN)_ss.lib $(FLOW_DIR)/views_bad/views/$(FLOW_DESIGN)_ff.lib
	! FLOW_DIR=$(FLOW_DIR)/views_bad VIEW=check $(PNR) -log $(FLOW_DIR)/views_bad/check.log flow/mrn/views.tcl > /dev/null
	grep -q "clock-to-output arcs are out of corner order" $(FLOW_DIR)/views_bad/check.log

# The mode constraints source the sign-off command's port budget procedures
# (/opt/signoff/sdc.tcl), which the chip's timer must have.
$(VIEWS_DIR)/$(FLOW_DESIGN)_%.sdc: constraints/$(FLOW_DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# PIN ORDER
.PHONY: pin_order
pin_order: $(VIEW_FINAL)
	tclsh scripts/pin_order.tcl $(FLOW_DIR)/final/$(FLOW_DESIGN).def doc/pin_order.rst
