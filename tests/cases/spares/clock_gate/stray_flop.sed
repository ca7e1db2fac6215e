# expect: spare clock gates clock their cluster's two flops alone
# cluster 4's flop_a clocked by cluster 3's gate
s/ ( spare_04_flop_a CLK )//
s/^\( *- spare_03_gated_clock\) /\1 ( spare_04_flop_a CLK ) /
