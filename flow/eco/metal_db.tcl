# Release 2.2: the spliced DEF, with the ring's TopMetal2 sides moved, as the database that the flow's final report
# and stream take

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(METAL_OUT)/ringed.def
source $::env(PROJECT_DIR)/flow/floorplan/layers.tcl
source $::env(PROJECT_DIR)/flow/route/layers.tcl

# Taken spares and the version ties keep dont_touch, which DEF does not carry.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_core.u_config.u_version.u_bit* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

check_placement
write_db $::env(METAL_OUT)/routed.odb
