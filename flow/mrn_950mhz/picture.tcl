# PICTURE OF THE 950 MHZ GRADE
# The routed grade without supply straps and signal wires, so that the cells show, with
# the SLVT cells in one highlight group and the planned nets' cells (the rst_n
# feedthrough and the rn_flush tree) in another.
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
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && ![string match FILLER* $master]} {
        select -type Inst -name [string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]] -highlight 0
        incr slvt
    }
}
foreach name {rst_n_feed cfg_req_ready_gate rn_flush_root rn_flush_group*} {
    select -type Inst -name $name -highlight 1
}
puts "picture: $slvt SLVT cells highlighted"
save_image -area {0 0 103.68 207.36} -resolution 0.08 {*}$hidden $out
