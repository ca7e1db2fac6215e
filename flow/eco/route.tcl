# Release 1.1 ECO, second stage: the new and changed nets are routed again around the 1.0 wires, then the fill
# cells go back in.

read_db $::env(ECO_OUT)/placed.odb
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/floorplan/layers.tcl
source $::env(PROJECT_DIR)/flow/route/layers.tcl

# The wires of every net that the ECO touched are destroyed, and the incremental global route gives those nets,
# and the new ones, their guides.
global_route -start_incremental
set rerouted 0
set names [split [string trim [read [open $::env(ECO_OUT)/changed_nets.txt]]] "\n"]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
utl::info FLW 830 "$rerouted nets touched by the ECO have their wires destroyed"

detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

# antenna rules on the rerouted nets, repaired and routed again while any remain
foreach round {1 2 3} {
    set violations [check_antennas]
    utl::info FLW 831 "antenna check, round $round: $violations violations"
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)/routed.odb
