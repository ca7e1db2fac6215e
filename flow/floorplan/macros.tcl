# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# The one macro of this master whose instance path holds the unit, given as a regular expression. The
# database escapes the brackets of generate blocks.
proc find_macro {master unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\\.)$unit\\." $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 711 "expected one $master under $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

# Strip s is u_strip<s>, or u_strip in the generate block g_strip[s].
proc strip_unit {index} {
    return "(u_strip$index|g_strip\\\[$index\\\]\\.u_strip)"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set halo 20.0
set soft_blockages {}

# The level's settings say where the accumulator column stands: centred on the core height (release 1.x), or
# with its top halo against the state macro's (the compact core, which is too narrow for the two side by side).
set acc_column [expr {[info exists ::env(ACC_COLUMN)] ? $::env(ACC_COLUMN) : "centred"}]
if {$acc_column ni {centred below_state}} {
    utl::error FLW 712 "ACC_COLUMN is $acc_column, not centred or below_state"
}

# Accumulator column. Each facing pair (MX below with pins up, R0 above with pins down) shares a 170 um
# channel for both strips' logic, and pairs stand back to back one halo apart.
set channel 170.0
set pair_gap $halo
lassign [macro_size [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist [strip_unit 0]]] acc_width acc_height
lassign [macro_size [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist u_state]] state_width state_height
set pair_height [expr {2 * $acc_height + $channel}]
set column_height [expr {3 * $pair_height + 2 * $pair_gap}]
set acc_x [expr {$core_right - $acc_width}]
if {$acc_column eq "centred"} {
    set acc_y [expr {$core_bottom + round(($core_top - $core_bottom - $column_height) / 2.0)}]
} else {
    # on a whole micron, so that the column stays on the manufacturing grid
    set acc_y [expr {floor($core_top - $state_height - 2 * $halo - $column_height)}]
}
for {set pair 0} {$pair < 3} {incr pair} {
    set lower [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist [strip_unit [expr {2 * $pair}]]]
    set upper [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist [strip_unit [expr {2 * $pair + 1}]]]
    set y [expr {$acc_y + $pair * ($pair_height + $pair_gap)}]
    place_at $lower $acc_x $y MX
    place_at $upper $acc_x [expr {$y + $acc_height + $channel}] R0
    lappend soft_blockages [list $acc_x [expr {$y + $acc_height + $halo}] \
        [expr {$acc_x + 2 * $halo}] [expr {$y + $acc_height + $channel - $halo}]]
}

# State memory along the north edge of the west half, pins down over the NCO and code logic.
set state [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist u_state]
place_at $state $core_left [expr {$core_top - $state_height}] R0

# Sample buffer pair on the west edge beside the ADC pads, facing a channel that holds the capture logic
# and the read registers. The space below it takes the TAP, the BIST controller and the clock entry.
set buffer_channel 120.0
set buffer_base 150.0
set low_half [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_ram_low]
set high_half [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_ram_high]
lassign [macro_size $low_half] buffer_width buffer_height
set y [expr {$core_bottom + $buffer_base}]
place_at $low_half $core_left $y MX
place_at $high_half $core_left [expr {$y + $buffer_height + $buffer_channel}] R0
lappend soft_blockages [list [expr {$core_left + $buffer_width - 2 * $halo}] [expr {$y + $buffer_height + $halo}] \
    [expr {$core_left + $buffer_width}] [expr {$y + $buffer_height + $buffer_channel - $halo}]]

# The channel mouths stay free for the buses that enter them: global placement keeps out of these soft
# blockages, and detailed placement may still use them.
foreach box $soft_blockages {
    create_blockage -region $box -soft
}

# lock the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
