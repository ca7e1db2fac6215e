# The ring step's edited DEF as the routed database that the final stage reads, with the dont_touch marks that
# flow/eco/ring_out.tcl listed from the database before the edit.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(RING_DEF)

set block [ord::get_db_block]
set in [open $::env(KEEP)]
set kept 0
foreach line [split [read $in] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+) (.+)$} $line -> kind name]} {
        utl::error FLW 931 "Dont_touch list line not understood: $line"
    }
    switch -- $kind {
        inst { set object [$block findInst $name] }
        net { set object [$block findNet $name] }
        default { utl::error FLW 931 "Dont_touch list line not understood: $line" }
    }
    if {$object eq "NULL"} {
        utl::error FLW 932 "No $kind $name in the edited DEF."
    }
    $object setDoNotTouch 1
    incr kept
}
close $in
utl::info FLW 933 "$kept instances and nets keep dont_touch."

check_placement
write_db $::env(RING_DB)
