# expect: ACC2 is MX
# ACC2 mirrored about the y axis, an orientation that turns its supply stripes and pins away from the plan
/g_strip\\\[2\\\]\.u_strip\.u_ram\.u_macro RM_IHPSG13/s/ FS ;$/ FN ;/
