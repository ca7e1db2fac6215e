# Version field pairs, side by side

# Global placement leaves each version bit's tie cell by its load and each partner, which drives nothing, wherever
# there was room. The partner is moved into the same row beside its bit's cell, both are fixed, and the detailed
# placer moves the neighbours out of the way.
set block [ord::get_db_block]

proc overlaps_fixed {block x0 y0 x1 y1 ignore} {
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        if {[lsearch -exact $ignore [$inst getName]] >= 0} {
            continue
        }
        set box [$inst getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}

proc in_rows {block x0 y0 x1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y0 && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
            return 1
        }
    }
    return 0
}

set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst u_core.u_config.u_version.u_bit$bit]
    set partner [$block findInst u_core.u_config.u_version.u_bit${bit}_partner]
    if {$tie eq "NULL" || $partner eq "NULL"} {
        utl::error FLW 960 "Version bit $bit has no tie cell and partner pair."
    }
    set box [$tie getBBox]
    set width [[$partner getMaster] getWidth]
    set names [list [$tie getName] [$partner getName]]
    set placed 0
    foreach x [list [$box xMax] [expr {[$box xMin] - $width}]] {
        if {[in_rows $block $x [$box yMin] [expr {$x + $width}]] &&
            ![overlaps_fixed $block $x [$box yMin] [expr {$x + $width}] [$box yMax] $names]} {
            $partner setOrient [$tie getOrient]
            $partner setLocation $x [$box yMin]
            set placed 1
            break
        }
    }
    if {!$placed} {
        utl::error FLW 961 "No room beside [$tie getName] for its partner."
    }
    $tie setPlacementStatus FIRM
    $partner setPlacementStatus FIRM
    incr pairs
}

detailed_placement
utl::info FLW 962 "Version pairs placed side by side: $pairs. Placement violations [check_placement -verbose]."
