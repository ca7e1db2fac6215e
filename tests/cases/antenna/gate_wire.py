# Generates the antenna cases of the strict deck: one gate whose poly runs into 150 um of Metal1 and then 150 um of
# Metal2, and a diffusion (a driver's drain) that joins the net at Metal1, only at Metal3, or not at all.
#
# klayout -b -r tests/cases/antenna/gate_wire.py -rd diode=none|metal1|metal3 -rd output=GDS
#
# Gate 0.13 um2, each wire 45 um2, so the Metal1 ratio alone is about 350 against a limit of 200 without a diode.
# The kit's deck passes diode=metal3, since it takes a diode anywhere on the net as protection.

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gate_wire")


def draw(name, left, bottom, right, top_edge):
    box = db.DBox(left, bottom, right, top_edge)
    top.shapes(layout.layer(LAYERS[name], 0)).insert(box)


def diode_at(left):
    draw("Activ", left, 1.25, left + 1.2, 2.25)
    draw("Cont", left + 0.52, 1.67, left + 0.68, 1.83)


# gate and poly contact
draw("Activ", 0.0, 0.0, 2.0, 1.0)
draw("GatPoly", 0.935, -0.3, 1.065, 1.9)
draw("GatPoly", 0.85, 1.6, 1.15, 1.9)
draw("Cont", 0.92, 1.67, 1.08, 1.83)

# long wire, Metal1 then Metal2
draw("Metal1", 0.85, 1.6, 151.0, 1.9)
draw("Via1", 150.6, 1.655, 150.79, 1.845)
draw("Metal2", 150.5, 1.6, 300.5, 1.9)

if diode == "metal1":
    diode_at(3.0)
elif diode == "metal3":
    diode_at(305.0)
    draw("Metal1", 305.4, 1.6, 305.8, 1.9)
    draw("Via1", 305.505, 1.655, 305.695, 1.845)
    draw("Metal2", 305.4, 1.6, 305.8, 1.9)
    draw("Via2", 300.1, 1.655, 300.29, 1.845)
    draw("Via2", 305.505, 1.655, 305.695, 1.845)
    draw("Metal3", 300.0, 1.6, 305.8, 1.9)
elif diode != "none":
    raise ValueError(f"diode={diode}: give none, metal1 or metal3")

layout.write(output)
print(f"wrote {output}: gate_wire, diode {diode}")
