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
