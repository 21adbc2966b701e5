# OWN CHECKS OF THE SIXTEEN-BANK LEVEL
# The checks run on one layout stage of the level, the placed one in CI and the final one
# for the release, with the level's settings, macro models and macro count. Each check of
# the level's own is seen failing on a copy of the layout, its netlist or its settings with
# one fault. The floorplan check holds the die to the settings' outline and to the outline
# goals of the level's locked limits.
BANKS16_CHECK_STAGE   ?= final
BANKS16_CHECKS_DIR    ?= build/checks_$(BANKS16)
BANKS16_CHECK_DEF      = $(BANKS16_DIR)/$(BANKS16_CHECK_STAGE)/$(FLOW_DESIGN).def
BANKS16_CHECK_NETLIST  = $(BANKS16_DIR)/$(BANKS16_CHECK_STAGE)/$(FLOW_DESIGN).v
BANKS16_CHECK_ENV      = $(BANKS16_ENV) CHECK_SETTINGS=$(BANKS16_SETTINGS) CHECK_LIMITS=signoff/$(BANKS16).limits.toml
BANKS16_FAULTS         = $(BANKS16_CHECKS_DIR)/faults
BANKS16_RTL            = $(sort $(wildcard $(BANKS16_SRC)/rtl/*.v))
# 16 predictor banks, 4 record banks and 6 store table banks
BANKS16_MACRO_COUNT   := 26
# Release 1.1's Pin order, whose order along each edge the level keeps
BANKS16_PIN_REFERENCE := doc/pin_order.rst
# The plan's distance from a standard cell to its nearest cluster, given with the census
BANKS16_SPARE_REACH_UM := 15
BANKS16_CENSUS_LEFS    = $(foreach vt,R L SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(foreach macro,$(BANKS16_MACROS),$(FLOW_KIT)/lef/$(macro).lef)
# The level's macros for the simulations and the BIST path check
BANKS16_CHECKS_MODELS  = CHECKS_MACROS="$(BANKS16_MACRO_MODELS)" CHECKS_MACRO_COUNT=$(BANKS16_MACRO_COUNT)

.PHONY: banks16_placed_checks banks16_checks banks16_layout_checks banks16_floorplan_check banks16_floorplan_check_bad \
        banks16_slvt banks16_pin_order banks16_pin_order_bad banks16_census banks16_census_bad banks16_simulations \
        banks16_bist_paths_bad banks16_spare_faults banks16_clock_slew banks16_clock_slew_bad

banks16_placed_checks: $(BANKS16_DIR)/place/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory banks16_layout_checks BANKS16_CHECK_STAGE=place BANKS16_CHECKS_DIR=build/checks_$(BANKS16)_placed

# The spare faults read the Pin order that the layout's checks write.
banks16_checks: $(BANKS16_DIR)/final/$(FLOW_DESIGN).odb
	$(MAKE) --no-print-directory banks16_layout_checks BANKS16_CHECK_STAGE=final
	$(MAKE) --no-print-directory banks16_bist_paths_bad banks16_spare_faults BANKS16_CHECK_STAGE=final
	$(MAKE) --no-print-directory banks16_clock_slew banks16_clock_slew_bad BANKS16_CHECK_STAGE=final

banks16_layout_checks: banks16_floorplan_check banks16_floorplan_check_bad banks16_slvt banks16_pin_order \
                       banks16_pin_order_bad banks16_census banks16_census_bad banks16_simulations

# FLOORPLAN
# $(1) DEF, $(2) log, $(3) further settings
banks16_floorplan_run = CHECK_DEF=$(1) $(BANKS16_CHECK_ENV) $(3) $(PNR) -log $(2) scripts/check_floorplan.tcl > /dev/null

banks16_floorplan_check:
	@mkdir -p $(BANKS16_CHECKS_DIR)
	$(call banks16_floorplan_run,$(BANKS16_CHECK_DEF),$(BANKS16_CHECKS_DIR)/check_floorplan.txt) || \
	    { grep '^CHECK-' $(BANKS16_CHECKS_DIR)/check_floorplan.txt; exit 1; }
	grep '^CHECK-' $(BANKS16_CHECKS_DIR)/check_floorplan.txt

# Seen to fail on copies with the die 0.27 um wider, a load-data bus pin one track off its
# frozen place, a spare in the pin-side channel of a column D bank, a spare flop joined into
# a chain, the names of banks 5 and 6 exchanged, column C's bank 9 1 um closer to column B,
# and columns A and C mirrored, and with the settings' utilization under the figure of the
# layout. With the mirrored arrangement in the settings, the mirrored copy passes on its
# orientations and fails on the channels that two pin faces share, and the layout as built
# fails on its orientations.
BANKS16_MIRRORED_BANKS := 0 1 2 3 8 9 10 11
banks16_floorplan_check_bad:
	@mkdir -p $(BANKS16_FAULTS)
	tclsh scripts/def_faults.tcl $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/wider.def die 0.27
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/wider.def,$(BANKS16_FAULTS)/wider.txt)
	grep 'CHECK-FAIL: die is [0-9.]* x [0-9.]* um, not the fixed' $(BANKS16_FAULTS)/wider.txt
	tclsh scripts/def_faults.tcl $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/pin_track.def move_pin 'ldb_out_data[100]' 0.048 0
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/pin_track.def,$(BANKS16_FAULTS)/pin_track.txt)
	grep 'CHECK-FAIL: port ldb_out_data\[100\] is at' $(BANKS16_FAULTS)/pin_track.txt
	tclsh scripts/def_faults.tcl $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/keep_out.def move_cell spare_c0_nand0 \
	    u_predict.u_bank_13.g_64x64.u_sram.u_macro -2.0 10.0
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/keep_out.def,$(BANKS16_FAULTS)/keep_out.txt)
	grep 'CHECK-FAIL: spare spare_c0_nand0 .* lies in the keep-out of u_predict.u_bank_13' $(BANKS16_FAULTS)/keep_out.txt
	tclsh scripts/spare_faults.tcl inversion $(BANKS16_CHECK_NETLIST) $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/joined \
	    $(CHECKS_CELLS) $(BANKS16_MACRO_MODELS)
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/joined/$(FLOW_DESIGN).def,$(BANKS16_FAULTS)/joined.txt)
	grep 'CHECK-FAIL: chain [0-9]* holds .*, whose D is tied and whose output feeds the chain alone' $(BANKS16_FAULTS)/joined.txt
	sed -E -e 's/^(    - u_predict\.u_bank_)5(\.g_64x64\.u_sram\.u_macro )/\1six\2/' -e 's/^(    - u_predict\.u_bank_)6(\.g_64x64\.u_sram\.u_macro )/\15\2/' \
	    -e 's/^(    - u_predict\.u_bank_)six(\.g_64x64)/\16\2/' $(BANKS16_CHECK_DEF) > $(BANKS16_FAULTS)/swapped.def
	test "$$(diff $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/swapped.def | grep -c '^>')" -eq 2
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/swapped.def,$(BANKS16_FAULTS)/swapped.txt)
	grep 'CHECK-FAIL: predictor bank 6 at y = [0-9.]* um is not south of bank 5' $(BANKS16_FAULTS)/swapped.txt
	tclsh scripts/def_faults.tcl $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/channel.def move_cell \
	    u_predict.u_bank_9.g_64x64.u_sram.u_macro u_predict.u_bank_9.g_64x64.u_sram.u_macro -1.0 0
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/channel.def,$(BANKS16_FAULTS)/channel.txt)
	grep 'CHECK-FAIL: u_predict.u_bank_9.g_64x64.u_sram.u_macro has a pin-side channel of [0-9.]* um, under 6.80$$' \
	    $(BANKS16_FAULTS)/channel.txt
	sed -E 's/^(    - u_predict\.u_bank_($(subst $(space),|,$(BANKS16_MIRRORED_BANKS)))\.g_64x64\.u_sram\.u_macro .*\)) N ;$$/\1 FN ;/' \
	    $(BANKS16_CHECK_DEF) > $(BANKS16_FAULTS)/mirrored.def
	test "$$(diff $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/mirrored.def | grep -c '^>.* FN ;$$')" -eq $(words $(BANKS16_MIRRORED_BANKS))
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/mirrored.def,$(BANKS16_FAULTS)/mirrored.txt)
	grep 'CHECK-FAIL: u_predict.u_bank_9.g_64x64.u_sram.u_macro faces MY, not R0' $(BANKS16_FAULTS)/mirrored.txt
	sed 's/^set predictor_arrangement .*/set predictor_arrangement mirrored/' $(BANKS16_SETTINGS) > $(BANKS16_FAULTS)/settings_mirrored.tcl
	! cmp -s $(BANKS16_SETTINGS) $(BANKS16_FAULTS)/settings_mirrored.tcl
	! $(call banks16_floorplan_run,$(BANKS16_FAULTS)/mirrored.def,$(BANKS16_FAULTS)/mirrored_settings.txt,CHECK_SETTINGS=$(BANKS16_FAULTS)/settings_mirrored.tcl)
	grep 'CHECK-PASS: 16 macros \*u_predict\*u_bank_\* checked for MY in columns A and C, R0 in B and D' \
	    $(BANKS16_FAULTS)/mirrored_settings.txt
	grep 'CHECK-FAIL: u_predict.u_bank_4.g_64x64.u_sram.u_macro has a pin-side channel of [0-9.]* um, under 13.6, shared with the pin face of u_predict.u_bank_0' \
	    $(BANKS16_FAULTS)/mirrored_settings.txt
	! $(call banks16_floorplan_run,$(BANKS16_CHECK_DEF),$(BANKS16_FAULTS)/layout_mirrored_settings.txt,CHECK_SETTINGS=$(BANKS16_FAULTS)/settings_mirrored.tcl)
	grep 'CHECK-FAIL: u_predict.u_bank_0.g_64x64.u_sram.u_macro faces R0, not MY' $(BANKS16_FAULTS)/layout_mirrored_settings.txt
	sed 's/^set utilization .*/set utilization 0.40/' $(BANKS16_SETTINGS) > $(BANKS16_FAULTS)/settings_40.tcl
	! cmp -s $(BANKS16_SETTINGS) $(BANKS16_FAULTS)/settings_40.tcl
	! $(call banks16_floorplan_run,$(BANKS16_CHECK_DEF),$(BANKS16_FAULTS)/utilization.txt,CHECK_SETTINGS=$(BANKS16_FAULTS)/settings_40.tcl)
	grep 'CHECK-FAIL: netlist, taps, macros and spares take [0-9.]*% of the core, over 40%' $(BANKS16_FAULTS)/utilization.txt

banks16_slvt:
	tclsh scripts/check_slvt.tcl $(BANKS16_CHECK_DEF)

# PIN ORDER
# The layout's Pin order, and 1.1's order of the pins along each edge, the load-data bus
# at one x on both edges, clk and rst_n at the middle of the west edge.
banks16_pin_order:
	@mkdir -p $(BANKS16_CHECKS_DIR)
	tclsh scripts/pin_order.tcl $(BANKS16_CHECK_DEF) $(BANKS16_CHECKS_DIR)/pin_order.rst
	tclsh scripts/pin_sequence.tcl $(BANKS16_PIN_REFERENCE) $(BANKS16_CHECKS_DIR)/pin_order.rst
	sed -n '/^Scan chains/,$$p' $(BANKS16_CHECKS_DIR)/pin_order.rst

# $(1) fault, $(2) case and its arguments, $(3) message
define banks16_pin_fault
	tclsh scripts/def_faults.tcl $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/$(1).def $(2)
	tclsh scripts/pin_order.tcl $(BANKS16_FAULTS)/$(1).def $(BANKS16_FAULTS)/$(1).rst
	! tclsh scripts/pin_sequence.tcl $(BANKS16_PIN_REFERENCE) $(BANKS16_FAULTS)/$(1).rst > $(BANKS16_FAULTS)/$(1).txt
	grep '$(3)' $(BANKS16_FAULTS)/$(1).txt
endef

# Seen to fail on copies with two bits of rn_pc swapped, one ldb_out bit a track east of its
# ldb_in bit, and rst_n 2 um south of its place.
banks16_pin_order_bad:
	@mkdir -p $(BANKS16_FAULTS)
	$(call banks16_pin_fault,pin_swap,swap_pins 'rn_pc[100]' 'rn_pc[101]',PIN SEQUENCE FAIL: west edge: pin [0-9]* along the edge is rn_pc\[101\])
	$(call banks16_pin_fault,bus_track,move_pin 'ldb_out_data[100]' 0.048 0,PIN SEQUENCE FAIL: ldb_in_data\[100\] enters at x = [0-9.]* and ldb_out_data\[100\] leaves)
	$(call banks16_pin_fault,reset_off,move_pin rst_n 0 -2.0,PIN SEQUENCE FAIL: rst_n is on the west edge at [0-9.]* um)

# SPARE CENSUS
# By connection, by master against the settings' clusters and mix, by region, and the
# farthest standard cell from a cluster. Seen to fail on a copy without cluster 22.
banks16_census_run = tclsh scripts/spare_census.tcl -settings $(BANKS16_SETTINGS) -plan_reach $(BANKS16_SPARE_REACH_UM) \
                     $(1) $(2) $(BANKS16_CENSUS_LEFS)

banks16_census:
	@mkdir -p $(BANKS16_CHECKS_DIR)
	$(call banks16_census_run,$(BANKS16_CHECK_DEF),$(BANKS16_CHECKS_DIR)/spare_census.txt)

banks16_census_bad:
	@mkdir -p $(BANKS16_FAULTS)
	tclsh scripts/def_faults.tcl $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/cluster_dropped.def drop spare_c22_
	! $(call banks16_census_run,$(BANKS16_FAULTS)/cluster_dropped.def,$(BANKS16_FAULTS)/cluster_dropped.txt) > /dev/null
	grep '^fault: ' $(BANKS16_FAULTS)/cluster_dropped.txt
	grep -q '^fault: [0-9]* clusters, the settings place [0-9]*' $(BANKS16_FAULTS)/cluster_dropped.txt

# SIMULATIONS AND BIST PATHS
# Scan flush through every chain, the four-state reset run of the netlist and the BIST
# paths of all 26 macros, on the stage's netlist; the final stage adds the reset run of the
# level's RTL.
banks16_simulations:
	$(MAKE) --no-print-directory scan_flush reset_xcheck_netlist check_bist_paths $(if $(filter final,$(BANKS16_CHECK_STAGE)),reset_xcheck) \
	    CHECK_NETLIST=$(BANKS16_CHECK_NETLIST) CHECKS_DIR=$(BANKS16_CHECKS_DIR) CHECKS_RTL="$(BANKS16_RTL)" $(BANKS16_CHECKS_MODELS)

# The BIST path check's two faults, a gate between a read data bit and its row register
# and a second mux level ahead of the top read address bit, on the last 64x64 bank, and
# the netlist checked against release 1.0's count of 18 macros.
banks16_bist_paths_bad:
	$(MAKE) --no-print-directory check_bist_paths_bad CHECK_NETLIST=$(BANKS16_CHECK_NETLIST) CHECKS_DIR=$(BANKS16_CHECKS_DIR) \
	    CHECKS_BIST_MACRO=u_predict.u_bank_15.g_64x64.u_sram.u_macro CHECKS_BIST_ROW='u_predict.u_bank_15.row[0]' \
	    CHECKS_BIST_ADDRESS_MSB=5 $(BANKS16_CHECKS_MODELS)
	@mkdir -p $(BANKS16_FAULTS)
	! tclsh scripts/check_bist_paths.tcl -macros 18 $(BANKS16_CHECK_NETLIST) $(CHECKS_CELLS) $(BANKS16_MACRO_MODELS) \
	    > $(BANKS16_FAULTS)/bist_macro_count.txt
	grep 'BIST PATHS FAIL: $(BANKS16_MACRO_COUNT) macros in the netlist, not 18' $(BANKS16_FAULTS)/bist_macro_count.txt

# SPARE FAULTS
# The faults of release 2.1 on the final layout: a used flop off the chains, a spare with
# one input untied, a spare flop alone in a chain (its inversion against the level's own
# Pin order), a used flop unknown after reset and a spare as a second BIST mux level. The
# floorplan check runs with the level's settings, which hold the ports.
banks16_spare_faults:
	$(MAKE) --no-print-directory spare_checks_bad_unchained spare_checks_bad_untied spare_checks_bad_inversion \
	    spare_checks_bad_used spare_checks_bad_bist CHECK_NETLIST=$(BANKS16_CHECK_NETLIST) CHECKS_DIR=$(BANKS16_CHECKS_DIR) \
	    CHECKS_RTL="$(BANKS16_RTL)" CHECKS_PINS_DEF= CHECKS_PIN_ORDER=$(BANKS16_CHECKS_DIR)/pin_order.rst \
	    CHECKS_FLOORPLAN_ENV="$(BANKS16_CHECK_ENV)" $(BANKS16_CHECKS_MODELS)

# CLOCK SLEW
# The late slew at every pin of the clock network of the final layout with its SPEF, in
# each mode at each corner, one session a pair. The limit is sign-off's clock-slew limit
# for ASAP7. Sign-off reads it at TT alone, and the tree must meet it at SS as well.
BANKS16_CLOCK_SPEF     ?= $(BANKS16_DIR)/final/$(FLOW_DESIGN).spef
BANKS16_CLOCK_LIMIT_PS ?= 60
BANKS16_CLOCK_DIR       = $(BANKS16_CHECKS_DIR)/clock_slew
BANKS16_CLOCK_MODES    := func shift mbist
BANKS16_CLOCK_CORNERS  := SS TT FF
# $(1) layout, $(2) mode, $(3) corner, $(4) report and log without their extension
banks16_clock_run = CLOCK_SLEW_LAYOUT=$(1) CLOCK_SLEW_SPEF=$(BANKS16_CLOCK_SPEF) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) \
                    CLOCK_SLEW_LIMIT_PS=$(BANKS16_CLOCK_LIMIT_PS) CLOCK_SLEW_REPORT=$(4).txt $(BANKS16_ENV) \
                    $(PNR) -log $(4).log scripts/check_clock_slew.tcl > /dev/null

# Every pair runs, so that one over the limit does not hide the others.
banks16_clock_slew:
	@mkdir -p $(BANKS16_CLOCK_DIR)
	status=0; \
	for mode in $(BANKS16_CLOCK_MODES); do for corner in $(BANKS16_CLOCK_CORNERS); do \
	    $(call banks16_clock_run,$(BANKS16_CHECK_DEF),$$mode,$$corner,$(BANKS16_CLOCK_DIR)/$${mode}_$$corner) || status=1; \
	    grep -E '^(CHECK-|FLOW-ERROR|Error)' $(BANKS16_CLOCK_DIR)/$${mode}_$$corner.log || status=1; \
	done; done; \
	exit $$status

# Seen to fail on a copy whose root clock buffer is a hold cell (HB1xp67) in place of its BUFx12, at TT in
# the functional mode, where the layout as built passes.
banks16_clock_slew_bad:
	@mkdir -p $(BANKS16_FAULTS)
	sed -E 's/^(    - clkbuf_0_clk )[^ ]+ /\1HB1xp67_ASAP7_75t_R /' $(BANKS16_CHECK_DEF) > $(BANKS16_FAULTS)/weak_clock_root.def
	test "$$(diff $(BANKS16_CHECK_DEF) $(BANKS16_FAULTS)/weak_clock_root.def | grep -c '^>.* HB1xp67_ASAP7_75t_R ')" -eq 1
	! $(call banks16_clock_run,$(BANKS16_FAULTS)/weak_clock_root.def,func,TT,$(BANKS16_FAULTS)/weak_clock_root)
	grep 'CHECK-FAIL: TT func: [0-9.]* ps at clkbuf_0_clk/Y (buffer outputs), over the limit of $(BANKS16_CLOCK_LIMIT_PS) ps' \
	    $(BANKS16_FAULTS)/weak_clock_root.log
