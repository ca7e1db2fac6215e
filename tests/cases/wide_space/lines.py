# Generates the cases of the TopMetal2 wide-line space step: pairs of TopMetal2 lines, one pair a row.
#
# klayout -b -r tests/cases/wide_space/lines.py -rd case=bad|clean -rd output=GDS
#
# bad:   two 10 um lines 4 um apart over 200 um (the core ring's gap before the move), and a 10 um line with a
#        2 um line 4 um from it over 200 um: two gaps, centred at (100, 12) and (100, 62)
# clean: two 10 um lines 5 um apart over 200 um, and two 10 um lines 4 um apart over 40 um (a run of not more
#        than 50 um): no gap
# Both hold the clean pairs, so the bad case must report exactly its two gaps.

import klayout.db as db

TOPMETAL2 = (134, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space")
metal = layout.layer(*TOPMETAL2)


def line(left, bottom, right, top_edge):
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))


# clean pairs, rows at y = 100 and 150
line(0, 100, 200, 110)
line(0, 115, 200, 125)
line(0, 150, 40, 160)
line(0, 164, 40, 174)

if case == "bad":
    line(0, 0, 200, 10)
    line(0, 14, 200, 24)
    line(0, 50, 200, 60)
    line(0, 64, 200, 66)
elif case != "clean":
    raise SystemExit(f"unknown case {case}")

layout.write(output)
