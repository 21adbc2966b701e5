set kit $::env(FLOW_KIT)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set dir $::env(FLOW_DIR)/$stage

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $kit/lef/$macro.lef
}
read_def $dir/mrn.def

# The supply straps cover most of the die, so the picture leaves them out. Before routing
# the nets are flight lines, which hide the cells, so they are left out as well.
set hidden {Nets/Power Nets/Ground Layers/M9 Layers/V8 Layers/M8}
if {$stage ni {droute fill final}} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach option $hidden {
    lappend options -display_option [list $option false]
}
save_image -resolution 0.1 {*}$options $dir/mrn.png
