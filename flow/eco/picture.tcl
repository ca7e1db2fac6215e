# The ECO layout with the cells that it added highlighted, whole and around them
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(NEW_CELLS)]]] "\n"]
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 840 "no cell $name in $::env(DEF)"
    }
    gui::highlight_inst $inst 0
    set box [$inst getBBox]
    foreach {x y} [list [$box xMin] [$box yMin]] {}
    lappend xs $x
    lappend ys $y
}
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$hidden $::env(PNG)

set margin [ord::microns_to_dbu 60]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -width 900 -area [lmap value $area {ord::dbu_to_microns $value}] {*}$hidden $::env(ZOOM_PNG)
