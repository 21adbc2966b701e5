set kit $::env(FLOW_KIT)
set def_file $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $kit/lef/$macro.lef
}
read_def $def_file

# REGIONS
# The configuration registers at the north edge, and the four lanes' confidence registers.
# Wires are left out, so that the cells show, and the new cells, where there are any, are
# highlighted.
set regions {config {21.0 195.5 35.0 207.36} lanes {19.0 135.5 33.0 145.0}}
set hidden {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M9 Layers/V8 Layers/M8} {
    lappend hidden -display_option [list $option false]
}
set new_cells [get_cells -quiet {eco1_* *control[2]* *request_data[2]*}]
if {[llength $new_cells] > 0} {
    select -type Inst -name eco1_* -highlight 0
    select -type Inst -name {u_config.control\[2\]*} -highlight 0
    select -type Inst -name {u_config.request_data\[2\]*} -highlight 0
}
foreach {name area} $regions {
    save_image -area $area -resolution 0.015 {*}$hidden ${out}_$name.png
}
