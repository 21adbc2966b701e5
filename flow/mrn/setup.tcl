# KIT
set kit $::env(FLOW_KIT)
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}

proc kit_libs {corner} {
    set libs {}
    foreach vt {R L SL} {
        foreach group {AO OA SIMPLE} {
            lappend libs [glob $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz]
        }
        lappend libs $::kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend libs $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}

set corners {slow fast}

set rc_script $kit/setRC.tcl
set rcx_rules $kit/rcx_patterns.rules
set tracks_script $kit/openRoad/make_tracks.tcl
set klayout_tech $kit/KLayout/asap7.lyt
set cell_gds {}
foreach vt {R L SL} {
    lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# DESIGN
set design mrn
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set build $::env(FLOW_DIR)
set stages {floorplan swap gplace stitch place clock repair groute droute eco fill final}

# CELLS
# The platform bars the x1p and xp sizes. New cells come from RVT and LVT only, so that
# the share of SLVT stays what synthesis chose, under the limit of 25%.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_SL}
set buffer_cell BUFx4_ASAP7_75t_R

# FLOORPLAN
# The outline was fixed at RTL freeze from the first full pass's routed cells, taps and
# macros (10,790 um2) at 52% utilization and a 2:1 rectangle.
set die_width 103.68
set die_height 207.36
set utilization 0.52
set core_margin 1.08                 ;# four rows
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 0.54                  ;# ten sites, two rows, on the sides away from the pins
set channel_fill 0.6                 ;# share of a pin-side channel that its cells may fill
set hold_buffers_per_pin 5
# Width of each macro master's pin-side channel, into which the place stage moves the
# macro's collar cells that global placement left elsewhere; empty, they stay.
set collar_channels {}
set predictor_bank_count 8
# A script that places the macros in place of the two predictor columns of 1.0; empty,
# the floorplan places 1.0's columns.
set macro_columns_script ""

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# A file of frozen_pin lines whose ports the floorplan takes as they are; empty, the
# floorplan places the ports by the plan's edges and windows.
set frozen_pins ""

# POWER GRID
# M8 straps fill the gap between two rails less the spacing to the rails' via landings.
# M9 straps stay under 1 um, whose wide-metal spacing is 1 um, and stand 0.52 um apart.
set rail_width 0.018
set strap_width_m8 0.15
set strap_width_m9 0.98
set strap_pitch_m9 3.0
set rung_width_m7 0.16               ;# the M7 widths are quantized
set rung_pitch_m7 3.0
set rung_offset_m7 1.0               ;# clear of the pins on the macros' edge

# BUMPS AND POWER
# Each supply has a bump every 50 um on M9, with pads of 16 um.
set bump_pitch 50.0
set bump_pad 16.0
set supply_volts 0.63
set macro_power {fakeregfile_128x64 1.6e-3 fakeregfile_32x46 0.7e-3}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 16
set scan_flop_from {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$}   ;# plain flop and its scan twin
set scan_flop_to {SDFHx\1_\2}
set scan_enable_fanout 24
# Flops whose D is driven by one of these tie cells are spares and stay off the chains.
set scan_skip_tie_cells {}

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30
# Slew in ps that the tree aims at over the whole clock network at the slow corner; empty,
# the tree takes the libraries' limits and aims at the register pins alone.
set clock_slew_aim ""

# TIMING REPAIR
set setup_margin 10
set hold_margin 15
# 1 repairs slew, load and fanout once more after hold repair, in the repair and ECO
# stages, and hold again after that; 0 repairs them before hold alone.
set repair_design_after_hold 0
# Share of each slew and load limit in percent that the repair after hold keeps in hand
set late_repair_margin 0
# Cells that hold repair takes in place of the buffers allowed elsewhere; empty, it takes
# those buffers.
set hold_cells {}

# DETAILED ROUTE
# Calls of the detailed router at most, each going on from the last while violations
# are left.
set droute_calls 3

# ECO
# The routed block is repaired only where an end misses these margins by the flow's own
# extraction. Against sign-off, that extraction read hold at FF 0.5 to 8.1 ps high and
# setup at SS 6.4 to 16.3 ps low on runs full3 to full5, so hold takes a margin of 15 ps
# and setup none.
set eco_setup_margin 0
set eco_hold_margin 15

# FILL
# Each threshold voltage has fillers of its own implant.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# MODES IN THE FLOW
# Stages that time every mode of mode_names in one session; empty, every stage times the
# functional SDC alone.
set mode_stages {}
set mode_names {func shift}

# CONSTRAINTS OF THE MODES
# Each mode's SDC is PREFIX_MODE.sdc; the timing views read the functional one without the
# port drivers.
set mode_sdc_prefix constraints/mrn
set views_sdc constraints/mrn_views.sdc

# GRADE SETTINGS
# A speed grade of the block runs these scripts with a settings file of its own, named by
# FLOW_GRADE_SETTINGS, which is read over the settings above. Without it the settings are those
# of release 1.0.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}

# MACRO VIEWS
# The macros have a typical view only, which serves both corners.
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
    lappend macro_lefs $kit/lef/$macro.lef
    lappend macro_libs $kit/lib/NLDM/$macro.lib
}
set corner_libs(slow) [concat [kit_libs SS] $macro_libs]
set corner_libs(fast) [concat [kit_libs FF] $macro_libs]

source flow/lib/flow.tcl
