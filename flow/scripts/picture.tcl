# Layout picture of a DEF, with the supply layers hidden so that the cells and macros show
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set hidden {}
foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2 TopVia1 TopVia2 Via4} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$hidden $::env(PNG)
