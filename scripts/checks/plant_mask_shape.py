# -----------------------------------------------------------------------------
# plant_mask_shape.py : a GDS copy with one shape of a layer moved
# -----------------------------------------------------------------------------

# $PYTHON_EXE scripts/checks/plant_mask_shape.py IN.gds OUT.gds LAYERS.lyp LAYER
#
# LAYER is a name of the kit's layer table, such as GatPoly.drawing.
# The shape is taken from the cell that is placed least often, so that the
# planted difference stays small.

import collections
import sys

import klayout.db as kdb

import masks

SHIFT = 100


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: plant_mask_shape.py IN.gds OUT.gds LAYERS.lyp LAYER")
    source, target, table, name = sys.argv[1:]
    names, _ = masks.read_layer_names(table)
    numbers = [number for number, entry in names.items() if entry == name]
    if not numbers:
        sys.exit(f"plant_mask_shape.py: the layer table names no {name}")
    number = min(numbers)

    layout = kdb.Layout()
    layout.read(source)
    layer = layout.find_layer(*number)
    tops = layout.top_cells()
    if layer is None or len(tops) != 1:
        sys.exit(f"plant_mask_shape.py: {source} has no {name} or not one top cell")

    placements = collections.Counter({tops[0].cell_index(): 1})
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()
    holders = [index for index in placements if not layout.cell(index).shapes(layer).is_empty()]
    if not holders:
        sys.exit(f"plant_mask_shape.py: no cell of {source} holds {name}")
    index = min(holders, key=lambda item: (placements[item], layout.cell(item).name))
    cell = layout.cell(index)

    shapes = cell.shapes(layer)
    shape = next(iter(shapes.each()))
    before = shape.to_s()
    shapes.transform(shape, kdb.Trans(SHIFT, 0))
    layout.write(target)
    print(f"plant_mask_shape.py: {name} {number[0]}/{number[1]} shape {before} of cell {cell.name} "
          f"({placements[index]} placements) moved by {SHIFT * layout.dbu:g} um in {target}")


if __name__ == "__main__":
    main()
