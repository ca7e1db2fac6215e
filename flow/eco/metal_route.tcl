# Release 2.2: only the changed nets are routed. The router would move neighbouring wires and clock trunks too,
# so in this scratch session every other net is held as special wiring, shape for shape, and the changed nets'
# wires are taken back into the patched DEF afterwards (scripts/splice_nets.py). The session starts from the
# patched DEF, not from the database.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(METAL_OUT)/patched.def
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/floorplan/layers.tcl
source $::env(PROJECT_DIR)/flow/route/layers.tcl

set changed [dict create]
set list_file [open $::env(METAL_OUT)/changed_nets.txt]
foreach name [split [string trim [read $list_file]] \n] {
    dict set changed $name 1
}
close $list_file

# held nets
set shape [odb::new_dbShape]
set shapes_itr [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $shapes_itr $wire
        while {[odb::dbWireShapeItr_next $shapes_itr $shape]} {
            set tech_via [odb::dbShape_getTechVia $shape]
            set block_via [odb::dbShape_getVia $shape]
            if {$tech_via ne "NULL" || $block_via ne "NULL"} {
                set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
                set box [$via getBBox]
                set x [expr {[odb::dbShape_xMin $shape] - [$box xMin]}]
                set y [expr {[odb::dbShape_yMin $shape] - [$box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                    [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::info FLW 990 "$held nets held as special wiring ($held_shapes shapes), [dict size $changed] to route."

global_route -verbose
detailed_route -output_drc $::env(METAL_OUT)/route_drc.rpt -verbose 1

set violations [check_antennas]
utl::info FLW 991 "Antenna violations on the changed nets: $violations."
# The held nets go back to plain nets without wires before the DEF is written, since DEF can't carry some of their
# shapes as special wiring; only the changed nets' wires are taken from it.
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(METAL_OUT)/routed_changes.def
