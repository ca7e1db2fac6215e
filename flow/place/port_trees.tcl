# Buffer trees of the reset and scan enable pads

# The release of rst_n is timed into core_clk with recovery and removal checks, so its net gets a tree
# like a clock's: buffers at most eight loads apart, each placed among the loads it drives, wires of at
# most 400 um, and every register a few levels from the pad. Synthesis buffered the net without knowing
# where the registers are, and the repair of slew and load then strung a long chain of buffers across the
# die, so the tree is built after that repair and its nets are kept from later ones. scan_en gets the same
# tree, since timing repair under the functional constraints, which hold it at 0, takes its buffers out.

proc pad_output {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return $pad
        }
    }
    utl::error FLW 751 "no pad on port $port"
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_of {inst} {
    $inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads behind the buffers and inverters on a net, as {iterm x y}, in two lists by the parity of the
# inverters on the way; the buffers and inverters themselves go to the list of old ones.
proc collect_loads {net inverted} {
    set loads {{} {}}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            lappend ::tree_old_buffers $inst
            set output [[output_of $inst] getNet]
            if {$output ne "NULL"} {
                lassign [collect_loads $output [expr {$inverted ^ [is_inverter $inst]}]] upright flipped
                lset loads 0 [concat [lindex $loads 0] $upright]
                lset loads 1 [concat [lindex $loads 1] $flipped]
            }
        } else {
            lset loads $inverted end+1 [list $iterm {*}[centre $inst]]
        }
    }
    return $loads
}

# Splits loads into parts of nearly equal size, halving along the wider side each time.
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set first_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first_parts / $parts}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

# The load nearest the middle of a group, whose place is legal, takes the group's buffer.
proc middle_of {loads} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set best {}
    set nearest -1
    foreach load $loads {
        set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set best [lrange $load 1 2]
        }
    }
    return $best
}

proc add_buffer {master input x y} {
    set block [ord::get_db_block]
    set name "${::tree_prefix}_[incr ::tree_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $input
    [output_of $buffer] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::tree_nets $output
    return $output
}

# Repeaters on the way from a driver at {x y} to a place at {to_x to_y}, first across and then up, so that
# no wire of the tree is longer than the span. Returns the net that reaches the place.
proc repeat_to {net x y to_x to_y} {
    set span [ord::microns_to_dbu $::tree_span]
    while {abs($to_x - $x) + abs($to_y - $y) > $span} {
        set step $span
        if {$x != $to_x} {
            set move [expr {min($step, abs($to_x - $x))}]
            set x [expr {$x + ($to_x > $x ? $move : -$move)}]
            set step [expr {$step - $move}]
        }
        if {$step > 0 && $y != $to_y} {
            set move [expr {min($step, abs($to_y - $y))}]
            set y [expr {$y + ($to_y > $y ? $move : -$move)}]
        }
        set net [add_buffer sg13g2_buf_8 $net $x $y]
    }
    return $net
}

# A group of at most eight loads hangs on the net of a driver at {x y}. A larger group is halved while it
# holds more than 64 loads, so the long wires at the top of the tree each join two buffers, and split into
# groups of eight below that. Each group gets a buffer of its own among its loads, sized by the loads
# that it serves.
proc build_tree {net x y loads} {
    set count [llength $loads]
    if {$count <= $::tree_fanout} {
        foreach load $loads {
            [lindex $load 0] connect $net
        }
        return
    }
    if {$count > $::tree_fanout * $::tree_fanout} {
        set parts 2
    } else {
        set parts [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
    }
    foreach group [split_loads $loads $parts] {
        set size [llength $group]
        if {$size > $::tree_fanout * $::tree_fanout} {
            set master sg13g2_buf_16
        } elseif {$size > $::tree_fanout} {
            set master sg13g2_buf_8
        } else {
            set master sg13g2_buf_4
        }
        lassign [middle_of $group] group_x group_y
        set input [repeat_to $net $x $y $group_x $group_y]
        build_tree [add_buffer $master $input $group_x $group_y] $group_x $group_y $group
    }
}

# A load reaches a register of the patterns when its own cell is one, or drives one through at most depth - 1
# cells of logic.
proc reaches_register {iterm patterns depth} {
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    # the search ends at a register, and at a macro or pad
    if {$depth <= 1 || [string match *dfrbp* [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach next [[$output getNet] getITerms] {
            if {![$next isOutputSignal] && [reaches_register $next $patterns [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Old buffers out, every load back on the pad's net, and the tree built anew. A strong buffer beside the
# pad drives the first level, so the pad sees one short wire. Loads that synthesis fed through an odd number
# of inverters get a tree of their own behind an inverter there.
proc build_port_tree {port prefix} {
    set block [ord::get_db_block]
    set pad [pad_output $port]
    set root [[$pad findITerm p2c] getNet]
    set ::tree_prefix $prefix
    set ::tree_nets {}
    set ::tree_old_buffers {}
    set ::tree_buffers 0
    lassign [collect_loads $root 0] upright flipped
    foreach buffer $::tree_old_buffers {
        set output [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    foreach load [concat $upright $flipped] {
        [lindex $load 0] disconnect
    }

    lassign [centre $pad] pad_x pad_y
    set core [$block getCoreArea]
    set inside [ord::microns_to_dbu 10.0]
    set root_x [expr {min(max($pad_x, [$core xMin] + $inside), [$core xMax] - $inside)}]
    set root_y [expr {min(max($pad_y, [$core yMin] + $inside), [$core yMax] - $inside)}]

    # Loads that reach the registers that the level's settings name for this port (PORT_TREE_DIRECT: the port,
    # then patterns of register names) leave the tree for a branch of their own from the pad: a root buffer
    # beside the pad's, then a chain of repeaters to each load. Delay that hold repair adds to the tree's root
    # and trunk for the other registers' removal checks then stays off their path.
    set direct {}
    if {[dict exists $::tree_direct $port]} {
        set patterns [dict get $::tree_direct $port]
        set kept {}
        foreach load $upright {
            if {[reaches_register [lindex $load 0] $patterns 6]} {
                lappend direct $load
            } else {
                lappend kept $load
            }
        }
        set upright $kept
    }
    build_tree [add_buffer sg13g2_buf_16 $root $root_x $root_y] $root_x $root_y $upright
    if {[llength $direct] > 0} {
        set direct_root [add_buffer sg13g2_buf_16 $root $root_x $root_y]
        foreach load $direct {
            lassign $load iterm load_x load_y
            set net [repeat_to $direct_root $root_x $root_y $load_x $load_y]
            $iterm connect [add_buffer sg13g2_buf_4 $net $load_x $load_y]
        }
        utl::info FLW 753 "$port: [llength $direct] loads on a branch of their own"
    }
    if {[llength $flipped] > 0} {
        build_tree [add_buffer sg13g2_inv_4 $root $root_x $root_y] $root_x $root_y $flipped
    }

    # Later repairs may size these buffers but add none to the tree's nets.
    set_dont_touch [lmap net $::tree_nets {$net getName}]
    utl::info FLW 752 "$port: [llength $upright] loads and [llength $flipped] inverted ones behind\
        $::tree_buffers buffers, in place of [llength $::tree_old_buffers]"
}

# loads a buffer and the longest wire, from the level's settings (8 and 400 um at release 1.x)
set ::tree_fanout [expr {[info exists ::env(PORT_TREE_FANOUT)] ? $::env(PORT_TREE_FANOUT) : 8}]
set ::tree_span [expr {[info exists ::env(PORT_TREE_SPAN)] ? $::env(PORT_TREE_SPAN) : 400.0}]
# ports whose named registers get a branch of their own (none at release 1.x)
set ::tree_direct [expr {[info exists ::env(PORT_TREE_DIRECT)] ? $::env(PORT_TREE_DIRECT) : {}}]
build_port_tree rst_n reset_tree
build_port_tree scan_en scan_enable_tree
global_connect
