# -----------------------------------------------------------------------------
# fill_shapes.py : metal fill that the GDS step added
# -----------------------------------------------------------------------------

# $PYTHON_EXE scripts/checks/fill_shapes.py INPUT.gds OUTPUT.gds SHAPES.txt SUMMARY.tsv

import sys

import klayout.db as db

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]


def fail(text):
    print(f"fill-timing: FAIL, {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("fill_shapes.py takes the GDS step's input and output GDS, a shape list and a summary")
input_path, output_path, shapes_path, summary_path = sys.argv[1:]

layouts = {}
for role, path in (("input", input_path), ("output", output_path)):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    layouts[role] = layout
before, after = layouts["input"], layouts["output"]
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"the two GDS files have different units ({before.dbu} and {after.dbu} um)")
dbu = after.dbu
top_before, top_after = before.top_cell(), after.top_cell()
if top_before.name != top_after.name:
    fail(f"the top cells differ ({top_before.name} and {top_after.name})")

problems = []


def layer_indexes(layout, layer):
    """{datatype: index} of one layer number."""
    return {layout.get_info(index).datatype: index for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer}


def own_shapes(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def instances(cell):
    return sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                  for instance in cell.each_inst())


# -----------------------------------------------------------------------------
# Cells below the top
# -----------------------------------------------------------------------------

# The flattened difference is taken from the top cells alone, which is exact
# only if every other cell and every placement is unchanged, so that is
# required first.
names_before = {cell.name for cell in before.each_cell()}
names_after = {cell.name for cell in after.each_cell()}
if names_before != names_after:
    problems.append(f"the GDS step changed the cell list ({len(names_after - names_before)} new, "
                    f"{len(names_before - names_after)} removed)")
for name in sorted(names_before & names_after):
    cell_before, cell_after = before.cell(name), after.cell(name)
    if instances(cell_before) != instances(cell_after):
        problems.append(f"the GDS step changed the placements in cell {name}")
    if name == top_after.name:
        continue
    for metal, layer in METALS:
        indexes_before = layer_indexes(before, layer)
        indexes_after = layer_indexes(after, layer)
        for datatype in sorted(set(indexes_before) | set(indexes_after)):
            changed = own_shapes(cell_before, indexes_before.get(datatype)) ^ \
                own_shapes(cell_after, indexes_after.get(datatype))
            if not changed.is_empty():
                problems.append(f"the GDS step changed {metal} ({layer}/{datatype}) in cell {name}")

# -----------------------------------------------------------------------------
# Added shapes
# -----------------------------------------------------------------------------

rows = []
with open(shapes_path, "w") as shapes:
    for metal, layer in METALS:
        indexes_before = layer_indexes(before, layer)
        indexes_after = layer_indexes(after, layer)
        added_count = 0
        added_area = 0
        for datatype in sorted(indexes_after):
            added = own_shapes(top_after, indexes_after[datatype]) - \
                own_shapes(top_before, indexes_before.get(datatype))
            added.merge()
            if added.is_empty():
                continue

            # Each added shape must keep off every shape of the input on its
            # layer, in any cell and of any datatype. Only the input shapes
            # that reach the added ones are gathered.
            search = db.RecursiveShapeIterator(before, top_before, list(indexes_before.values()),
                                               added.sized(1), True)
            nearby = db.Region()
            nearby.insert(search)
            touching = added.interacting(nearby)
            if not touching.is_empty():
                problems.append(f"{touching.count()} added {metal} shapes ({layer}/{datatype}) touch or overlap "
                                f"shapes of the input")

            if not all(polygon.is_box() for polygon in added.each()):
                problems.append(f"an added {metal} shape ({layer}/{datatype}) is not a rectangle")
                continue
            count = added.count()
            area = added.area()
            rows.append((metal, layer, datatype, count, area * dbu * dbu))
            added_count += count
            added_area += area
            for polygon in added.each():
                box = polygon.bbox()
                shapes.write(f"{metal} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                             f"{box.right * dbu:.3f} {box.top * dbu:.3f}\n")
        if added_count == 0:
            problems.append(f"the GDS step added no {metal} shape")
        print(f"{metal}: {added_count} shapes added, {added_area * dbu * dbu / 1e6:.4f} mm2")

with open(summary_path, "w") as summary:
    for metal, layer, datatype, count, area in rows:
        summary.write(f"gds\t{metal}\t{layer}/{datatype}\t{count}\t{area:.3f}\n")

if problems:
    fail("; ".join(problems))
