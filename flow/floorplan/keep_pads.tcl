# Pads kept through the floorplan step

# Scan and supply pads drive nothing yet, and the pads read as buffers to the repair steps. The pad ring and
# the scan swap lift this while they connect them.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
set_dont_touch $pads

# The version field's tie cells and their partners, which nothing reads, stay as synthesis wrote them: no dead-logic
# removal or tie repair may drop or remake them.
set version_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_core.u_config.u_version.* [$inst getName]]} {
        lappend version_cells [$inst getName]
    }
}
if {[llength $version_cells]} {
    set_dont_touch $version_cells
}
