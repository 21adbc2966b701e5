# HELD NETS
# The detailed router rips up and reroutes any regular net in its way: on the spare base
# it changed 1,324 nets beyond the 168 it was given, and one on a record write path went
# from 3.8 to 9.3 fF (55 ps). A held net's wire is set aside and its shapes stand in as
# special wiring, which the router takes as fixed; release puts the wire back as it was
# and drops the stand-ins. A net with a shape on the lower layers over a box given to
# free_boxes stays free, since that shape can shut new pins off from the router.
set hold_bin 5000
set hold_layers {M1 V1 M2 V2 M3}

proc free_boxes {boxes} {
    set ::hold_boxes {}
    foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        for {set bx [expr {$xmin / $::hold_bin}]} {$bx <= $xmax / $::hold_bin} {incr bx} {
            for {set by [expr {$ymin / $::hold_bin}]} {$by <= $ymax / $::hold_bin} {incr by} {
                dict lappend ::hold_boxes $bx,$by $box
            }
        }
    }
}

proc over_free_box {shape} {
    set xmin [$shape xMin]
    set ymin [$shape yMin]
    set xmax [$shape xMax]
    set ymax [$shape yMax]
    for {set bx [expr {$xmin / $::hold_bin}]} {$bx <= $xmax / $::hold_bin} {incr bx} {
        for {set by [expr {$ymin / $::hold_bin}]} {$by <= $ymax / $::hold_bin} {incr by} {
            if {![dict exists $::hold_boxes $bx,$by]} {
                continue
            }
            foreach box [dict get $::hold_boxes $bx,$by] {
                lassign $box bxmin bymin bxmax bymax
                if {$xmin < $bxmax && $xmax > $bxmin && $ymin < $bymax && $ymax > $bymin} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc hold_nets {nets} {
    set held {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set ::nets_freed {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set free 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $::hold_layers && [over_free_box $shape]} {
                set free 1
                break
            }
        }
        if {$free} {
            lappend ::nets_freed [$net getName]
            continue
        }
        set stand_in [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $stand_in $via $x $y NONE
            } else {
                odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $shapes
    return $held
}

proc release_nets {held} {
    foreach item $held {
        lassign $item net wire
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}
