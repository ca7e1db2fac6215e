# expect: spare clock gate enables tied beside their partners
# cluster 3's tiehi partner moved onto flop_a's place, 13.92 um along the row from the tie on its gate's GATE
/^ *- spare_03_flop_a /h
/^ *- spare_03_tiehi_gate /{
G
s/( [-0-9]* [-0-9]* ) [A-Z]* ;\n.*\(( [-0-9]* [-0-9]* ) [A-Z]* ;\)$/\1/
}
