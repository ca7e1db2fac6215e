# expect: spare clock gates on the scan enable
# cluster 3's gate takes its SCE from the cluster's lo_a tie in place of the scan enable tree
s/ ( spare_03_clock_gate SCE )//
s/^\( *- spare_03_lo_a\) /\1 ( spare_03_clock_gate SCE ) /
