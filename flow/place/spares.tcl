# Spare-cell clusters for metal-only changes

# Each cluster is two rows of abutted cells, listed here from left to right with the tie net of every input. Every
# tie cell drives at most eight inputs, the kit's fanout limit. The flops' clocks join the core clock ahead of the
# tree, and every output is left open.
set cluster_rows {
    {
        {dfrbp_1 flop_a sg13g2_dfrbp_1 {D lo_b RESET_B hi_a CLK clock}}
        {tielo_a tielo_a sg13g2_tielo {}}
        {inv_1 inv_1 sg13g2_inv_1 {A lo_a}}
        {inv_4 inv_4 sg13g2_inv_4 {A lo_a}}
        {buf_1 buf_1 sg13g2_buf_1 {A lo_a}}
        {buf_4 buf_4 sg13g2_buf_4 {A lo_a}}
        {nand2 nand2 sg13g2_nand2_1 {A lo_a B lo_a}}
        {nor2 nor2 sg13g2_nor2_1 {A lo_a B lo_a}}
        {tiehi_b tiehi_b sg13g2_tiehi {}}
        {o21ai o21ai sg13g2_o21ai_1 {A1 hi_b A2 hi_b B1 hi_b}}
    }
    {
        {dfrbp_1 flop_b sg13g2_dfrbp_1 {D lo_b RESET_B hi_a CLK clock}}
        {tielo_b tielo_b sg13g2_tielo {}}
        {and2 and2 sg13g2_and2_1 {A lo_b B lo_b}}
        {or2 or2 sg13g2_or2_1 {A lo_b B lo_b}}
        {xor2 xor2 sg13g2_xor2_1 {A lo_b B lo_b}}
        {tiehi_a tiehi_a sg13g2_tiehi {}}
        {mux2 mux2 sg13g2_mux2_1 {A0 hi_a A1 hi_a S hi_a}}
        {a21oi a21oi sg13g2_a21oi_1 {A1 hi_a A2 hi_a B1 hi_a}}
    }
}
set tie_outputs {tielo_a {L_LO lo_a} tielo_b {L_LO lo_b} tiehi_a {L_HI hi_a} tiehi_b {L_HI hi_b}}
set tie_nets {lo_a lo_b hi_a hi_b}

# spare clock gate (SPARE_CLOCK_GATE = 1)
if {[info exists ::env(SPARE_CLOCK_GATE)] && $::env(SPARE_CLOCK_GATE) ni {"" 0 1}} {
    utl::error FLW 953 "SPARE_CLOCK_GATE is $::env(SPARE_CLOCK_GATE), not 0 or 1."
}
set spare_clock_gate [expr {[info exists ::env(SPARE_CLOCK_GATE)] && $::env(SPARE_CLOCK_GATE) eq "1"}]

# The flops take their clock from a gate in the cluster that stays shut. Its GATE has a tielo of its own with a
# tiehi beside it, as the version bits have, so that a metal-only change that takes a flop moves the enable to the
# tiehi. The gate goes after flop_b, the shorter row, and its tie pair after flop_a, just below it.
if {$spare_clock_gate} {
    foreach row {0 1} {
        lset cluster_rows $row 0 3 {D lo_b RESET_B hi_a CLK gated_clock}
    }
    lset cluster_rows 0 [linsert [lindex $cluster_rows 0] 1 \
        {tielo_gate tielo_gate sg13g2_tielo {}} {tiehi_gate tiehi_gate sg13g2_tiehi {}}]
    lset cluster_rows 1 [linsert [lindex $cluster_rows 1] 1 \
        {clock_gate clock_gate sg13g2_slgcp_1 {CLK clock GATE gate_enable SCE scan_enable GCLK gated_clock}}]
    dict set tie_outputs tielo_gate {L_LO gate_enable}
    lappend tie_nets gate_enable
}

set block [ord::get_db_block]
set db [ord::get_db]
set ::site_width 0.48
set ::row_height 3.78

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# cluster width, from the wider row
set ::cluster_width 0.0
foreach row $cluster_rows {
    set width 0.0
    foreach cell $row {
        set width [expr {$width + [um [[$db findMaster [lindex $cell 2]] getWidth]]}]
    }
    set ::cluster_width [expr {max($::cluster_width, $width)}]
}

# Row segments by their lower edge, which cut_rows left outside the macros' halos.
array set ::segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [format %.2f [um [$box yMin]]]
    lappend ::segments($y) [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set ::row_ys [lsort -real [array names ::segments]]

proc covered {y x0 x1} {
    global segments
    if {![info exists segments($y)]} {
        return ""
    }
    foreach segment $segments($y) {
        lassign $segment low high orient
        if {$x0 >= $low - 1e-6 && $x1 <= $high + 1e-6} {
            return $orient
        }
    }
    return ""
}

# A cluster's lower left corner: the nearest place to (x, y), searched outward in steps of 5 um up to
# SPARE_SEARCH, whose two rows hold it whole and where no earlier cluster stands.
set ::placed_clusters {}

proc free_of_clusters {x y} {
    global placed_clusters cluster_width row_height
    foreach cluster $placed_clusters {
        lassign $cluster other_x other_y
        if {$x < $other_x + $cluster_width + 5.0 && $other_x < $x + $cluster_width + 5.0 &&
            $y < $other_y + 2 * $row_height + 5.0 && $other_y < $y + 2 * $row_height + 5.0} {
            return 0
        }
    }
    return 1
}

proc find_place {x y} {
    global row_ys cluster_width site_width row_height
    set search $::env(SPARE_SEARCH)
    set best {}
    set best_distance 1e9
    for {set dy [expr {-$search}]} {$dy <= $search} {set dy [expr {$dy + 5.0}]} {
        for {set dx [expr {-$search}]} {$dx <= $search} {set dx [expr {$dx + 5.0}]} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $best_distance || $distance > $search} {
                continue
            }
            set target_y [expr {$y + $dy - $row_height}]
            set index [lsearch -real -sorted -bisect $row_ys $target_y]
            if {$index < 0 || $index + 1 >= [llength $row_ys]} {
                continue
            }
            set lower [lindex $row_ys $index]
            set upper [lindex $row_ys [expr {$index + 1}]]
            if {abs($upper - $lower - $row_height) > 0.01} {
                continue
            }
            set left [expr {$x + $dx - $cluster_width / 2.0}]
            set segment_x0 [lindex $::segments($lower) 0 0]
            set left [expr {$segment_x0 + round(($left - $segment_x0) / $site_width) * $site_width}]
            set right [expr {$left + $cluster_width}]
            if {[covered $lower $left $right] eq "" || [covered $upper $left $right] eq ""} {
                continue
            }
            if {![free_of_clusters $left $lower]} {
                continue
            }
            set best [list $left $lower $upper]
            set best_distance $distance
        }
    }
    return $best
}

# The staggered grid: rows of clusters SPARE_PITCH apart, every second row shifted by half a pitch, and the rows
# of the grid a pitch times sqrt(3)/2 apart, so that the clusters stand on a triangular lattice.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set pitch $::env(SPARE_PITCH)
set grid_dy [expr {$pitch * sqrt(3.0) / 2.0}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $grid_dy))}]
set grid_columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set margin_y [expr {(($core_y1 - $core_y0) - ($grid_rows - 1) * $grid_dy) / 2.0}]

set targets {}
for {set j 0} {$j < $grid_rows} {incr j} {
    set y [expr {$core_y0 + $margin_y + $j * $grid_dy}]
    set shift [expr {($j % 2) ? $pitch / 2.0 : 0.0}]
    for {set i 0} {$i <= $grid_columns} {incr i} {
        set x [expr {$core_x0 + $pitch / 4.0 + $shift + $i * $pitch}]
        if {$x < $core_x1} {
            lappend targets [list $x $y]
        }
    }
}

set skipped 0
foreach target $targets {
    set place [find_place {*}$target]
    if {$place eq ""} {
        incr skipped
        continue
    }
    lappend ::placed_clusters $place
}
utl::info FLW 950 "Spare clusters on the grid: [llength $::placed_clusters] placed, $skipped grid points on no rows."

# Reach: sample every second row every 20 um. While a sample lies farther than SPARE_REACH from every cluster
# centre, a cluster is added near the farthest one, at the sample within 0.9 times the reach of it that brings
# the most uncovered samples within reach.
set ::samples {}
foreach y [lrange $::row_ys 0 end] {
    if {[lsearch -exact $::row_ys $y] % 2} {
        continue
    }
    foreach segment $::segments($y) {
        lassign $segment low high
        for {set x [expr {$low + 10.0}]} {$x < $high} {set x [expr {$x + 20.0}]} {
            lappend ::samples [list $x [expr {$y + $::row_height / 2.0}]]
        }
    }
}

proc uncovered_samples {} {
    global samples placed_clusters cluster_width row_height
    set reach $::env(SPARE_REACH)
    set uncovered {}
    set worst -1.0
    set worst_sample {}
    foreach sample $samples {
        lassign $sample x y
        set nearest 1e9
        foreach cluster $placed_clusters {
            set centre_x [expr {[lindex $cluster 0] + $cluster_width / 2.0}]
            set centre_y [expr {[lindex $cluster 1] + $row_height}]
            set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
        }
        if {$nearest > $reach} {
            lappend uncovered $sample
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_sample $sample
        }
    }
    return [list $worst $worst_sample $uncovered]
}

set added 0
while 1 {
    lassign [uncovered_samples] reach farthest uncovered
    if {$reach <= $::env(SPARE_REACH)} {
        break
    }
    lassign $farthest far_x far_y
    set best {}
    set best_count -1
    foreach candidate $::samples {
        lassign $candidate x y
        if {hypot($x - $far_x, $y - $far_y) > 0.9 * $::env(SPARE_REACH)} {
            continue
        }
        set count 0
        foreach sample $uncovered {
            if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= 0.9 * $::env(SPARE_REACH)} {
                incr count
            }
        }
        if {$count > $best_count} {
            set place [find_place $x $y]
            if {$place ne ""} {
                set best $place
                set best_count $count
            }
        }
    }
    if {$best eq "" || $added >= 30} {
        utl::error FLW 951 "No spare cluster fits near ([format %.1f $far_x], [format %.1f $far_y]), [format %.1f $reach] um from the nearest."
    }
    lappend ::placed_clusters $best
    incr added
}
utl::info FLW 952 "Spare clusters: [llength $::placed_clusters] ($added added for reach), every row within [format %.1f $reach] um of a cluster centre."

# the core clock ahead of its tree
set clock_net [[[$block findInst u_pads.pad_core_clk] findITerm p2c] getNet]

# The gates' SCE joins the scan enable pad's net, as the scan flops' and the other clock gates' do, so the scan
# enable tree that is built after the repairs takes it in.
if {$spare_clock_gate} {
    set scan_enable_net [[[$block findInst u_pads.pad_scan_en] findITerm p2c] getNet]
    if {$scan_enable_net eq "NULL"} {
        utl::error FLW 954 "The scan_en pad drives no net for the spare clock gates."
    }
}

# Cells: fixed and don't-touch, so that no buffer removal or repair takes them out. The flops and the clock gate
# stay free of don't-touch, because the tree builder cannot connect a don't-touch sink, and they are no buffers.
set list_file [open $::env(RESULTS_DIR)/spare_cells.txt w]
set vss [$block findNet VSS]
set number 0
foreach cluster $::placed_clusters {
    lassign $cluster left lower upper
    set prefix [format spare_%02d $number]
    foreach name $tie_nets {
        set nets($name) [odb::dbNet_create $block ${prefix}_$name]
    }
    set nets(clock) $clock_net
    if {$spare_clock_gate} {
        set nets(gated_clock) [odb::dbNet_create $block ${prefix}_gated_clock]
        set nets(scan_enable) $scan_enable_net
    }
    foreach row $cluster_rows y [list $lower $upper] {
        set x $left
        foreach cell $row {
            lassign $cell kind name master_name inputs
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient [covered $y $x [expr {$x + [um [$master getWidth]]}]]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            foreach {pin net} $inputs {
                [$inst findITerm $pin] connect $nets($net)
            }
            if {[dict exists $tie_outputs $name]} {
                lassign [dict get $tie_outputs $name] pin net
                [$inst findITerm $pin] connect $nets($net)
            }
            if {$master_name ni {sg13g2_dfrbp_1 sg13g2_slgcp_1}} {
                $inst setDoNotTouch 1
            }
            puts $list_file "[$inst getName] $master_name [format %.2f $x] [format %.2f $y]"
            set x [expr {$x + [um [$master getWidth]]}]
        }
    }
    foreach name $tie_nets {
        $nets($name) setDoNotTouch 1
    }
    incr number
}
close $list_file
global_connect
