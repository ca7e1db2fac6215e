# Space beside wide TopMetal2 lines, on a GDS: the kit's rule TM2.bR read from its text, without shielding
#
# klayout -b -r scripts/wide_space.py -rd gds=GDS -rd rules=JSON -rd report=FILE [-rd top=CELL]
#
# The kit's rule: the space between TopMetal2 lines, where at least one of them is wider than TM2_bR_w and they run
# beside each other for more than TM2_bR_cr, is at least TM2_bR (5.0 um, 5.0 um and 50.0 um in the kit's rule
# values, which JSON names). The kit's deck checks it as a separation between all of TopMetal2 and its wide part.
# That check shields a pair of edges by any edge between them, and a wide line's edge is in both layers, so the
# gap between two wide lines is never reported. Here the same separation runs without shielding. Inductor regions
# (IND), which the rule leaves out, are taken out of TopMetal2 first; the die has none.
#
# Each gap is printed with its box, width and run. The step exits 1 on any gap, and when the layer or a rule value
# is missing.

import json
import sys

import klayout.db as db

TOPMETAL2, IND = (134, 0), (27, 0)


def fail(text):
    print(f"FAIL: {text}", flush=True)
    sys.exit(1)


values = json.load(open(rules)).get("drc_rules", {})
missing = [key for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") if key not in values]
if missing:
    fail(f"{rules} has no value for {', '.join(missing)}")
space, width, run = (float(values[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))

layout = db.Layout()
layout.read(gds)
name = globals().get("top") or layout.top_cell().name
if not layout.has_cell(name):
    fail(f"{gds} has no cell {name}")
cell = layout.cell(name)


def um(value):
    return int(round(value / layout.dbu))


def region(spec):
    index = layout.find_layer(*spec)
    return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))


metal = region(TOPMETAL2) - region(IND)
metal.merge()
if metal.is_empty():
    fail(f"{gds} has no TopMetal2 in {name}")
# Lines wider than the rule's width: what survives shrinking by half of it and growing back.
wide = metal.sized(-um(width / 2)).sized(um(width / 2))
pairs = metal.separation_check(wide, um(space), False, db.Metrics.Projection, None, um(run) + 1, None, False)

# Each gap is found from both of its sides; the merged gap areas are the report's items.
gaps = db.Region()
for pair in pairs.each():
    gaps.insert(pair.polygon(0))
gaps.merge()
lines = [f"TopMetal2 space beside lines wider than {width:g} um over a run of more than {run:g} um, at least "
         f"{space:g} um (kit rule TM2.bR, without shielding): {name} in {gds}",
         f"TopMetal2 shapes {metal.count()}, of them wider than {width:g} um {wide.count()}"]
for gap in sorted(gaps.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
    box = gap.bbox()
    across, along = sorted((box.width(), box.height()))
    lines.append(f"gap {across * layout.dbu:.3f} um over {along * layout.dbu:.2f} um at ({box.left * layout.dbu:.3f}, "
                 f"{box.bottom * layout.dbu:.3f}) to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}), "
                 f"centre ({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f})")
lines.append(f"wide-space: {gaps.count()} gaps")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
if gaps.count():
    fail(f"{gaps.count()} TopMetal2 gaps under {space:g} um beside a wide line")
