# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 with M2 follow-pins, then straps on M8 and M9 only, so that M3 to M7 stay
# for signals. Each rail meets every M9 strap by a via stack of one cut, whose landings
# block few vertical tracks. The M9 pitch is short enough that the rows of the narrowest
# channel, between the predictor columns, cross a strap of each net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset [expr {$strap_pitch_m9 / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
# Without a cut pitch the via arrays above M6 break the kit's spacing rules.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 1

# UPPER GRID
# The M8 straps form a grid of their own: parallel to the rails, they would otherwise count
# as the rails' next layer and leave every rail unconnected. Each lies midway between two
# rails and is narrow, so that the stacks down to the rails pass beside it; over a rail it
# would meet their via arrays and break the cut spacing.
set row [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set m8_offset [expr {4.5 * $row - $strap_width_m8 / 2.0}]
set m8_rows [expr {int($strap_pitch_m8 / $row / 2.0) | 1}]
if {$m8_rows * $row > $strap_pitch_m8 / 2.0} {
    incr m8_rows -2
}
set m8_spacing [expr {$m8_rows * $row - $strap_width_m8}]
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -spacing $m8_spacing -offset $m8_offset
add_pdn_stripe -grid upper -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset [expr {$strap_pitch_m9 / 4.0}]
# The strap takes one centred row of cuts, which keeps clear of the rails' stacks.
add_pdn_connect -grid upper -layers {M8 M9}

# MACRO GRID
# The macros' supply pins are M4 bars across their width, reached from the M9 straps above.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

pdngen
