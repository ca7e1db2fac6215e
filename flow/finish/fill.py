# Seal ring and density fill, added to the top cell of the streamed layout
#
# klayout -b -r flow/finish/fill.py -rd input=GDS -rd seal=GDS -rd output=GDS [-rd feol=poly] [-rd feol_from=GDS]
#
# feol=poly takes a unit of Activ and GatPoly fill with more GatPoly, for a core whose cells leave too little
# free area for the kit's minimum global GatPoly density; the default unit is release 1.x's. feol_from copies the
# Activ and GatPoly fill of a finished GDS instead, for a metal-only change that keeps its base layers.

import time

import klayout.db as db

LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TRANS": 26,
    "EdgeSeal": 39, "NoMetFiller": 160,
}
DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23
PAD_RING_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
MACRO_CELLS = ("RM_IHPSG13_",)

started = time.time()


def say(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def um(value):
    return int(round(value / layout.dbu))


layout = db.Layout()
layout.read(input)
top = layout.cell(layout.top_cell().name)
dss = db.DeepShapeStore()
dss.threads = 4


def layer(name, datatype=DRAWING):
    return layout.layer(LAYERS[name], datatype)


def shapes(name, *datatypes):
    region = db.Region()
    for datatype in datatypes or (DRAWING,):
        index = layout.find_layer(LAYERS[name], datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), dss)
    return region


# seal ring, flattened into the top cell
ring_layout = db.Layout()
ring_layout.read(seal)
seal_top = ring_layout.top_cell()
for index in ring_layout.layer_indexes():
    info = ring_layout.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    for item in seal_top.begin_shapes_rec(index).each():
        top.shapes(target).insert(item.shape(), item.trans())
say("seal ring added")

# The ring's inner edge bounds the fill.
ring = db.Region(seal_top.begin_shapes_rec(ring_layout.layer(LAYERS["EdgeSeal"], DRAWING)))
inside = db.Region(ring.bbox()).sized(-um(1.0)) - ring.sized(um(3.0))
inside = db.Region([polygon for polygon in inside.each() if polygon.bbox().contains(top.bbox().center())])

# Outlines of the cells placed in the top cell, by kind; the vias of the routing are no cells here.
every_cell = db.Region()
pad_ring = db.Region()
macros = db.Region()
core = db.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.upper().startswith("VIA"):
        continue
    box = instance.bbox()
    every_cell.insert(box)
    if name.startswith(PAD_RING_CELLS):
        pad_ring.insert(box)
    else:
        core += box
        if name.startswith(MACRO_CELLS):
            macros.insert(box)
every_cell.merge()
pad_ring.merge()
macros.merge()
say("cell outlines")


fill_cells = []


def fill_cell(name, layer_index, width, height):
    cell = layout.create_cell(name)
    fill_cells.append(name)
    cell.shapes(layer_index).insert(db.Box(0, 0, um(width), um(height)))
    return cell


# Fill goes into a holder cell first, whose tiles are then flattened and moved into the top cell.
holder = layout.create_cell("FILL_HOLDER")


def fill(region, cell, width, height, space, origin=db.Point(0, 0)):
    # Tiles of one size, on a pitch of size plus space, wherever a whole tile fits; returns what is left.
    # Without an origin the pattern is shifted within each polygon to fit as many tiles as it can.
    pitch = db.Box(0, 0, um(width + space), um(height + space))
    left = db.Region()
    holder.fill_region(region, cell.cell_index(), pitch, origin, left, db.Vector(0, 0), None)
    return left


# Activ and GatPoly, only where no cell stands, in units of 10 by 5 um: a 4 um Activ square beside a
# GatPoly one, 1.6 um apart within a unit and 1 um across units, so that the two never cross. The kit's
# extraction takes filler Activ and GatPoly as drawn ones, so where they crossed it would find a transistor.
# The poly unit (feol=poly) is a 2.9 um Activ bar and a 4.9 um GatPoly bar (the filler maximum is 5 um),
# 1.1 um apart, the GatPoly filler's space to Activ, within a unit and across units.
feol_unit = globals().get("feol", "standard")
if feol_unit not in ("standard", "poly"):
    raise SystemExit(f"feol is {feol_unit}, not standard or poly")
feol_source = globals().get("feol_from")
if feol_source:
    source = db.Layout()
    source.read(feol_source)
    if source.top_cell().name != top.name:
        raise SystemExit(f"feol_from holds {source.top_cell().name}, not {top.name}")
    for name in ("Activ", "GatPoly"):
        index = source.find_layer(LAYERS[name], FILLER)
        if index is None or source.top_cell().shapes(index).is_empty():
            raise SystemExit(f"feol_from has no {name} fill")
        top.shapes(layer(name, FILLER)).insert(source.top_cell().shapes(index))
        say(f"{name} fill copied: {source.top_cell().shapes(index).size()} shapes")
else:
    feol = (inside - every_cell.sized(um(1.1))) - shapes("TRANS").sized(um(1.1))
    unit = layout.create_cell("FILL_FEOL")
    fill_cells.append(unit.name)
    if feol_unit == "standard":
        unit.shapes(layer("Activ", FILLER)).insert(db.Box(um(0.5), um(0.5), um(4.5), um(4.5)))
        unit.shapes(layer("GatPoly", FILLER)).insert(db.Box(um(6.1), um(0.5), um(9.5), um(4.5)))
    else:
        unit.shapes(layer("Activ", FILLER)).insert(db.Box(um(0.5), um(0.5), um(3.4), um(4.5)))
        unit.shapes(layer("GatPoly", FILLER)).insert(db.Box(um(4.5), um(0.5), um(9.4), um(4.5)))
    fill(feol, unit, 9.5, 4.5, 0.5)
    say(f"Activ and GatPoly fill in {feol.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free of cells")


def free_of(name, margin):
    # Area clear of the layer's drawn and pin shapes by the margin, tile by tile on four threads.
    free = db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    for handle, datatype in (("drawn", DRAWING), ("pins", PIN)):
        index = layout.find_layer(LAYERS[name], datatype)
        if index is None:
            index = layout.layer(LAYERS[name], datatype)
        tiles.input(handle, layout, top.cell_index(), index)
    tiles.tile_size(200, 200)
    tiles.tile_border(margin + 0.1, margin + 0.1)
    tiles.threads = 4
    tiles.output("free", free)
    tiles.var("margin", um(margin))
    tiles.queue("_output(free, _tile - (drawn + pins).sized(margin))")
    tiles.execute(f"{name} free area")
    return free


# Metal1 to Metal5, clear of TRANS by 1 um and of the pad ring, and over the macros only on Metal5. Every
# 800 um window needs a quarter of each layer, and the routing leaves the core's layers thin, so the core
# takes squares of 4.6 and 2.0 um, bars of 1 by 4.6 um along the layer's routing direction and 1 um squares,
# as closely as the rules allow, each size shifted to fit the gaps between the wires. Metal1 and Metal2 are
# thin everywhere and are filled so all over. On Metal3 to Metal5 the pad ring's band is dense already, and
# there 2 um squares 1.2 um apart keep each layer under the 60% limit over the die. Metal4 and Metal5 have
# the most room over the macros and take only the larger squares, further apart, in the core.
# Layers listed in shaped take the free area itself as fill, cut on a grid into pieces of at most 4.6 um and
# cleared of any part under 1 um wide, where the wires leave too few gaps for whole tiles.
shaped = [name for name in globals().get("shaped", "").split(",") if name]
upright = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}
core_region = db.Region(core)
trans = shapes("TRANS").sized(um(1.0))
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    blocked = shapes(name, NOFILL) + shapes("NoMetFiller") + trans + pad_ring
    if name != "Metal5":
        blocked += macros
    free = (free_of(name, 0.45) & inside) - blocked
    target = layer(name, FILLER)
    if name in shaped:
        grid = db.Region()
        area = inside.bbox()
        for x in range(area.left, area.right, um(5.05)):
            for y in range(area.bottom, area.top, um(5.05)):
                grid.insert(db.Box(x, y, x + um(4.6), y + um(4.6)))
        pieces = (free.sized(-um(0.5)).sized(um(0.5)) & grid).sized(-um(0.5)).sized(um(0.5)) & free
        # A piece that still has a part under 1 um or a notch under 0.42 um is left out.
        markers = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
        kept = pieces.not_interacting(markers)
        top.shapes(target).insert(kept)
        say(f"{name} fill, shaped: {kept.count()} pieces, {pieces.count() - kept.count()} left out")
        continue
    bar = (1.0, 4.6) if upright[name] else (4.6, 1.0)
    dense = ((4.6, 4.6, 0.45), (2.0, 2.0, 0.45), (*bar, 0.45), (1.0, 1.0, 0.45))
    if name in ("Metal4", "Metal5"):
        dense = ((4.6, 4.6, 0.8), (2.0, 2.0, 0.8))
    sparse = ((2.0, 2.0, 1.2),)
    if name in ("Metal1", "Metal2"):
        parts = ((free, dense, None),)
    else:
        parts = ((free & core_region, dense, None), (free - core_region, sparse, db.Point(0, 0)))
    for part, sizes, origin in parts:
        for width, height, space in sizes:
            cell = fill_cell(f"FILL_{name}_{width}_{height}_{space}", target, width, height)
            part = fill(part, cell, width, height, space, origin)
    say(f"{name} fill")

holder.flatten(True)
for index in layout.layer_indexes():
    top.shapes(index).insert(holder.shapes(index))
layout.delete_cell(holder.cell_index())
for name in fill_cells:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())
say("fill moved into the top cell")

layout.write(output)
say(f"wrote {output}")
