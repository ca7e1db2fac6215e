# Scan flops in place of plain flops

set db [ord::get_db]
set block [ord::get_db_block]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The net of a pad's core-side pin, made if the RTL leaves the pin open.
proc pad_core_net {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            set core_pin [$pad findITerm $pin]
            set net [$core_pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${port}_core"]
                $core_pin connect $net
            }
            return $net
        }
    }
    utl::error FLW 721 "no pad on port $port"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
unset_dont_touch $pads

# Every flop becomes its scan twin, with scan_en on its enable. The scan input loops back from the flop's own
# output until the chains are stitched after the first placement.
set scan_enable [pad_core_net scan_en p2c]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        continue
    }
    set name [$inst getName]
    set loop_back [pin_net $inst Q]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    dict set nets SCE $scan_enable
    dict set nets SCD $loop_back
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}
utl::info FLW 722 "$swapped flops swapped to scan flops"

# The scan flops are new instances, and exceptions that named the old ones' pins went with them.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
