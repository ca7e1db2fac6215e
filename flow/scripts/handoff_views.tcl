# LEF abstract and one self-contained SDC for each mode, written by the router from the final database

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)
set out $::env(HANDOFF_DIR)
set top [[ord::get_db_block] getName]

# The chip is a whole die with its pad ring, so every layer in use is blocked over it.
write_abstract_lef -bloat_occupied_layers $out/$top.lef
foreach {mode file} $::env(MODE_SDCS) {
    read_sdc -mode $mode $file
}
# The written constraints leave out derates and input transitions, which every mode takes from the port
# constraints; they are copied from there.
set kept {}
set stream [open $::env(PORT_SDC)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(set_timing_derate|set_input_transition)\s} $line]} {
        lappend kept [string trim $line]
    }
}
close $stream
if {[llength $kept] == 0} {
    error "$::env(PORT_SDC) holds no derate or input transition"
}
foreach {mode file} $::env(MODE_SDCS) {
    set sdc $out/${top}_$mode.sdc
    write_sdc -mode $mode $sdc
    set stream [open $sdc a]
    puts $stream "# derates and input transitions of $::env(PORT_SDC)"
    puts $stream [join $kept "\n"]
    close $stream
}
