# OWN CHECKS OF THE COMPACT DERIVATIVE
# The checks run on one layout stage of the level, the placed one in CI and the final one
# for the release. Each check of the level's own is seen failing on a copy of the layout
# with one fault, which scripts/def_faults.tcl writes.
COMPACT_CHECK_STAGE   ?= final
COMPACT_CHECKS_DIR    ?= build/checks_$(COMPACT)
COMPACT_CHECK_DEF     := $(COMPACT_DIR)/$(COMPACT_CHECK_STAGE)/$(FLOW_DESIGN).def
COMPACT_CHECK_NETLIST := $(COMPACT_DIR)/$(COMPACT_CHECK_STAGE)/$(FLOW_DESIGN).v
COMPACT_CHECK_ENV     := $(COMPACT_ENV) CHECK_SETTINGS=$(COMPACT_SETTINGS) CHECK_LIMITS=signoff/$(COMPACT).limits.toml
COMPACT_FAULTS        := $(COMPACT_CHECKS_DIR)/faults
COMPACT_RTL            = $(sort $(wildcard $(COMPACT_SRC)/rtl/*.v))
# Release 1.1's Pin order, whose order along each edge the level keeps
COMPACT_PIN_REFERENCE := doc/pin_order.rst
# The plan's distance from a standard cell to its nearest cluster, given with the census
COMPACT_SPARE_REACH_UM := 15

.PHONY: compact_placed_checks compact_checks compact_layout_checks compact_floorplan_check compact_floorplan_check_bad \
        compact_slvt compact_pin_order compact_pin_order_bad compact_census compact_census_bad compact_simulations \
        compact_spare_faults

compact_placed_checks: $(COMPACT_DIR)/place/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory compact_layout_checks COMPACT_CHECK_STAGE=place COMPACT_CHECKS_DIR=build/checks_$(COMPACT)_placed

# The spare faults read the Pin order that the layout's checks write.
compact_checks: $(COMPACT_DIR)/final/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory compact_layout_checks COMPACT_CHECK_STAGE=final
	$(MAKE) --no-print-directory compact_spare_faults COMPACT_CHECK_STAGE=final

compact_layout_checks: compact_floorplan_check compact_floorplan_check_bad compact_slvt compact_pin_order \
                       compact_pin_order_bad compact_census compact_census_bad compact_simulations

# FLOORPLAN
# $(1) DEF, $(2) log, $(3) further settings
compact_floorplan_run = CHECK_DEF=$(1) $(COMPACT_CHECK_ENV) $(3) $(PNR) -log $(2) scripts/check_floorplan.tcl > /dev/null

compact_floorplan_check:
	@mkdir -p $(COMPACT_CHECKS_DIR)
	$(call compact_floorplan_run,$(COMPACT_CHECK_DEF),$(COMPACT_CHECKS_DIR)/check_floorplan.txt) || \
	    { grep '^CHECK-' $(COMPACT_CHECKS_DIR)/check_floorplan.txt; exit 1; }
	grep '^CHECK-' $(COMPACT_CHECKS_DIR)/check_floorplan.txt

# Seen to fail on copies with the die 0.27 um wider (outline and area), 0.54 um narrower
# (outline and aspect), a load-data bus pin one track off its frozen place, a spare in the
# pin-side channel of a predictor bank and a spare flop joined into a chain, and with the
# settings' utilization lowered under the figure of the layout.
compact_floorplan_check_bad:
	@mkdir -p $(COMPACT_FAULTS)
	tclsh scripts/def_faults.tcl $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/wider.def die 0.27
	! $(call compact_floorplan_run,$(COMPACT_FAULTS)/wider.def,$(COMPACT_FAULTS)/wider.txt)
	grep 'CHECK-FAIL: die is [0-9.]* x [0-9.]* um, not the fixed' $(COMPACT_FAULTS)/wider.txt
	grep 'CHECK-FAIL: die area [0-9.]* um2 is over' $(COMPACT_FAULTS)/wider.txt
	tclsh scripts/def_faults.tcl $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/narrower.def die -0.54
	! $(call compact_floorplan_run,$(COMPACT_FAULTS)/narrower.def,$(COMPACT_FAULTS)/narrower.txt)
	grep 'CHECK-FAIL: die aspect [0-9.]* is outside' $(COMPACT_FAULTS)/narrower.txt
	tclsh scripts/def_faults.tcl $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/pin_track.def move_pin 'ldb_out_data[100]' 0.048 0
	! $(call compact_floorplan_run,$(COMPACT_FAULTS)/pin_track.def,$(COMPACT_FAULTS)/pin_track.txt)
	grep 'CHECK-FAIL: port ldb_out_data\[100\] is at' $(COMPACT_FAULTS)/pin_track.txt
	tclsh scripts/def_faults.tcl $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/keep_out.def move_cell spare_c0_nand0 \
	    u_predict.u_bank_0.g_128x64.u_sram.u_macro -2.0 10.0
	! $(call compact_floorplan_run,$(COMPACT_FAULTS)/keep_out.def,$(COMPACT_FAULTS)/keep_out.txt)
	grep 'CHECK-FAIL: spare spare_c0_nand0 .* lies in the keep-out of u_predict.u_bank_0' $(COMPACT_FAULTS)/keep_out.txt
	tclsh scripts/spare_faults.tcl inversion $(COMPACT_CHECK_NETLIST) $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/joined \
	    $(CHECKS_CELLS) $(CHECKS_MACROS)
	! $(call compact_floorplan_run,$(COMPACT_FAULTS)/joined/$(FLOW_DESIGN).def,$(COMPACT_FAULTS)/joined.txt)
	grep 'CHECK-FAIL: chain [0-9]* holds .*, whose D is tied and whose output feeds the chain alone' $(COMPACT_FAULTS)/joined.txt
	sed 's/^set utilization .*/set utilization 0.55/' $(COMPACT_SETTINGS) > $(COMPACT_FAULTS)/settings_55.tcl
	! cmp -s $(COMPACT_SETTINGS) $(COMPACT_FAULTS)/settings_55.tcl
	! $(call compact_floorplan_run,$(COMPACT_CHECK_DEF),$(COMPACT_FAULTS)/utilization.txt,CHECK_SETTINGS=$(COMPACT_FAULTS)/settings_55.tcl)
	grep 'CHECK-FAIL: netlist, taps, macros and spares take [0-9.]*% of the core, over 55%' $(COMPACT_FAULTS)/utilization.txt

compact_slvt:
	tclsh scripts/check_slvt.tcl $(COMPACT_CHECK_DEF)

# PIN ORDER
# The layout's Pin order, and 1.1's order of the pins along each edge, the load-data bus
# at one x on both edges, clk and rst_n at the middle of the west edge.
compact_pin_order:
	@mkdir -p $(COMPACT_CHECKS_DIR)
	tclsh scripts/pin_order.tcl $(COMPACT_CHECK_DEF) $(COMPACT_CHECKS_DIR)/pin_order.rst
	tclsh scripts/pin_sequence.tcl $(COMPACT_PIN_REFERENCE) $(COMPACT_CHECKS_DIR)/pin_order.rst
	sed -n '/^Scan chains/,$$p' $(COMPACT_CHECKS_DIR)/pin_order.rst

# $(1) fault, $(2) case and its arguments, $(3) message
define compact_pin_fault
	tclsh scripts/def_faults.tcl $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/$(1).def $(2)
	tclsh scripts/pin_order.tcl $(COMPACT_FAULTS)/$(1).def $(COMPACT_FAULTS)/$(1).rst
	! tclsh scripts/pin_sequence.tcl $(COMPACT_PIN_REFERENCE) $(COMPACT_FAULTS)/$(1).rst > $(COMPACT_FAULTS)/$(1).txt
	grep '$(3)' $(COMPACT_FAULTS)/$(1).txt
endef

# Seen to fail on copies with two bits of rn_pc swapped, one ldb_out bit a track east of its
# ldb_in bit, and rst_n 2 um south of its place.
compact_pin_order_bad:
	@mkdir -p $(COMPACT_FAULTS)
	$(call compact_pin_fault,pin_swap,swap_pins 'rn_pc[100]' 'rn_pc[101]',PIN SEQUENCE FAIL: west edge: pin [0-9]* along the edge is rn_pc\[101\])
	$(call compact_pin_fault,bus_track,move_pin 'ldb_out_data[100]' 0.048 0,PIN SEQUENCE FAIL: ldb_in_data\[100\] enters at x = [0-9.]* and ldb_out_data\[100\] leaves)
	$(call compact_pin_fault,reset_off,move_pin rst_n 0 -2.0,PIN SEQUENCE FAIL: rst_n is on the west edge at [0-9.]* um)

# SPARE CENSUS
# By connection, by master against the settings' clusters and mix, by region, and the
# farthest standard cell from a cluster. Seen to fail on a copy without cluster 22.
compact_census_run = tclsh scripts/spare_census.tcl -settings $(COMPACT_SETTINGS) -plan_reach $(COMPACT_SPARE_REACH_UM) \
                     $(1) $(2) $(SPARE_CENSUS_LEFS)

compact_census:
	@mkdir -p $(COMPACT_CHECKS_DIR)
	$(call compact_census_run,$(COMPACT_CHECK_DEF),$(COMPACT_CHECKS_DIR)/spare_census.txt)

compact_census_bad:
	@mkdir -p $(COMPACT_FAULTS)
	tclsh scripts/def_faults.tcl $(COMPACT_CHECK_DEF) $(COMPACT_FAULTS)/cluster_dropped.def drop spare_c22_
	! $(call compact_census_run,$(COMPACT_FAULTS)/cluster_dropped.def,$(COMPACT_FAULTS)/cluster_dropped.txt) > /dev/null
	grep '^fault: ' $(COMPACT_FAULTS)/cluster_dropped.txt
	grep -q '^fault: [0-9]* clusters, the settings place [0-9]*' $(COMPACT_FAULTS)/cluster_dropped.txt

# SIMULATIONS AND BIST PATHS
# Scan flush through every chain, the four-state reset run of the netlist and the BIST
# paths, on the stage's netlist; the final stage adds the reset run of the level's RTL.
compact_simulations:
	$(MAKE) --no-print-directory scan_flush reset_xcheck_netlist check_bist_paths $(if $(filter final,$(COMPACT_CHECK_STAGE)),reset_xcheck) \
	    CHECK_NETLIST=$(COMPACT_CHECK_NETLIST) CHECKS_DIR=$(COMPACT_CHECKS_DIR) CHECKS_RTL="$(COMPACT_RTL)"

# SPARE FAULTS
# The faults of release 2.1 on the final layout: a used flop off the chains, a spare with
# one input untied, a spare flop alone in a chain (its inversion against the level's own
# Pin order), a used flop unknown after reset and a spare as a second BIST mux level. The
# floorplan check runs with the level's settings, which hold the ports.
compact_spare_faults:
	$(MAKE) --no-print-directory spare_checks_bad_unchained spare_checks_bad_untied spare_checks_bad_inversion \
	    spare_checks_bad_used spare_checks_bad_bist CHECK_NETLIST=$(COMPACT_CHECK_NETLIST) CHECKS_DIR=$(COMPACT_CHECKS_DIR) \
	    CHECKS_RTL="$(COMPACT_RTL)" CHECKS_PINS_DEF= CHECKS_PIN_ORDER=$(COMPACT_CHECKS_DIR)/pin_order.rst \
	    CHECKS_FLOORPLAN_ENV="$(COMPACT_CHECK_ENV)"
