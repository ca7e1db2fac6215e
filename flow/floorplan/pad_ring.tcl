# Pad ring

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Bond pad, seal ring offset and pad height add up to the 320 um from the die edge to the core side of a pad.
set bondpad_size 70
set ring_offset 140
set pad_height 180

# The pad of a signal port is the pad cell on the port's net. A supply pad is found by its instance name.
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
                return [$iterm getInst]
            }
        }
        utl::error FLW 701 "port $name has no pad cell"
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [string match "*pad_$name" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 702 "expected one pad instance named pad_$name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Places a run of pads at the pad pitch between low and high along one row. The gap before pad number
# anchor_index lies at anchor_fraction of the edge, and a run that would reach a corner is pushed back.
proc place_run {row edge_length anchor_fraction anchor_index names} {
    set pad_width 80
    set pad_pitch 90
    set low 320
    set high [expr {$edge_length - $low}]
    set first [expr {$anchor_fraction * $edge_length + ($pad_pitch - $pad_width) / 2.0 - $anchor_index * $pad_pitch}]
    set last [expr {$first + ([llength $names] - 1) * $pad_pitch + $pad_width}]
    if {$first < $low} {
        set first $low
    } elseif {$last > $high} {
        set first [expr {$first - ($last - $high)}]
    }
    set first [expr {round($first)}]
    foreach name $names {
        place_pad -row $row -location $first [[find_pad $name] getName]
        set first [expr {$first + $pad_pitch}]
    }
}

# pad cells, released for the abutment connections
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
unset_dont_touch $pads

# supply rails of the ring: core supply and pad supply
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# west: ADC bus packed south of the mid-edge supply pair
place_run IO_WEST $die_height 0.5 10 {
    adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_clk
    vss_west vdd_west iovdd_west iovss_west
}

# east: result port packed south of the mid-edge supply pair
place_run IO_EAST $die_height 0.5 7 {
    res_frame res_data[0] res_data[1] res_data[2] res_data[3] res_clk
    vss_east vdd_east iovdd_east iovss_east
}

# north: ring inputs, mid-edge pair, time mark and reset, then the east-quarter pair and the ring outputs
place_run IO_NORTH $die_width 0.5 6 {
    iovdd_north iovss_north ring_clk ring_sync_in ring_data_in vss_north_mid vdd_north_mid time_mark rst_n
}
place_run IO_NORTH $die_width 0.75 1 {
    vss_north_east vdd_north_east ring_sync_out ring_data_out
}

# south: JTAG, the supply pair beside the clock, core_clk, mid-edge pair and the test pads
place_run IO_SOUTH $die_width 0.5 9 {
    tck tms tdi tdo trst_n vss_south_clock vdd_south_clock core_clk vss_south_mid vdd_south_mid
    test_mode scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]
}

# corners and fillers
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
global_connect
connect_by_abutment

# bond pads over every pad cell
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] {*}$pads

remove_io_rows
set_dont_touch $pads
