# Scan chains, stitched by location

set block [ord::get_db_block]

# first placement, unless the flow has placed the cells already
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# The cell that drives a net, or NULL for a port or an undriven net.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A clock tree is named by the net at its root, found by walking back through buffers, inverters and clock
# gates, whose branches the tree builder balances with the rest, and by the number of inversions on the way.
# Each clock mux starts a tree of its own.
proc clock_tree {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    list [$net getName] $inverted
}

# A synchronizer's first stage takes its data from another clock tree or from a constant.
proc is_first_stage {flop tree_of} {
    set driver [driver_of [[$flop findITerm D] getNet]]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {[dict exists $tree_of [$driver getName]]} {
        return [expr {[dict get $tree_of [$driver getName]] ne [dict get $tree_of [$flop getName]]}]
    }
    return 0
}

# A flop has a reset when its reset pin is driven by logic, not by a tie cell through buffers.
proc has_reset {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The synchronizer wrappers name their first stage stage1_q.
proc is_synchronizer_stage {flop} {
    string match *.stage1_q* [$flop getName]
}

# A chain needs a lockup latch only between two trees that trigger on the same edge of core_clk. Between a
# falling-edge flop and a rising-edge one the half cycle already keeps launch and capture apart, and a latch
# there would hold the bit for a whole extra cycle.
proc needs_lockup {from to tree_of} {
    lassign [dict get $tree_of [$from getName]] from_root from_inverted
    lassign [dict get $tree_of [$to getName]] to_root to_inverted
    expr {$from_root ne $to_root && $from_inverted == $to_inverted}
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# flops by clock tree
set tree_of {}
set trees {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set tree [clock_tree $inst]
        dict set tree_of [$inst getName] $tree
        dict lappend trees $tree $inst
    }
}

# Each tree is walked in 40 um bands from south to north, west to east and back in turn. The core tree, the
# largest, is cut into pieces that stand between the other trees, so that every change of tree is between
# core_clk and one other clock, a crossing that the functional constraints already bound.
set band 40.0
proc walk {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set walked {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend walked [lindex $entry 2]
    }
    return $walked
}
set by_size {}
dict for {tree flops} $trees {
    lappend by_size [list [llength $flops] $tree]
}
set by_size [lsort -integer -decreasing -index 0 $by_size]
set core_tree [lindex $by_size 0 1]
set core [walk [dict get $trees $core_tree] $band]
set others [lrange $by_size 1 end]
set pieces [expr {[llength $others] + 1}]
set piece [expr {([llength $core] + $pieces - 1) / $pieces}]
set order [lrange $core 0 [expr {$piece - 1}]]
set index 1
foreach item $others {
    lappend order {*}[walk [dict get $trees [lindex $item 1]] $band]
    lappend order {*}[lrange $core [expr {$index * $piece}] [expr {($index + 1) * $piece - 1}]]
    incr index
}

# two balanced chains
set total [llength $order]
set half [expr {($total + 1) / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

proc pad_pin {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [$pad findITerm $pin]
        }
    }
    utl::error FLW 731 "no pad on port $port"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A lockup latch passes data while the launching flop's clock is low and holds it through its high phase.
proc add_lockup {from data number} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$number"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$number"]
    set high [odb::dbNet_create $block "scan_lockup_high_$number"]
    set out [odb::dbNet_create $block "scan_lockup_out_$number"]
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $high
    [$tie findITerm L_HI] connect $high
    [$latch findITerm Q] connect $out
    place_near $latch $from
    place_near $tie $from
    return $out
}

set latches 0
for {set index 0} {$index < 2} {incr index} {
    set chain [lindex $chains $index]

    # The chain ends on the nearest flop of the core tree that has a reset and is no synchronizer's first
    # stage, so that scan_out is known once reset has acted in functional use and stays in the core domain.
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && ([is_first_stage [lindex $chain $swap] $tree_of] || [is_synchronizer_stage [lindex $chain $swap]]
                         || ![has_reset [lindex $chain $swap]]
                         || [dict get $tree_of [[lindex $chain $swap] getName]] ne $core_tree)} {
        incr swap -1
    }
    if {$swap != $last} {
        set end [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        lappend chain $end
    }

    # A lockup latch behind a synchronizer's first stage would be a second load on it, which the crossing
    # search rejects. Such a stage therefore trades places with the nearest earlier flop of its own tree.
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set flop [lindex $chain $position]
        if {![is_synchronizer_stage $flop] || ![needs_lockup $flop [lindex $chain [expr {$position + 1}]] $tree_of]} {
            continue
        }
        set other [expr {$position - 1}]
        while {$other >= 0 && ([is_synchronizer_stage [lindex $chain $other]]
                               || [dict get $tree_of [[lindex $chain $other] getName]] ne [dict get $tree_of [$flop getName]])} {
            incr other -1
        }
        if {$other < 0} {
            utl::error FLW 734 "no flop of its own tree to take the place of [$flop getName] ahead of a lockup latch"
        }
        set moved [lindex $chain $other]
        set chain [lreplace $chain $other $other $flop]
        set chain [lreplace $chain $position $position $moved]
    }

    set data [[pad_pin "scan_in\[$index\]" p2c] getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "scan_in_${index}_core"]
        [pad_pin "scan_in\[$index\]" p2c] connect $data
    }
    # A falling-edge flop behind a rising-edge one takes its bit in the same cycle, so it adds no shift cycle.
    set previous NULL
    set cycles 0
    foreach flop $chain {
        if {$previous ne "NULL" && [needs_lockup $previous $flop $tree_of]} {
            set data [add_lockup $previous $data $latches]
            incr latches
        }
        set inverted [lindex [dict get $tree_of [$flop getName]] 1]
        if {!($inverted && $previous ne "NULL" && ![lindex [dict get $tree_of [$previous getName]] 1])} {
            incr cycles
        }
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect $data
        set data [output_net $flop Q]
        set previous $flop
    }

    # the chain's end replaces the constant on its scan_out pad
    set scan_out [pad_pin "scan_out\[$index\]" c2p]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $data
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [driver_of $constant]
        if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $constant
    }
    utl::info FLW 732 "scan chain $index: [llength $chain] flops, $cycles shift cycles,\
        from scan_in\[$index\] to scan_out\[$index\]"
}
utl::info FLW 733 "$latches lockup latches, [dict size $trees] clock trees"

# the lockup latches and their ties join the supply nets
global_connect
