# Timing repair behind the clock tree

# The port budgets count from the registers' mean clock arrival, which the constraints can read only once
# the tree stands, so they are read again here.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Shift mode joins the repair as a mode of its own, at the slow and the fast corner. In test mode the TAP and
# the port registers are clocked by core_clk through its whole tree and the clock muxes (about 2 ns at the
# slow corner), while the tester may change every input at the clock edge, so those inputs need hold delay
# that the functional constraints never ask for. The stage's constraints stay the functional ones.
read_sdc -mode shift $::env(SHIFT_SDC)
foreach {scene files} [list shift_slow $::env(SLOW_LIB_FILES) shift_fast $::env(FAST_LIB_FILES)] {
    define_scene $scene -mode shift -liberty [lmap file $files {file rootname [file tail $file]}]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# Data pins on clock nets
# The tree buffers the result divider's output, which is also read as data by the phase logic and by the
# next flop of a scan chain. Hold repair adds no delay on a clock net, and the divider is clocked early, so
# on a clock net that a register drives, directly or through one buffer of the tree, every load that passes
# on no clock moves behind a buffer of its own, where repair can pad it.
proc is_register {inst} {
    expr {$inst ne "NULL" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc passes_clock {iterm} {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {$pin eq "" || [get_property $pin is_register_clock]}
}

# The level's settings may also take the nets that feed a generated clock's source cell, where the tree builder
# left the register's output net untyped (CLOCK_DATA_NETS = traced; typed, the default, takes CLOCK nets only).
set clock_data_nets [expr {[info exists ::env(CLOCK_DATA_NETS)] ? $::env(CLOCK_DATA_NETS) : "typed"}]
set source_nets {}
if {$clock_data_nets eq "traced"} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            # a clock on a port has no source cell
            if {[string first / [get_full_name $source]] < 0} {
                continue
            }
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $source]]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend source_nets [[$iterm getNet] getName]
                }
            }
        }
    }
}

set block [ord::get_db_block]
set split 0
set delays 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {([$net getSigType] ne "CLOCK" && [$net getName] ni $source_nets) || $driver eq "NULL"} {
        continue
    }
    if {![is_register $driver] && !([string match sg13g2_buf_* [[$driver getMaster] getName]] &&
                                    [is_register [driver_of [[$driver findITerm A] getNet]]])} {
        continue
    }
    set data {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![passes_clock $iterm]} {
            lappend data $iterm
        }
    }
    if {[llength $data] == 0} {
        continue
    }
    set name "clock_data_buffer_[incr split]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $data {
        $iterm disconnect
        # With traced nets, a scan input here takes a delay cell of its own: the divider launches it from its
        # early clock into a register on the late leaves, and hold repair left that path short on the compact
        # layout.
        if {$clock_data_nets eq "traced" && [[$iterm getMTerm] getName] eq "SCD"} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] \
                "clock_data_delay_[incr delays]"]
            set delayed [odb::dbNet_create $block "[$delay getName]_out"]
            [$delay findITerm A] connect $output
            [$delay findITerm X] connect $delayed
            $iterm connect $delayed
            $delay setLocation {*}[[$iterm getInst] getLocation]
            $delay setPlacementStatus PLACED
            continue
        }
        $iterm connect $output
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 761 "$split clock nets driven by registers gave their data loads a buffer, and $delays scan inputs a delay cell"
estimate_parasitics -placement

# The reset tree's last nets, into the registers, are freed again, so that hold repair can pad them for
# removal; the long nets above stay as built.
set leaves {}
foreach net [$block getNets] {
    if {![string match reset_tree_*_out [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match reset_tree_* [[$iterm getInst] getName]]} {
            lappend leaves [$net getName]
            break
        }
    }
}
unset_dont_touch $leaves

# The time mark's capture register may take buffers ahead of its clock pin, so that it latches the mark at another
# level's instant (MARK_CLOCK_CELLS in the level's settings, the cells in order from the leaf; none at 1.x).
if {[info exists ::env(MARK_CLOCK_CELLS)] && $::env(MARK_CLOCK_CELLS) ne ""} {
    set mark [lindex [get_cells u_core.u_mark.mark_sample_q*] 0]
    set mark_inst [$block findInst [get_full_name $mark]]
    set clock_pin [$mark_inst findITerm CLK]
    set added 0
    foreach cell $::env(MARK_CLOCK_CELLS) {
        set name "mark_clock_delay_[incr added]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set output [odb::dbNet_create $block "${name}_out"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm X] connect $output
        $clock_pin disconnect
        $clock_pin connect $output
        $buffer setLocation {*}[$mark_inst getLocation]
        $buffer setPlacementStatus PLACED
    }
    global_connect
    utl::info FLW 762 "the time mark register's clock passes $added more cells: $::env(MARK_CLOCK_CELLS)"
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement
