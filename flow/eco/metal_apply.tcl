# Release 2.2: the change list applied to the spare cells of the routed release 2.1 database

read_db $::env(METAL_START_DB)
set block [ord::get_db_block]

# Names in the list are written as in the netlist; the database escapes the brackets of bus bits.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    utl::error FLW 980 "No cell $name in the database."
}

proc find_net {name} {
    set block [ord::get_db_block]
    if {[string index $name 0] eq "@"} {
        lassign [split [string range $name 1 end] /] inst_name pin
        set iterm [[find_inst $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 981 "No net on $inst_name/$pin."
        }
        return [$iterm getNet]
    }
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 982 "No net $name in the database."
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 983 "[$inst getName] has no output pin."
}

set changed [dict create]
set taken {}
set edits 0

set list_file [open $::env(METAL_CHANGES)]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        take {
            lassign $words - name master
            set inst [find_inst $name]
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
                utl::error FLW 984 "$name is not a spare $master."
            }
            lappend taken $inst
        }
        net {
            set name [escaped [lindex $words 1]]
            if {[$block findNet $name] ne "NULL"} {
                utl::error FLW 985 "Net $name exists already."
            }
            dict set changed [[odb::dbNet_create $block $name] getName] 1
        }
        connect {
            lassign $words - inst_name pin net_name
            set inst [find_inst $inst_name]
            set net [find_net $net_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 986 "$inst_name has no pin $pin."
            }
            $inst setDoNotTouch 0
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            $net setDoNotTouch 0
            $iterm connect $net
            dict set changed [$net getName] 1
            incr edits
        }
        swap {
            lassign $words - tie_name partner_name
            set tie [find_inst $tie_name]
            set partner [find_inst $partner_name]
            set tie_output [output_of $tie]
            set partner_output [output_of $partner]
            set net [$tie_output getNet]
            set spare_net [$partner_output getNet]
            $tie setDoNotTouch 0
            $partner setDoNotTouch 0
            $tie_output disconnect
            if {$spare_net ne "NULL"} {
                $partner_output disconnect
                $tie_output connect $spare_net
                dict set changed [$spare_net getName] 1
            }
            $partner_output connect $net
            $tie setDoNotTouch 1
            $partner setDoNotTouch 1
            dict set changed [$net getName] 1
            incr edits
        }
        default {
            utl::error FLW 987 "Change list line not understood: $line"
        }
    }
}
close $list_file

# Taken spares keep dont_touch, so no later step resizes or removes them.
foreach inst $taken {
    $inst setDoNotTouch 1
}

# The changed nets lose their wires and are routed again; every other wire stays.
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 988 "[llength $taken] spare cells taken, $edits pins moved, [llength $names] nets to route."

set out [open $::env(METAL_OUT)/changed_nets.txt w]
puts $out [join $names \n]
close $out
set out [open $::env(METAL_OUT)/taken_cells.txt w]
foreach inst $taken {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out

write_db $::env(METAL_OUT)/patched.odb
write_def $::env(METAL_OUT)/patched.def
