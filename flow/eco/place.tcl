# Release 1.1 ECO, first stage: the patch's cells join the routed 1.0 database, take their clock, reset and scan
# enable from new leaves of the existing trees, join the scan chains, and are placed among the locked 1.0 cells.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# every 1.0 cell stays where it is
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

# lookups on the database
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc pad_pin {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [$pad findITerm $pin]
        }
    }
    utl::error FLW 801 "no pad on port $port"
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            lappend loads $iterm
        }
    }
    return $loads
}

# registers of the 1.0 netlist by their RTL names
# The database escapes brackets in names, and the repairs name their buffers after the pins they serve.
set register_of {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first "\$" $name]
    if {$cut > 0 && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
        dict set register_of [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register_pin {register pin} {
    if {![dict exists $::register_of $register]} {
        utl::error FLW 802 "no register $register in the 1.0 database"
    }
    set iterm [[dict get $::register_of $register] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 803 "$register/$pin has no net"
    }
    list $iterm $net
}

# the patch's cells, with scan flops in place of plain flops
source $::env(ECO_CELLS)
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_cells {}
set new_flops {}
set tree_pins {clock {} reset {} scan_enable {}}
set replaced {}
set beside {}
set changed_nets {}

proc new_net {name} {
    set name [escaped [expr {[string match u_core* $name] ? $name : "eco_$name"}]]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

foreach cell $eco_cells {
    lassign $cell name master connections
    set scan [dict exists $scan_twin $master]
    if {$scan} {
        set master [dict get $scan_twin $master]
    }
    set inst_name [escaped [expr {[string match u_core* $name] ? $name : "eco_$name"}]]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 804 "cannot create $inst_name ($master)"
    }
    lappend new_cells $inst
    if {$scan} {
        lappend new_flops $inst
        dict lappend tree_pins scan_enable [$inst findITerm SCE]
    }
    foreach {pin target} $connections {
        set iterm [$inst findITerm $pin]
        switch [lindex $target 0] {
            new {
                $iterm connect [new_net [lindex $target 1]]
            }
            register {
                lassign [register_pin [lindex $target 1] [lindex $target 2]] register_iterm net
                $iterm connect $net
                dict set changed_nets [$net getName] $net
            }
            replace {
                set net [new_net "[lindex $target 1]_[lindex $target 2]_next"]
                $iterm connect $net
                lappend replaced [list [lindex $target 1] [lindex $target 2] $net]
                dict set beside $inst [lindex [register_pin [lindex $target 1] [lindex $target 2]] 0]
            }
            tree {
                dict lappend tree_pins [lindex $target 1] $iterm
            }
        }
    }
}

# the registers whose next state changed take it from the patch
foreach item $replaced {
    lassign $item register pin net
    lassign [register_pin $register $pin] iterm old_net
    $iterm disconnect
    $iterm connect $net
    dict set changed_nets [$old_net getName] $old_net
    dict set changed_nets [$net getName] $net
}
utl::info FLW 805 "[llength $new_cells] cells added, [llength $new_flops] of them flops, [llength $replaced] next states replaced"

# The floor register goes beside the prompt metric's register, so that the comparison stays short and the long
# wires fall on the register's load from the command and its read-back, which have a whole cycle each.
set metric_points {}
dict for {register inst} $register_of {
    if {[string match u_core.u_dump.u_metric.metric_q* $register]} {
        lappend metric_points [centre $inst]
    }
}
set anchored {}
foreach inst $new_cells {
    if {[string match {u_core.u_config.floor_q*} [string map {\\ {}} [$inst getName]]]} {
        $inst setLocation {*}[mean $metric_points]
        $inst setPlacementStatus PLACED
        lappend anchored $inst
    }
}

# A gate that gives a register its new next state stands beside that register, so that the old next-state net
# keeps its length.
dict for {inst register_iterm} $beside {
    $inst setLocation {*}[centre [$register_iterm getInst]]
    $inst setPlacementStatus PLACED
    lappend anchored $inst
}

# Every other new cell starts at the mean of the placed cells that it shares nets with, the chain of new cells
# between them taking a few rounds.
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        if {$inst in $anchored} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lappend points [centre $neighbour]
                }
            }
        }
        if {[llength $points]} {
            lassign [mean $points] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        utl::error FLW 806 "[$inst getName] shares no net with a placed cell"
    }
}

# the trees: leaves of the core clock, reset and scan enable
proc tree_nets {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]
                || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $nets
}

# A net of a tree with room for more loads under the fanout limit of 8, nearest to a point.
proc nearest_room {nets point needed} {
    set best NULL
    set best_distance 0
    foreach net $nets {
        set loads [llength [signal_loads $net]]
        if {$loads + $needed > 8} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set gap [distance [centre [$driver getInst]] $point]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 807 "no tree net with room for $needed loads"
    }
    return $best
}

# Groups of at most eight load pins, by position: the pins sorted along x in bands of rows.
proc groups_of {iterms size} {
    set keyed {}
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        lappend keyed [list $x $y $iterm]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group {}
        foreach entry [lrange $sorted $first [expr {$first + $size - 1}]] {
            lappend group [lindex $entry 2]
        }
        lappend groups $group
    }
    return $groups
}

# The reset and scan enable trees are kept from the repairs, so their nets are opened for the edit and kept again.
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# A new buffer on a tree net, placed among the pins it drives.
set buffer_count 0
proc new_leaf {master parent iterms prefix} {
    set block [ord::get_db_block]
    set name "${prefix}_[incr ::buffer_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    attach [$buffer findITerm A] $parent
    [$buffer findITerm X] connect $net
    set points {}
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        lappend points [centre [$iterm getInst]]
    }
    $net setDoNotTouch [$parent isDoNotTouch]
    lassign [mean $points] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    dict set ::changed_nets [$parent getName] $parent
    dict set ::changed_nets [$net getName] $net
    return $buffer
}

# core clock: only the ungated part of the tree below the pad, since the new gate and the comparison flop
# hang from core_clk itself
set clock_root [[pad_pin core_clk p2c] getNet]
set clock_leaves {}
foreach net [tree_nets $clock_root] {
    foreach iterm [signal_loads $net] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend clock_leaves $net
            break
        }
    }
}
set clock_leaf_master [[[driver_of [lindex $clock_leaves 0]] getInst] getMaster]
utl::info FLW 808 "[llength $clock_leaves] leaves of the core clock, buffers [$clock_leaf_master getName]"

# The gate drives three new buffers of eight floor flops each, and hangs itself from the nearest leaf with room.
set gate [lindex [dict get $tree_pins clock] 0]
set gated_net NULL
foreach iterm [dict get $tree_pins clock] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set gate $inst
        set gated_net [[$inst findITerm GCLK] getNet]
    }
}
if {$gated_net eq "NULL"} {
    utl::error FLW 809 "the patch has no clock gate"
}
set gated_flops [signal_loads $gated_net]
set floor_points {}
foreach iterm $gated_flops {
    lappend floor_points [centre [$iterm getInst]]
}
set floor_centre [mean $floor_points]
$gate setLocation {*}$floor_centre
foreach group [groups_of $gated_flops 8] {
    new_leaf [$clock_leaf_master getName] $gated_net $group eco_floor_clock
}
# The gate and its buffers add about two buffers' delay, and the floor flops take rst_n, whose registers must
# stay within 0.5 ns of the mean clock arrival. So the gate hangs from a net one level above the leaves, and the
# comparison flop, which is clocked like its neighbours, from a leaf.
set clock_parents {}
foreach net [tree_nets $clock_root] {
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] in $clock_leaves} {
            lappend clock_parents $net
            break
        }
    }
}
foreach iterm [dict get $tree_pins clock] {
    set candidates [expr {[$iterm getInst] eq $gate ? $clock_parents : $clock_leaves}]
    set leaf [nearest_room $candidates [centre [$iterm getInst]] 1]
    attach $iterm $leaf
    dict set changed_nets [$leaf getName] $leaf
    utl::info FLW 810 "[[$iterm getInst] getName] clocked from [$leaf getName]"
}

# Reset and scan enable: new leaves of eight for the floor flops, single pins on the nearest net with room. Both
# trees are balanced like a clock's, so a new leaf hangs from a net that already drives register pins, where
# the release arrives with the clock; nearer the pad it would fail the removal check by about 2 ns.
proc leaf_nets {nets} {
    set leaves {}
    foreach net $nets {
        foreach iterm [signal_loads $net] {
            if {[string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

foreach {kind port} {reset rst_n scan_enable scan_en} {
    set all_nets [tree_nets [[pad_pin $port p2c] getNet]]
    set nets [leaf_nets $all_nets]
    set master NULL
    foreach net [lreverse $all_nets] {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set master [[$driver getInst] getMaster]
            break
        }
    }
    if {$master eq "NULL"} {
        utl::error FLW 818 "the $port net has no buffer tree"
    }
    set grouped {}
    set single {}
    foreach iterm [dict get $tree_pins $kind] {
        if {[[$iterm getInst] getName] in [lmap flop $gated_flops {[$flop getInst] getName}]} {
            lappend grouped $iterm
        } else {
            lappend single $iterm
        }
    }
    foreach group [groups_of $grouped 8] {
        set parent [nearest_room $nets [mean [lmap iterm $group {centre [$iterm getInst]}]] 1]
        set buffer [new_leaf [$master getName] $parent $group eco_${kind}]
        lappend nets [[$buffer findITerm X] getNet]
    }
    foreach iterm $single {
        set net [nearest_room $nets [centre [$iterm getInst]] 1]
        attach $iterm $net
        dict set changed_nets [$net getName] $net
    }
    utl::info FLW 811 "$kind: [llength $grouped] pins on new leaves, [llength $single] on existing nets"
}

# Scan: the chains as they stand, from each scan_in pad through the flops' scan inputs to the scan_out pad,
# passing buffers, delay cells and lockup latches.
proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc passes {inst} {
    string match {sg13g2_[bdi][uln][fyv]*} [[$inst getMaster] getName]
}

proc chain_of {index} {
    set net [[pad_pin "scan_in\[$index\]" p2c] getNet]
    set end [pad_pin "scan_out\[$index\]" c2p]
    set chain {}
    while 1 {
        set next NULL
        set frontier [list $net]
        while {[llength $frontier] && $next eq "NULL"} {
            set frontier_net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [signal_loads $frontier_net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$iterm eq $end} {
                    return $chain
                } elseif {[is_scan_flop $inst] && $pin eq "SCD"} {
                    set next $inst
                    break
                } elseif {[passes $inst] || ([string match sg13g2_dllrq* [[$inst getMaster] getName]] && $pin eq "D")} {
                    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                    lappend frontier [$output getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            foreach iterm [signal_loads $net] {
                puts "  load [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
            }
            utl::error FLW 812 "scan chain $index breaks after [llength $chain] flops, at [$net getName]"
        }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
}

proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    list [$net getName] $inverted
}

set chains [list [chain_of 0] [chain_of 1]]
set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 813 "chains before the ECO: [join $lengths { and }] flops"

# The new flops split 13 and 12, the 13 on the chain with fewer shift cycles. Each group goes in where the
# chain passes nearest to it, between two flops of the core clock's own tree, so that no lockup latch is needed.
# The comparison flop stands apart from the floor register, so it goes in on its own.
set core_root [list [$clock_root getName] 0]
proc shift_cycles {chain} {
    set cycles 0
    set previous NULL
    foreach flop $chain {
        set inverted [lindex [clock_root $flop] 1]
        if {!($inverted && $previous ne "NULL" && ![lindex [clock_root $previous] 1])} {
            incr cycles
        }
        set previous $flop
    }
    return $cycles
}
set cycles [lmap chain $chains {shift_cycles $chain}]
set shorter [expr {[lindex $cycles 1] < [lindex $cycles 0] ? 1 : 0}]
set longer [expr {1 - $shorter}]

set floor_flops [lmap iterm $gated_flops {$iterm getInst}]
set other_flops {}
foreach flop $new_flops {
    if {$flop ni $floor_flops} {
        lappend other_flops $flop
    }
}
set floor_by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $floor_flops]
set half [expr {([llength $new_flops] + 1) / 2 - [llength $other_flops]}]
set inserts [list [list $shorter [lrange $floor_by_x 0 [expr {$half - 1}]]] \
                  [list $longer [lrange $floor_by_x $half end]]]
foreach flop $other_flops {
    lappend inserts [list $shorter [list $flop]]
}

# the order within a group: nearest neighbour from the flop nearest to the chain's entry
proc splice {index group} {
    set chain [lindex $::chains $index]
    set target [mean [lmap flop $group {centre $flop}]]
    set best -1
    set best_distance 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set before [lindex $chain [expr {$position - 1}]]
        set after [lindex $chain $position]
        if {[clock_root $before] ne $::core_root || [clock_root $after] ne $::core_root} {
            continue
        }
        set gap [distance [centre $after] $target]
        if {$best < 0 || $gap < $best_distance} {
            set best $position
            set best_distance $gap
        }
    }
    if {$best < 0} {
        utl::error FLW 814 "no place on chain $index between two flops of the core clock"
    }
    set after [lindex $chain $best]
    set ordered {}
    set point [centre [lindex $chain [expr {$best - 1}]]]
    set left $group
    while {[llength $left]} {
        set nearest [lindex $left 0]
        foreach flop $left {
            if {[distance [centre $flop] $point] < [distance [centre $nearest] $point]} {
                set nearest $flop
            }
        }
        lappend ordered $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set point [centre $nearest]
    }
    set scan_in [$after findITerm SCD]
    set data [$scan_in getNet]
    foreach flop $ordered {
        [$flop findITerm SCD] connect $data
        set data [[$flop findITerm Q] getNet]
    }
    $scan_in disconnect
    $scan_in connect $data
    dict set ::changed_nets [$data getName] $data
    lset ::chains $index [linsert $chain $best {*}$ordered]
    utl::info FLW 815 "chain $index: [llength $ordered] flops ahead of [$after getName]"
}
foreach insert $inserts {
    splice {*}$insert
}

set report [open $out/chains.rpt w]
puts $report "# scan chains of the ECO layout, written by flow/eco/place.tcl"
foreach index {0 1} {
    set chain [lindex $chains $index]
    puts $report "scan chain $index: [llength $chain] flops, [shift_cycles $chain] shift cycles,\
        from scan_in\[$index\] to scan_out\[$index\]"
}
close $report
foreach index {0 1} {
    if {[llength [chain_of $index]] != [llength [lindex $chains $index]]} {
        utl::error FLW 816 "chain $index traces to [llength [chain_of $index]] flops, not [llength [lindex $chains $index]]"
    }
}

# Long branches and fanout: where a net reaches a new cell's input far from its driver, a buffer beside the driver
# takes the far pins, so that neither a 1.0 driver nor a small patch cell drives the long wire itself. Where the new
# pins take a net over the fanout limit of 8, they go behind buffers of their own, at most eight to each.
set reach [ord::microns_to_dbu 150]
set wire_count 0
set branch_nets {}
set new_names [lmap inst $new_cells {$inst getName}]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        dict set branch_nets [$net getName] $net
    }
}
dict for {name net} $branch_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set origin [centre [$driver getInst]]
    set loads [signal_loads $net]
    set new_loads {}
    set far {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[$inst getName] in $new_names} {
            lappend new_loads $iterm
            if {[distance [centre $inst] $origin] > $reach} {
                lappend far $iterm
            }
        }
    }
    set over [expr {[llength $loads] > 8}]
    if {!$over && ![llength $far]} {
        continue
    }
    # A net that is full already lends the new pins one of its fanout buffers, which carry the same signal.
    if {$over} {
        foreach iterm $new_loads {
            $iterm disconnect
        }
        set sources [list $net]
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getName] ni $new_names} {
                lappend sources [[$inst findITerm X] getNet]
            }
        }
        # With no room anywhere, the old pins nearest to the new ones join them behind the buffer.
        set room 0
        foreach source $sources {
            set room [expr {$room + 8 - [llength [signal_loads $source]]}]
        }
        if {$room < [llength [groups_of $new_loads 8]]} {
            set centre_new [mean [lmap iterm $new_loads {centre [$iterm getInst]}]]
            set old_loads [lsort -command [list apply {{point a b} {
                expr {[distance [centre [$a getInst]] $point] - [distance [centre [$b getInst]] $point]}
            }} $centre_new] [signal_loads $net]]
            set joining [lrange $old_loads 0 [expr {[llength $old_loads] - 8}]]
            if {[llength $joining] + [llength $new_loads] > 8} {
                utl::error FLW 824 "$name: no room for [llength $new_loads] new pins"
            }
            utl::info FLW 825 "$name is full: [llength $joining] of its pins join the new ones behind a buffer"
            foreach iterm $joining {
                $iterm disconnect
            }
            set new_loads [concat $new_loads $joining]
        }
        foreach group [groups_of $new_loads 8] {
            set parent [nearest_room $sources [mean [lmap iterm $group {centre [$iterm getInst]}]] 1]
            set buffer [new_leaf sg13g2_buf_4 $parent $group eco_fanout]
            lappend new_names [$buffer getName]
            incr wire_count
        }
        continue
    }
    foreach group [groups_of $far 8] {
        set location [mean [lmap iterm $group {centre [$iterm getInst]}]]
        foreach iterm $group {
            if {$iterm in $far} {
                set location $origin
            }
        }
        set number [incr wire_count]
        set pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set cell [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name eco_wire_$number \
            -net_name eco_wire_net_$number -location [lmap value $location {ord::dbu_to_microns $value}]]
        set cell [$block findInst [get_name $cell]]
        lappend new_cells $cell
        foreach term [$cell getITerms] {
            if {[$term getNet] ne "NULL"} {
                dict set changed_nets [[$term getNet] getName] [$term getNet]
            }
        }
    }
    if {[llength [signal_loads $net]] > 8} {
        utl::error FLW 823 "$name keeps [llength [signal_loads $net]] loads after its new pins were buffered"
    }
}
utl::info FLW 822 "$wire_count buffers on long branches and on nets over the fanout limit"

# supplies, then placement with every 1.0 cell locked
global_connect
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
        $inst setPlacementStatus [dict get $old_cells $name]
    }
}
utl::info FLW 817 "[llength $new_cells] new cells placed; every 1.0 cell kept its place"

# Hold: the floor flops hang one buffer deeper than their sources, so their data, scan and reset inputs get delay
# cells. Only pins of new cells and of registers with a new next state are looked at, first in functional use,
# then with scan_en high for the scan inputs.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set hold_margin 0.1
set hold_master sg13g2_dlygate4sd3_1
set endpoints {}
foreach inst $new_flops {
    foreach pin {D SCD RESET_B} {
        lappend endpoints [$inst findITerm $pin]
    }
}
foreach item $replaced {
    lappend endpoints [lindex [register_pin [lindex $item 0] [lindex $item 1]] 0]
}
set delay_count 0
proc repair_hold {endpoints pins} {
    foreach round {1 2 3 4} {
        estimate_parasitics -placement
        set late {}
        foreach iterm $endpoints {
            if {[[$iterm getMTerm] getName] ni $pins} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slack [get_property [get_pins $name] slack_min]
            if {$slack ne "" && $slack < $::hold_margin} {
                lappend late $iterm
                puts "  hold $name [format %.3f $slack]"
            }
        }
        if {![llength $late]} {
            return
        }
        # a reset pin takes its delay ahead of its new leaf, which then delays all eight
        set done {}
        foreach iterm $late {
            set net [$iterm getNet]
            set driver [[driver_of $net] getInst]
            set target $iterm
            if {[[$iterm getMTerm] getName] eq "RESET_B" && [string match eco_reset_* [$driver getName]]} {
                set target [$driver findITerm A]
            }
            if {$target in $done} {
                continue
            }
            lappend done $target
            set target_net [$target getNet]
            set kept [$target_net isDoNotTouch]
            $target_net setDoNotTouch 0
            set number [incr ::delay_count]
            set cell [insert_buffer -buffer_cell $::hold_master \
                -load_pins [list "[[$target getInst] getName]/[[$target getMTerm] getName]"] \
                -buffer_name eco_hold_$number -net_name eco_hold_net_$number \
                -location [lmap value [centre [$target getInst]] {ord::dbu_to_microns $value}]]
            $target_net setDoNotTouch $kept
            set cell [[ord::get_db_block] findInst [get_name $cell]]
            lappend ::new_cells $cell
            foreach term [$cell getITerms] {
                if {[$term getNet] ne "NULL"} {
                    dict set ::changed_nets [[$term getNet] getName] [$term getNet]
                }
            }
        }
        utl::info FLW 819 "hold round $round on [join $pins ,]: [llength $done] delay cells"
    }
}
repair_hold $endpoints {D RESET_B}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [design_pins u_pads.pad_scan_en/p2c]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [design_pins u_pads.pad_scan_en/p2c]
repair_hold $endpoints {SCD}
utl::info FLW 820 "$delay_count delay cells for hold"

foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
        $inst setPlacementStatus [dict get $old_cells $name]
    }
}

# setup through the new cells, as placed
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [design_pins u_pads.pad_scan_en/p2c]
set worst {}
set changed_registers {}
foreach item $replaced {
    set register [[lindex [register_pin {*}[lrange $item 0 1]] 0] getInst]
    lappend worst [get_property [get_pins "[$register getName]/D"] slack_max]
    lappend changed_registers $register
}
foreach inst $new_flops {
    lappend worst [get_property [get_pins "[$inst getName]/D"] slack_max]
}
utl::info FLW 821 "worst setup slack at the new and changed registers, placed: [format %.3f [tcl::mathfunc::min {*}$worst]] ns"
set endpoints_report [open $out/placed_timing.rpt w]
close $endpoints_report
foreach inst [concat $new_flops $changed_registers] {
    report_checks -path_delay max -to [get_pins "[$inst getName]/D"] -corner slow -format end >> $out/placed_timing.rpt
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -corner slow -group_path_count 3 \
    -fields {fanout capacitance slew} >> $out/placed_timing.rpt

set cells [open $out/new_cells.txt w]
foreach inst $new_cells {
    puts $cells [$inst getName]
}
close $cells

set nets [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $nets $name
}
close $nets
write_db $out/placed.odb
write_def $out/placed.def
