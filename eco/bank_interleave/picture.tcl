# PICTURE OF RELEASE 3.1
# The routed layout without supply straps and other signal wires, with the nets that the
# ECO changed in one highlight group and the spares that it used in another.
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
proc names_in {file} {
    set channel [open $file]
    set names [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
    close $channel
    return $names
}
set block [ord::get_db_block]
set nets 0
foreach name [names_in $::env(PICTURE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    # The tie nets of the used spares' clusters only lost a pin.
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        continue
    }
    select -type Net -name $name -highlight 1
    incr nets
}
foreach name [names_in $::env(PICTURE_USED)] {
    select -type Inst -name $name -highlight 0
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
puts "picture: die $width x $height um, $nets moved nets and [llength [names_in $::env(PICTURE_USED)]] used spares highlighted"
save_image -area [list 0 0 $width $height] -resolution 0.08 {*}$hidden $out
