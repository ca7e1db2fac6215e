# expect: a spare clock gate in every cluster
# cluster 3's gate taken out of the layout with its connections
/^ *- spare_03_clock_gate /d
s/ ( spare_03_clock_gate [A-Z]* )//g
