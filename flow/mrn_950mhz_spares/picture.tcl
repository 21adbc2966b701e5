# PICTURE OF THE SPARE BASE
# The routed layout without supply straps and signal wires, so that the cells show, with
# the spare cells in one highlight group and the spares that the ECO of release 2.1 used
# in another (read from the ECO's list, when PICTURE_USED names it).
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

set hidden {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M9 Layers/V8 Layers/M8} {
    lappend hidden -display_option [list $option false]
}
set used {}
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
    set channel [open $::env(PICTURE_USED)]
    foreach line [split [string trim [read $channel]] \n] {
        lappend used [lindex $line 0]
    }
    close $channel
}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && $name ni $used} {
        select -type Inst -name $name -highlight 0
        incr spares
    }
}
foreach name $used {
    select -type Inst -name $name -highlight 1
}
puts "picture: $spares spare cells and [llength $used] used spares highlighted"
save_image -area {0 0 103.68 207.36} -resolution 0.08 {*}$hidden $out
