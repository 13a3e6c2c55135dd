# -----------------------------------------------------------------------------
# masks.py : GDS layers of a metal-only ECO against its base
# -----------------------------------------------------------------------------

# $PYTHON_EXE scripts/checks/masks.py BASE.gds ECO.gds LAYERS.lyp [THREADS]
#
# Each layer is compared as the merged area of its shapes over the whole
# hierarchy below the top cell, by a hierarchical XOR, and its texts are
# compared flat by string and place.

import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

CHECK = "masks"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
PURPOSES = ["drawing", "pin", "text", "filler", "nofill"]


def fail(text):
    print(f"{CHECK}: FAIL, {text}")
    sys.exit(1)


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the layer table {path} cannot be read ({error})")
    names = {}
    for entry in tree.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    allowed = {number for number, name in names.items() if name.split(".")[0] in METALS
               and name.split(".")[-1] in PURPOSES}
    found = {names[number] for number in allowed}
    missing = [f"{layer}.drawing" for layer in METALS if f"{layer}.drawing" not in found]
    if missing:
        fail(f"the layer table {path} has no {', '.join(missing)}")
    return names, allowed


def read_gds(path, role):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"the {role} GDS {path} cannot be read ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the {role} GDS {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def flat_texts(top, layer):
    found = collections.Counter()
    if layer is None:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def local_texts(cell, layer):
    return collections.Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                               for shape in cell.shapes(layer).each(kdb.Shapes.STexts))


class Texts:
    """Texts of one layout, counted through its hierarchy."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.instances = {}
        self.children = {}
        for cell in layout.each_cell():
            multiplicity = collections.Counter()
            for instance in cell.each_inst():
                multiplicity[instance.cell_index] += instance.size()
            self.children[cell.cell_index()] = multiplicity

    # flat number of texts on a layer in each cell
    def counts(self, layer):
        counts = {}
        for index in self.layout.each_cell_bottom_up():
            shapes = self.layout.cell(index).shapes(layer) if layer is not None else None
            local = sum(1 for _ in shapes.each(kdb.Shapes.STexts)) if shapes is not None else 0
            counts[index] = local + sum(number * counts[child] for child, number in self.children[index].items())
        return counts

    def placements(self, cell):
        if cell.cell_index() not in self.instances:
            self.instances[cell.cell_index()] = [
                (instance.cell_index, instance.cell.name, instance.cplx_trans.to_s(), instance.is_regular_array(),
                 instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
                for instance in cell.each_inst()]
        return self.instances[cell.cell_index()]


# The texts of a layer are equal when every pair of cells of the same name
# below the two tops holds the same texts and places the same cells that
# hold texts in the same way. Otherwise they are compared flat, which gives
# the count of texts that differ.
def compare_texts(base, eco, base_layer, eco_layer):
    base_counts, eco_counts = base.counts(base_layer), eco.counts(eco_layer)
    totals = (base_counts[base.top.cell_index()], eco_counts[eco.top.cell_index()])
    if totals == (0, 0):
        return totals, 0
    pairs, seen = [(base.top, eco.top)], set()
    while pairs:
        base_cell, eco_cell = pairs.pop()
        if base_layer is None or eco_layer is None \
                or local_texts(base_cell, base_layer) != local_texts(eco_cell, eco_layer):
            break
        base_children = collections.Counter(item[1:] for item in base.placements(base_cell) if base_counts[item[0]])
        eco_children = collections.Counter(item[1:] for item in eco.placements(eco_cell) if eco_counts[item[0]])
        if base_children != eco_children:
            break
        for name in {item[0] for item in base_children} - seen:
            seen.add(name)
            pairs.append((base.layout.cell(name), eco.layout.cell(name)))
    else:
        return totals, 0
    base_texts, eco_texts = flat_texts(base.top, base_layer), flat_texts(eco.top, eco_layer)
    return totals, sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: masks.py BASE.gds ECO.gds LAYERS.lyp [THREADS]")
        sys.exit(2)
    base_path, eco_path, table = sys.argv[1:4]
    threads = int(sys.argv[4]) if len(sys.argv) == 5 else 4
    start = time.time()

    names, allowed = read_layer_names(table)
    base, base_top = read_gds(base_path, "base")
    eco, eco_top = read_gds(eco_path, "ECO")
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"the database units differ ({base.dbu} um in the base, {eco.dbu} um in the ECO)")
    print(f"{CHECK}: base {base_path} (top {base_top.name}, {base.cells()} cells), "
          f"ECO {eco_path} (top {eco_top.name}, {eco.cells()} cells), read in {time.time() - start:.0f} s")

    def layer_map(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    base_layers, eco_layers = layer_map(base), layer_map(eco)
    base_texts, eco_texts = Texts(base, base_top), Texts(eco, eco_top)
    store = kdb.DeepShapeStore()
    store.threads = threads

    rows, faults = [], []
    for number in sorted(set(base_layers) | set(eco_layers)):
        name = names.get(number, "unknown")
        base_layer, eco_layer = base_layers.get(number), eco_layers.get(number)
        base_region = kdb.Region(base_top.begin_shapes_rec(base_layer), store) if base_layer is not None \
            else kdb.Region()
        eco_region = kdb.Region(eco_top.begin_shapes_rec(eco_layer), store) if eco_layer is not None \
            else kdb.Region()
        base_count, eco_count = base_region.count(), eco_region.count()
        difference = (base_region ^ eco_region).count() if base_count or eco_count else 0
        (base_text_count, eco_text_count), differing_texts = compare_texts(base_texts, eco_texts, base_layer,
                                                                       eco_layer)

        if not difference and not differing_texts:
            verdict = "equal"
        elif number in allowed:
            verdict = "differs (allowed)"
        else:
            verdict = "differs (not allowed)"
            faults.append(f"{name} {number[0]}/{number[1]}")
        rows.append((f"{number[0]}/{number[1]}", name, base_count, eco_count, difference,
                     base_text_count, eco_text_count, differing_texts, verdict))

    header = ("layer", "name", "base shapes", "ECO shapes", "XOR shapes", "base texts", "ECO texts",
              "texts differing", "verdict")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) if index < 2 or index == 8 else str(value).rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())

    counts = collections.Counter(row[-1] for row in rows)
    summary = (f"{len(rows)} layers, {counts['equal']} equal, {counts['differs (allowed)']} differ on metal, "
               f"via and metal fill layers, {counts['differs (not allowed)']} elsewhere, "
               f"in {time.time() - start:.0f} s")
    if faults:
        for fault in faults:
            print(f"{CHECK}: FAIL, {fault} differs between the base and the ECO")
        fail(summary)
    print(f"{CHECK}: PASS, {summary}")


if __name__ == "__main__":
    main()
