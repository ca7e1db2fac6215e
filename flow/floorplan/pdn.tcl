# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring: VSS inside, 4 um from the core, and VDD outside it, RING_SPACING apart (4 um unless the level sets it).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
set ring_spacing [expr {[info exists ::env(RING_SPACING)] ? $::env(RING_SPACING) : 4.0}]
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings $ring_spacing -core_offsets 4.0

# Metal1 rails
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Top mesh at the level's pitch for each net (75 um at release 1.x), the two nets evenly interleaved.
set grid_pitch [expr {[info exists ::env(GRID_PITCH)] ? $::env(GRID_PITCH) : 75.0}]
set grid_spacing [expr {$grid_pitch / 2.0 - 10.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch $grid_pitch -spacing $grid_spacing -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch $grid_pitch -spacing $grid_spacing -offset 20.0 \
    -extend_to_core_ring
# Each Metal1 rail meets a TopMetal1 stripe through a stack of Via1 to TopVia1. The IR and current maps of
# the first routed layout (10 um stacks of 24 cuts a layer) found these vias under 3% of their current limit and
# the stacks' own drop near 0.1 mV, while each stack took about 20 vertical tracks of Metal2 and Metal4 on every
# row under the stripe. Six cuts a layer keep the stacks' drop under 0.5 mV and return most of those tracks.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Memories: horizontal Metal5 straps cross the Metal4 stripes of VDD!, VDDARRAY! and VSS!, and join the
# TopMetal1 mesh above them.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $memory_masters} {
        lappend memory_masters $master
    }
}
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells $memory_masters -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 5.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
