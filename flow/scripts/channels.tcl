# Accumulator channels

# The gaps between the facing macros of each pair, as {x0 y0 x1 y1} in database units, lowest first.
proc accumulator_channels {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
            lappend macros [list [[$inst getBBox] yMin] [$inst getBBox]]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    set channels {}
    for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
        set lower [lindex $macros [expr {2 * $pair}] 1]
        set upper [lindex $macros [expr {2 * $pair + 1}] 1]
        lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    }
    return $channels
}
