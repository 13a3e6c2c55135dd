# -----------------------------------------------------------------------------
# gds_fill.py : front-end and metal fill of the merged GDS
# -----------------------------------------------------------------------------

# klayout -zz -r flow/gds_fill.py -rd input=IN.gds -rd output=OUT.gds -rd seal=45 -rd threads=4

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(float(value) / dbu))


# -----------------------------------------------------------------------------
# Free area
# -----------------------------------------------------------------------------

# Fill stays the given margin inside the die edge, which is inside the seal
# ring, and off every placed cell, macro and pad. A cell outline stands in for
# its front-end layers, kept 1.5 um away, which covers the kit's fill spacings
# to Activ, GatPoly, wells and contacts.
die = top.bbox()
inner = pya.Region(die.enlarged(-um(seal), -um(seal)))

# Via cells of the routing carry no front-end layer and are left out. The
# seal ring counts by its drawn shapes, since its corners reach further in
# than its sides (GatPoly fill 1.1 um from it at both north corners broke
# GFil.d).
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.upper().startswith("VIA"):
        continue
    if name.startswith("sealring"):
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 0:
                outlines.insert(pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.trans))
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inner - outlines.sized(um(1.5))

# -----------------------------------------------------------------------------
# Fill tiles
# -----------------------------------------------------------------------------

# Tiles stand on a grid from the die origin, and their shapes are copied into
# the top cell, which the decks expect. The front-end tile of 5.0 x 7.0 um
# holds an Activ box of 3.8 x 3.4 um and a GatPoly bar of 4.2 x 1.4 um, 1.1 um
# apart, with 1.2 um and 3.6 um between Activ boxes and 0.8 um between GatPoly
# bars of neighbouring tiles: 37% Activ and 17% GatPoly. A square of 3.4 um
# left the global Activ density at 34.99% against the kit's 35% on the layout
# of run r11.


def fill(name, shapes, region, footprint):
    tile = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        tile.shapes(layout.layer(layer, datatype)).insert(box)
    top.fill_region(region, tile.cell_index(), footprint, pya.Point(0, 0))
    count = 0
    for instance in top.each_inst():
        if instance.cell_index != tile.cell_index():
            continue
        array = instance.cell_inst
        for i in range(max(array.na, 1)):
            for j in range(max(array.nb, 1)):
                place = pya.Trans(array.a * i + array.b * j) * array.trans
                for (layer, datatype), box in shapes:
                    top.shapes(layout.layer(layer, datatype)).insert(box.transformed(place))
                count += 1
    layout.delete_cell(tile.cell_index())
    print(f"gds_fill: {count} {name} tiles over {region.area() * dbu * dbu / 1e6:.3f} mm2")


fill("badlands_fill_active",
     [((1, 22), pya.Box(um(0.6), um(0.8), um(4.4), um(4.2))),
      ((5, 22), pya.Box(um(0.4), um(5.3), um(4.6), um(6.7)))],
     free, pya.Box(0, 0, um(5.0), um(7.0)))

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# The router's fill knows the cells only by their abstracts, and its Metal1
# bars of 2 x 5 um never fit between the rails of a row (3.34 um apart). Each
# layer is filled here again from the drawn shapes, the router's fill among
# them, over filler cells and between routes.

# Keep-out areas. Metal5 runs over the macros, as the router's fill does.
pads = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
    elif name.startswith("RM_"):
        macros.insert(instance.bbox())
pads.merge()
macros.merge()

# Spacing to drawn shapes and between fill shapes. Metal1 and Metal2 keep
# only the kit's 0.42 um to drawn shapes, because their density depends on
# the narrow gaps between rails, cell wiring and the spine's upright routes.
# Metal3 to Metal5 keep the router's 1.0 um, which limits coupling to signal
# wires and keeps them under the global maximum of 60%.
metal_layers = [
    ("metal1", 8,  0.42, 1.2, True),
    ("metal2", 10, 0.42, 0.6, True),
    ("metal3", 30, 1.0,  1.2, True),
    ("metal4", 50, 1.0,  1.2, True),
    ("metal5", 67, 1.0,  1.2, False),
]

# Largest first, from the 5 um limit of MFil.a2 to the 1 um width of MFil.a1
shapes = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (1.0, 1.0)]

threads = int(globals().get("threads", 4))


class Collect(pya.TileOutputReceiver):
    def __init__(self, region):
        self.region = region

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


for name, layer, space, spacing, under_macros in metal_layers:
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == layer]
    allowed = inner - pads - macros if under_macros else inner - pads

    # Open area, in tiles on several threads
    open_area = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.tile_size(200.0, 200.0)
    tiles.tile_border(2 * space, 2 * space)
    tiles.frame = die.to_dtype(dbu)
    tiles.input("drawn", pya.RecursiveShapeIterator(layout, top, indexes))
    tiles.input("allowed", allowed)
    tiles.var("space", um(space))
    tiles.output("open_area", Collect(open_area))
    tiles.queue("_output(open_area, (_tile & allowed) - drawn.sized(space), true)")
    tiles.execute(f"free {name}")
    open_area.merge()

    # Fill shapes
    filler = layout.layer(layer, 22)
    gap = um(spacing)
    before = top.shapes(filler).size()
    for width, height in shapes:
        box = pya.Box(0, 0, um(width), um(height))

        # A second round fills what the first one left at another origin.
        # The origin is chosen for each polygon, or part of one, so shapes
        # of one round can come closer than the raster (1 um squares came
        # 0.26 um apart, under the 0.42 um of MFil.b). Each shape within
        # 0.6 um of another of its round is dropped.
        for attempt in range(2):
            tile = layout.create_cell(f"badlands_fill_{name}")
            tile.shapes(filler).insert(box)
            top.fill_region(open_area, tile.cell_index(), box, pya.Vector(box.width() + gap, 0),
                            pya.Vector(0, box.height() + gap), None)
            placed = pya.Region()
            placed.merged_semantics = False
            for parent in tile.each_parent_inst():
                array = parent.child_inst().cell_inst
                for i in range(max(array.na, 1)):
                    for j in range(max(array.nb, 1)):
                        placed.insert(box.transformed(pya.Trans(array.a * i + array.b * j) * array.trans))
            layout.delete_cell(tile.cell_index())
            halo = um(0.3)
            crowded = placed.sized(halo).merged(False, 2)
            placed = placed.not_interacting(crowded.sized(halo + 1))
            if placed.is_empty():
                break
            top.shapes(filler).insert(placed)
            open_area -= placed.sized(gap)
    added = top.shapes(filler).size() - before
    print(f"gds_fill: {added} {name} shapes")

layout.write(output)
