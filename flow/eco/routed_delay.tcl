# ECO on the routed database: a delay cell ahead of given register pins, for the few hold or removal misses of a
# mode that the routed repair round does not read (shift mode at the fast corner).
#
# ECO_DELAYS lists groups as PATTERN:PIN, where PATTERN matches register instances and PIN names their pin. Each
# group's pins must lie on one net, and one delay cell (ECO_DELAY_CELL) is put ahead of them all, beside the
# group's registers. Every other cell stays where it is; only the touched nets are routed again, and the fill
# cells go back in. The removal and hold slack of each group's pins in ECO_MODE_SDC is written before and after,
# at the slow and the fast corner, on the router's own extraction; sign-off judges the result.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/floorplan/layers.tcl
source $::env(PROJECT_DIR)/flow/route/layers.tcl

# the groups: each pattern must match registers, and their pins one net
set groups {}
foreach item $::env(ECO_DELAYS) {
    lassign [split $item :] pattern pin
    set iterms {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 840 "[$inst getName] has no connected pin $pin"
            }
            lappend iterms $iterm
        }
    }
    if {[llength $iterms] == 0} {
        utl::error FLW 841 "no instance matches $pattern"
    }
    set nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
    if {[llength $nets] != 1} {
        utl::error FLW 842 "the pins of $item lie on [llength $nets] nets: $nets"
    }
    lappend groups [list $item $iterms]
}

proc pin_names {iterms} {
    lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}
}

# the worst removal or hold slack at the group's pins, at each corner
proc report_groups {when} {
    foreach group $::groups {
        lassign $group item iterms
        foreach corner {slow fast} {
            set slack [format %.3f [worst_min_slack [get_pins [pin_names $iterms]] $corner]]
            utl::info FLW 843 "$when: $item at the $corner corner, worst removal or hold slack $slack ns"
        }
    }
}

proc worst_min_slack {pins corner} {
    set worst 1e30
    foreach path [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# the router's extraction, brought to the timer through a parasitics file at each corner
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUT_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_OUT_DIR)/$name.spef
    }
}

extract 5_4_eco_before
report_groups before

# every placed cell is locked while the new ones are legalized
set kept {}
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}

global_route -start_incremental
set touched {}
set added 0
foreach group $groups {
    lassign $group item iterms
    set net [[lindex $iterms 0] getNet]
    lappend touched [$net getName]
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $iterms] / $units}] [expr {double($y) / [llength $iterms] / $units}]]
    incr added
    set cell [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins [pin_names $iterms]] \
                  -location $location -buffer_name eco_delay_$added -net_name eco_delay_${added}_net]
    set new [$block findInst [get_full_name $cell]]
    lappend touched [[[$new findITerm X] getNet] getName]
    utl::info FLW 844 "$item: [get_full_name $cell] ($::env(ECO_DELAY_CELL)) ahead of [llength $iterms] pins of [$net getName]"
}
global_connect
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT_DIR)/route_drc.rpt -verbose 1

# antenna rules on the rerouted nets, repaired and routed again while any remain
foreach round {1 2 3} {
    set violations [check_antennas]
    utl::info FLW 845 "antenna check, round $round: $violations violations"
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $::env(ECO_OUT_DIR)/route_drc.rpt -verbose 1
}
if {$violations != 0} {
    utl::error FLW 846 "$violations antenna violations remain"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 5_4_eco_after
report_groups after
utl::info FLW 847 "$added delay cells added"
write_db $::env(ECO_OUT)
