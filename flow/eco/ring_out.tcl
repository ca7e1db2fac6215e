# The routed database as DEF for the ring step (scripts/ring_space.py), and the names of the instances and nets that
# keep dont_touch, which DEF does not carry, so that the database read back from the edited DEF keeps them too.
read_db $::env(DB)
write_def $::env(DEF)

set block [ord::get_db_block]
set out [open $::env(KEEP) w]
set kept 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "inst [$inst getName]"
        incr kept
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net [$net getName]"
        incr kept
    }
}
close $out
utl::info FLW 930 "$kept instances and nets keep dont_touch."
