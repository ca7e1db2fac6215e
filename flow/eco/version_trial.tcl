# Release 2.1 trial: one version bit set in metal on the routed database

read_db $::env(TRIAL_START_DB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/floorplan/layers.tcl
source $::env(PROJECT_DIR)/flow/route/layers.tcl

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 970 "[$inst getName] has no output pin."
}

# The bit's net moves from its tie cell to the partner of the other value beside it. Both cells stay where they
# are, so the change lies in Metal1, Metal2 and the vias between them.
set bit $::env(TRIAL_BIT)
set tie [$block findInst u_core.u_config.u_version.u_bit$bit]
set partner [$block findInst u_core.u_config.u_version.u_bit${bit}_partner]
set tie_output [output_of $tie]
set partner_output [output_of $partner]
set net [$tie_output getNet]
set spare_net [$partner_output getNet]
if {$net eq "NULL" || ($spare_net ne "NULL" && [llength [$spare_net getITerms]] + [llength [$spare_net getBTerms]] > 1)} {
    utl::error FLW 971 "Version bit $bit is not as release 2.1 left it."
}
utl::info FLW 972 "Version bit $bit: net [$net getName] moves from [[$tie getMaster] getName] to [[$partner getMaster] getName]."

global_route -start_incremental
$tie setDoNotTouch 0
$partner setDoNotTouch 0
# The two cells trade nets: the partner's own net, which nothing reads, stays on the cell that the bit leaves.
$tie_output disconnect
if {$spare_net ne "NULL"} {
    $partner_output disconnect
    $tie_output connect $spare_net
}
$partner_output connect $net
$tie setDoNotTouch 1
$partner setDoNotTouch 1
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
global_route -end_incremental

detailed_route -output_drc $::env(TRIAL_OUT)/route_drc.rpt -verbose 1

set violations [check_antennas]
utl::info FLW 973 "Antenna violations after the trial: $violations."
check_placement
write_db $::env(TRIAL_OUT)/routed.odb
