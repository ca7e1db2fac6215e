# Straps from the core supply pads to the core ring

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set strap_width [ord::microns_to_dbu 20.0]
set clearance [ord::microns_to_dbu 3.0]
set layer_tm1 [$tech findLayer TopMetal1]
set layer_tm2 [$tech findLayer TopMetal2]

# the ring's via, 10 um square, which pdngen made for the ring corners
set ring_via NULL
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        set box [$via getBBox]
        if {[$box getDX] == [ord::microns_to_dbu 10.0] && [$box getDY] == [ord::microns_to_dbu 10.0]} {
            set ring_via $via
        }
    }
}
if {$ring_via eq "NULL"} {
    utl::error FLW 741 "no 10 um TopVia2 array in the grid"
}

# Boxes of other nets on a layer, to keep clear of.
proc shapes_of_others {net layer} {
    set boxes {}
    foreach other [[ord::get_db_block] getNets] {
        if {$other eq $net || ![$other isSpecial]} {
            continue
        }
        foreach swire [$other getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $boxes
}

proc overlaps {box boxes margin} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $margin && $a0 < $x1 + $margin && $y0 < $b1 + $margin && $b0 < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# The ring segment of a net on one side, as {low high} across the side.
proc ring_span {net side} {
    set spans {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
                continue
            }
            set upright [expr {[$sbox getDY] > [$sbox getDX]}]
            if {$side in {west east} && $upright} {
                lappend spans [list [$sbox xMin] [$sbox xMax]]
            } elseif {$side in {north south} && !$upright} {
                lappend spans [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
    set spans [lsort -integer -index 0 $spans]
    expr {$side in {west south} ? [lindex $spans 0] : [lindex $spans end]}
}

# A strap gets no via where the grid already has a via of the same kind nearby, since the two arrays'
# cuts would stand too close. The strap then joins the grid through the stripe that it overlaps.
proc via_taken {net via x y} {
    set half [expr {[[$via getBBox] getDX] / 2 + [ord::microns_to_dbu 3.0]}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            if {[[[$sbox getBlockVia] getBottomLayer] getName] ne [[$via getBottomLayer] getName]} {
                continue
            }
            if {[$sbox xMax] > $x - $half && [$sbox xMin] < $x + $half &&
                [$sbox yMax] > $y - $half && [$sbox yMin] < $y + $half} {
                return 1
            }
        }
    }
    return 0
}

# Two vias side by side across the strap, centred on the overlap of the strap with a band across it.
proc add_vias {swire via side strap_low strap_high band_low band_high} {
    set middle [expr {($band_low + $band_high) / 2}]
    set quarter [expr {($strap_high - $strap_low) / 4}]
    foreach along [list [expr {$strap_low + $quarter}] [expr {$strap_high - $quarter}]] {
        if {$side in {west east}} {
            set x $middle
            set y $along
        } else {
            set x $along
            set y $middle
        }
        if {![via_taken [$swire getNet] $via $x $y]} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

# Depth of a supply pad's pin from the pad's core-side edge: the far end of its shape in the inner half
# of the pad, on TopMetal2 if it has one there, else on TopMetal1. A strap that reached further would
# run into the pad's obstruction.
proc pin_depth {master pin} {
    set height [$master getHeight]
    foreach layer {TopMetal2 TopMetal1} {
        set low ""
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer && [$box yMin] > $height / 2} {
                    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
                }
            }
        }
        if {$low ne ""} {
            return [expr {$height - $low}]
        }
    }
    utl::error FLW 744 "[$master getName] has no $pin pin at its core side"
}

# A strap either overlaps a shape of its own net or keeps clear of it, so that no notch is left.
proc notch_with_own {net layer box margin} {
    lassign $box x0 y0 x1 y1
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
                continue
            }
            set gap_x [expr {max([$sbox xMin] - $x1, $x0 - [$sbox xMax])}]
            set gap_y [expr {max([$sbox yMin] - $y1, $y0 - [$sbox yMax])}]
            set gap [expr {max($gap_x, $gap_y)}]
            if {$gap > 0 && $gap < $margin} {
                return 1
            }
        }
    }
    return 0
}

# pdngen would join the ring to the pad ring's rails all round the die, so each core supply pad gets a
# strap of its own, 20 um wide. Inside the pads the core rails run along the ring: vdd on TopMetal1 and
# TopMetal2, 22 to 40 um from the pad's inner edge, and vss on TopMetal1, 2 to 20 um from it. A strap starts
# at the far edge of its own rail. A VDD strap is TopMetal2 all the way. A VSS strap is TopMetal2 on the
# west and east edges, where the ring sides are TopMetal1, and TopMetal1 on the north and south edges.
# TopVia2 arrays join it to the pad rail and to the ring where the layers differ.
set straps 0
foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
    set box [$pad getBBox]
    set core [$block getCoreArea]
    if {[$box xMax] <= [$core xMin]} {
        set side west
    } elseif {[$box xMin] >= [$core xMax]} {
        set side east
    } elseif {[$box yMax] <= [$core yMin]} {
        set side south
    } else {
        set side north
    }
    set across [expr {$side in {west east}}]
    set layer [expr {$master eq "sg13g2_IOPadVss" && !$across ? $layer_tm1 : $layer_tm2}]
    lassign [ring_span $net $side] ring_low ring_high
    set rail_depth [pin_depth [$pad getMaster] [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]]

    # from the far end of the pad's rails to the far side of the ring
    switch $side {
        west {set from [expr {[$box xMax] - $rail_depth}]; set to $ring_high}
        east {set from [expr {[$box xMin] + $rail_depth}]; set to $ring_low}
        south {set from [expr {[$box yMax] - $rail_depth}]; set to $ring_high}
        north {set from [expr {[$box yMin] + $rail_depth}]; set to $ring_low}
    }
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]

    # the strap's place along the edge: nearest the pad's centre, clear of other nets' shapes
    if {$across} {
        set pad_low [$box yMin]
        set pad_high [$box yMax]
    } else {
        set pad_low [$box xMin]
        set pad_high [$box xMax]
    }
    set others [shapes_of_others $net $layer]
    set centre [expr {($pad_low + $pad_high - $strap_width) / 2}]
    set found ""
    set step [ord::microns_to_dbu 1.0]
    for {set shift 0} {$centre - $shift >= $pad_low} {incr shift $step} {
        foreach start [list [expr {$centre - $shift}] [expr {$centre + $shift}]] {
            if {$start < $pad_low || $start + $strap_width > $pad_high} {
                continue
            }
            set strap [expr {$across ? [list $low $start $high [expr {$start + $strap_width}]] \
                                     : [list $start $low [expr {$start + $strap_width}] $high]}]
            if {![overlaps $strap $others $clearance] && ![notch_with_own $net $layer $strap $clearance]} {
                set found $start
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 742 "no room for a strap at [$pad getName]"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    set strap_high [expr {$found + $strap_width}]

    # vias where the strap and the ring or the pad rail are on different layers
    if {$across} {
        add_vias $swire $ring_via $side $found $strap_high $ring_low $ring_high
        if {$master eq "sg13g2_IOPadVss"} {
            set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
            set sign [expr {$side eq "west" ? -1 : 1}]
            set rail_a [expr {$edge + $sign * [ord::microns_to_dbu 4.0]}]
            set rail_b [expr {$edge + $sign * [ord::microns_to_dbu 18.0]}]
            add_vias $swire $ring_via $side $found $strap_high [expr {min($rail_a, $rail_b)}] [expr {max($rail_a, $rail_b)}]
        }
    } elseif {$master eq "sg13g2_IOPadVss"} {
        add_vias $swire $ring_via $side $found $strap_high $ring_low $ring_high
    }
    incr straps
}
utl::info FLW 743 "$straps supply pad straps"
