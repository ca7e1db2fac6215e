# Clock insertion delay from the core_clk port to every register and SRAM clock pin on core_clk

set cap_ns 3.5
set target_ns 3.0

foreach name {TECH_LEF LEFS LIBS DEF SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}

# routed design at the slow corner
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The port's own clock and every clock generated from its tree, the divided one among them. A generated
# clock belongs to core_clk when its source is reached from the port, or from a register clocked by it.
set core_clocks {}
foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq "core_clk"} {
        lappend core_clocks [get_full_name $clock]
    }
}
if {[llength $core_clocks] == 0} {
    puts "FAIL: no clock is defined on the core_clk port"
    exit 1
}

proc clocked_by_core {object} {
    if {[get_full_name $object] eq "core_clk"} {
        return 1
    }
    if {[catch {get_property $object clocks} clocks]} {
        return 0
    }
    foreach clock $clocks {
        if {[get_full_name $clock] in $::core_clocks} {
            return 1
        }
    }
    return 0
}

set found 1
while {$found} {
    set found 0
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {$name in $core_clocks || ![get_property $clock is_generated]} {
            continue
        }
        foreach start [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
            if {[clocked_by_core $start]} {
                lappend core_clocks $name
                set found 1
                break
            }
        }
    }
}

proc on_core_clock {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_full_name $clock] in $::core_clocks} {
            return 1
        }
    }
    return 0
}

proc clock_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock] && [on_core_clock $pin]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# SRAM clock pins, functional and BIST
set sram_pins {}
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells [$inst getName]]
        lappend sram_cells [get_full_name $cell]
        lappend sram_pins {*}[clock_pins $cell]
    }
}

# flop clock pins; the timer counts the macros as registers too
set flop_pins {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_full_name $cell] ni $sram_cells} {
        lappend flop_pins {*}[clock_pins $cell]
    }
}

# The arrival is the late one of the slow corner with the constraints' derates. A register that triggers on
# the falling edge counts its fall arrival less half a period.
set falling {}
foreach cell [all_registers -fall_clock $core_clocks -cells] {
    dict set falling [get_full_name $cell] 1
}

proc insertion {name} {
    set pin [get_pins $name]
    if {[dict exists $::falling [get_full_name [get_cells -of_objects $pin]]]} {
        set period [get_property [lindex [get_property $pin clocks] 0] period]
        return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
    }
    return [get_property $pin arrival_max_rise]
}

set rows {}
foreach kind {flop sram} names [list $flop_pins $sram_pins] {
    foreach name $names {
        set value [insertion $name]
        if {![string is double -strict $value]} {
            puts "FAIL: no clock arrival at $name"
            exit 1
        }
        lappend rows [list $value $kind $name]
    }
}

# every sink's arrival, for a later level's comparison
if {[info exists ::env(SINKS)] && $::env(SINKS) ne ""} {
    set sinks [open $::env(SINKS) w]
    foreach row [lsort -index 2 $rows] {
        puts $sinks [format "%.4f %s %s" {*}$row]
    }
    close $sinks
}

# report
set report [open $::env(REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

set status 0
say "clocks on core_clk: [join $core_clocks {, }]"
say "clock pins: [llength $flop_pins] of flops, [llength $sram_pins] of SRAMs"
if {[llength $flop_pins] == 0} {
    say "FAIL: no flop clock pin on core_clk"
    set status 1
}
if {[llength $sram_pins] == 0} {
    say "FAIL: no SRAM clock pin on core_clk"
    set status 1
}

if {[llength $rows] > 0} {
    set rows [lsort -real -index 0 $rows]
    lassign [lindex $rows end] worst worst_kind worst_pin
    lassign [lindex $rows 0] best best_kind best_pin
    say [format "worst  %.3f ns at %s (%s)" $worst $worst_pin $worst_kind]
    say [format "best   %.3f ns at %s (%s)" $best $best_pin $best_kind]
    say [format "spread %.3f ns" [expr {$worst - $best}]]
    foreach kind {flop sram} {
        set values {}
        foreach row $rows {
            if {[lindex $row 1] eq $kind} {
                lappend values [lindex $row 0]
            }
        }
        if {[llength $values] > 0} {
            say [format "%-5s  %.3f to %.3f ns" $kind [lindex $values 0] [lindex $values end]]
        }
    }
    say "latest ten:"
    foreach row [lrange [lreverse $rows] 0 9] {
        say [format "  %.3f  %-4s  %s" {*}$row]
    }
    # the time mark's capture register, whose clock edge is the instant at which the chip latches a mark
    set marks {}
    foreach row $rows {
        if {[string match "u_core.u_mark.mark_sample_q*" [lindex $row 2]]} {
            say [format "time mark register  %.3f ns at %s" [lindex $row 0] [lindex $row 2]]
            lappend marks [lindex $row 0]
        }
    }
    # A level that must latch the mark at another level's instant names that insertion and the tolerance.
    if {[info exists ::env(MARK_TARGET)] && $::env(MARK_TARGET) ne ""} {
        set mark_target $::env(MARK_TARGET)
        set mark_tolerance $::env(MARK_TOLERANCE)
        if {[llength $marks] == 0} {
            say "FAIL: no time mark register among the clock pins"
            set status 1
        }
        foreach mark $marks {
            set off [expr {$mark - $mark_target}]
            if {abs($off) > $mark_tolerance + 1e-9} {
                say [format "FAIL: time mark register at %.3f ns, %+.3f ns from %.3f ns, outside %.3f ns" \
                    $mark $off $mark_target $mark_tolerance]
                set status 1
            } else {
                say [format "time mark register within %.3f ns of %.3f ns: %+.3f ns" $mark_tolerance $mark_target $off]
            }
        }
    }
    if {$worst > $target_ns} {
        say [format "target %.1f ns missed by %.3f ns" $target_ns [expr {$worst - $target_ns}]]
    } else {
        say [format "target %.1f ns met, %.3f ns to spare" $target_ns [expr {$target_ns - $worst}]]
    }
    if {$worst > $cap_ns} {
        say [format "FAIL: insertion %.3f ns is over the %.1f ns cap" $worst $cap_ns]
        set status 1
    }
}

if {$status == 0} {
    say [format "PASS: insertion at most %.3f ns against a cap of %.1f ns" $worst $cap_ns]
}
close $report
exit $status
