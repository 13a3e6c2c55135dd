# -----------------------------------------------------------------------------
# mask_cases.py : small GDS pairs for the mask comparison
# -----------------------------------------------------------------------------

# $PYTHON_EXE scripts/checks/mask_cases.py OUT_DIR LAYERS.lyp
#
# Writes OUT_DIR/base.gds, one ECO GDS for each case and OUT_DIR/cases.tsv,
# whose lines give the case, its ECO GDS, the exit the check must give and
# a line that its output must hold. Layers are found by name in the kit's
# layer table.

import os
import sys

import klayout.db as kdb

import masks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mask_cases.py OUT_DIR LAYERS.lyp")
    out, table = sys.argv[1:]
    names, _ = masks.read_layer_names(table)
    numbers = {name: number for number, name in sorted(names.items(), reverse=True)}
    unknown = next((layer, 255) for layer in range(255, 0, -1) if (layer, 255) not in names)

    def build():
        layout = kdb.Layout()
        layout.dbu = 0.001
        layers = {name: layout.layer(*numbers[name]) for name in
                  ["Activ.drawing", "Activ.filler", "GatPoly.drawing", "Cont.drawing", "NWell.drawing",
                   "Metal1.drawing", "Metal1.pin", "Metal1.text", "Via1.drawing", "Metal2.drawing",
                   "Metal2.text", "Metal3.filler", "TopMetal2.drawing", "TEXT.drawing", "prBoundary.boundary"]}

        # one inverter-like cell
        cell = layout.create_cell("inv")
        box = kdb.DBox
        cell.shapes(layers["prBoundary.boundary"]).insert(box(0, 0, 1.44, 3.78))
        cell.shapes(layers["NWell.drawing"]).insert(box(-0.2, 2.0, 1.64, 4.0))
        cell.shapes(layers["Activ.drawing"]).insert(box(0.3, 0.3, 1.2, 1.2))
        cell.shapes(layers["Activ.drawing"]).insert(box(0.3, 2.4, 1.2, 3.4))
        cell.shapes(layers["GatPoly.drawing"]).insert(box(0.68, 0.1, 0.81, 3.6))
        cell.shapes(layers["Cont.drawing"]).insert(box(0.4, 0.6, 0.56, 0.76))
        cell.shapes(layers["Metal1.drawing"]).insert(box(0, -0.15, 1.44, 0.15))
        cell.shapes(layers["Metal1.drawing"]).insert(box(0, 3.63, 1.44, 3.93))
        cell.shapes(layers["Metal1.pin"]).insert(box(0.3, 1.5, 0.5, 2.0))
        cell.shapes(layers["Metal1.text"]).insert(kdb.DText("A", 0.4, 1.7))
        cell.shapes(layers["TEXT.drawing"]).insert(kdb.DText("inv", 0.7, 1.9))

        # top with single cells, an array, routing, fill and a label
        top = layout.create_cell("chip")
        for index in range(6):
            top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(10 + 1.44 * index, 10)))
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(10, 20), kdb.DVector(1.44, 0),
                                      kdb.DVector(0, 3.78), 2, 2))
        top.shapes(layers["Metal2.drawing"]).insert(box(10.3, 11.5, 18.0, 11.7))
        top.shapes(layers["Via1.drawing"]).insert(box(10.3, 11.5, 10.49, 11.69))
        top.shapes(layers["Metal2.text"]).insert(kdb.DText("net1", 12.0, 11.6))
        top.shapes(layers["Metal3.filler"]).insert(box(30, 30, 35, 35))
        top.shapes(layers["TopMetal2.drawing"]).insert(box(0, 40, 60, 50))
        return layout, top, cell, layers

    cases = []

    def case(name, layout, status, line):
        path = os.path.join(out, f"{name}.gds")
        layout.write(path)
        cases.append((name, path, status, line))

    layout, top, cell, layers = build()
    layout.write(os.path.join(out, "base.gds"))
    base_line = "masks: PASS, 14 layers, 14 equal, 0 differ on metal, via and metal fill layers, 0 elsewhere"

    layout, top, cell, layers = build()
    case("equal", layout, "0", base_line)

    # the same masks with one instance flattened into the top
    layout, top, cell, layers = build()
    next(iter(top.each_inst())).flatten()
    case("flattened", layout, "0", base_line)

    # metal, via, metal fill and their texts changed
    layout, top, cell, layers = build()
    shapes = top.shapes(layers["Metal2.drawing"])
    shapes.replace(next(iter(shapes.each())), kdb.DBox(10.3, 11.5, 20.0, 11.7))
    top.shapes(layers["Via1.drawing"]).insert(kdb.DBox(19.7, 11.5, 19.89, 11.69))
    top.shapes(layers["Metal3.filler"]).insert(kdb.DBox(40, 30, 45, 35))
    shapes = top.shapes(layers["Metal2.text"])
    shapes.replace(next(iter(shapes.each())), kdb.DText("net1", 14.0, 11.6))
    case("metal", layout, "0",
         "masks: PASS, 14 layers, 10 equal, 4 differ on metal, via and metal fill layers, 0 elsewhere")

    # gate poly moved in the cell
    layout, top, cell, layers = build()
    shapes = cell.shapes(layers["GatPoly.drawing"])
    shapes.replace(next(iter(shapes.each())), kdb.DBox(0.73, 0.1, 0.86, 3.6))
    case("gatpoly", layout, "1", "masks: FAIL, GatPoly.drawing 5/0 differs between the base and the ECO")

    # one instance moved by a site
    layout, top, cell, layers = build()
    instance = next(iter(top.each_inst()))
    instance.transform(kdb.Trans(480, 0))
    case("placement", layout, "1", "masks: FAIL, Activ.drawing 1/0 differs between the base and the ECO")

    # front-end fill added
    layout, top, cell, layers = build()
    top.shapes(layers["Activ.filler"]).insert(kdb.DBox(30, 10, 32, 12))
    case("activ-fill", layout, "1", "masks: FAIL, Activ.filler 1/22 differs between the base and the ECO")

    # a metal layer of a purpose that is not drawn, pins, text or fill
    layout, top, cell, layers = build()
    top.shapes(layout.layer(*numbers["Metal2.res"])).insert(kdb.DBox(12, 11.5, 13, 11.7))
    case("metal-res", layout, "1", "masks: FAIL, Metal2.res 10/29 differs between the base and the ECO")

    # a label on a layer that is not metal
    layout, top, cell, layers = build()
    shapes = cell.shapes(layers["TEXT.drawing"])
    shapes.replace(next(iter(shapes.each(kdb.Shapes.STexts))), kdb.DText("inv_x", 0.7, 1.9))
    case("label", layout, "1", "masks: FAIL, TEXT.drawing 63/0 differs between the base and the ECO")

    # a layer that the table does not name
    layout, top, cell, layers = build()
    top.shapes(layout.layer(*unknown)).insert(kdb.DBox(0, 0, 1, 1))
    case("unknown", layout, "1",
         f"masks: FAIL, unknown {unknown[0]}/{unknown[1]} differs between the base and the ECO")

    # a second top cell
    layout, top, cell, layers = build()
    layout.create_cell("stray").shapes(layers["Metal2.drawing"]).insert(kdb.DBox(0, 0, 1, 1))
    case("two-tops", layout, "1", "has 2 top cells, not one")

    missing = os.path.join(out, "missing.gds")
    cases.append(("missing", missing, "1", f"masks: FAIL, the ECO GDS {missing} cannot be read"))

    with open(os.path.join(out, "cases.tsv"), "w") as handle:
        for fields in cases:
            handle.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
