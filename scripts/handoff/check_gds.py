# -----------------------------------------------------------------------------
# check_gds.py : top cell and extent of the hand-off GDS
# -----------------------------------------------------------------------------

import sys

import pya

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"FAIL: {gds} cannot be read: {error}")
    sys.exit(2)

tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL: {gds} has {len(tops)} top cells")
    sys.exit(2)

box = tops[0].dbbox()
with open(result, "w") as handle:
    handle.write(f"top\t{tops[0].name}\t{box.width():.3f}\t{box.height():.3f}\n")
    handle.write(f"layers\t{layout.layers()}\n")
