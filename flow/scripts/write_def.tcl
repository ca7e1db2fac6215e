# DEF of a saved stage, which the open tools and sign-off read
read_db $::env(DB)
write_def $::env(DEF)
