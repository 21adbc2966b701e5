# PIN ORDER OF 4.0
# The Pin order of the sixteen-bank layout, written from its final DEF and committed as
# doc/pin_order_banks16.rst; the release checks compare it with one written from the DEF
# of this build. Another DEF of the level's layout can stand in by BANKS16_HANDOFF_DEF.
BANKS16_HANDOFF_DEF    ?= $(BANKS16_DIR)/final/$(FLOW_DESIGN).def
BANKS16_HANDOFF_CHECKS ?= build/checks_$(BANKS16)_handoff
BANKS16_PIN_ORDER_DOC  := doc/pin_order_banks16.rst

# The final stage writes its DEF beside the database.
$(BANKS16_DIR)/final/$(FLOW_DESIGN).def: $(BANKS16_DIR)/final/$(FLOW_DESIGN).odb ;

# $(1) DEF, $(2) folder of the Pin order written from it
define banks16_pin_order_write
	@mkdir -p $(2)
	tclsh scripts/pin_order.tcl $(1) $(2)/pin_order.rst
endef

.PHONY: banks16_pin_order_doc banks16_pin_order_doc_check banks16_pin_order_doc_check_bad
banks16_pin_order_doc: $(BANKS16_HANDOFF_DEF)
	tclsh scripts/pin_order.tcl $(BANKS16_HANDOFF_DEF) $(BANKS16_PIN_ORDER_DOC)

banks16_pin_order_doc_check: $(BANKS16_HANDOFF_DEF)
	$(call banks16_pin_order_write,$(BANKS16_HANDOFF_DEF),$(BANKS16_HANDOFF_CHECKS))
	diff $(BANKS16_PIN_ORDER_DOC) $(BANKS16_HANDOFF_CHECKS)/pin_order.rst

# Seen to fail on a copy of the DEF with rn_flush one track (0.048 um) north of its place:
#   make banks16_pin_order_doc_check_bad
# The copy keeps the DEF's file name, which the Pin order quotes, so that the port alone
# differs.
banks16_pin_order_doc_check_bad: $(BANKS16_HANDOFF_DEF)
	@mkdir -p $(BANKS16_HANDOFF_CHECKS)/faults
	tclsh scripts/def_faults.tcl $(BANKS16_HANDOFF_DEF) $(BANKS16_HANDOFF_CHECKS)/faults/$(notdir $(BANKS16_HANDOFF_DEF)) \
	    move_pin rn_flush 0 0.048
	$(call banks16_pin_order_write,$(BANKS16_HANDOFF_CHECKS)/faults/$(notdir $(BANKS16_HANDOFF_DEF)),$(BANKS16_HANDOFF_CHECKS)/faults)
	! diff $(BANKS16_PIN_ORDER_DOC) $(BANKS16_HANDOFF_CHECKS)/faults/pin_order.rst > $(BANKS16_HANDOFF_CHECKS)/faults/diff.txt
	cat $(BANKS16_HANDOFF_CHECKS)/faults/diff.txt
	test "$$(grep -c '^[<>]' $(BANKS16_HANDOFF_CHECKS)/faults/diff.txt)" -eq 2
	grep -q '^> rn_flush  *west  *M4  *y = ' $(BANKS16_HANDOFF_CHECKS)/faults/diff.txt
