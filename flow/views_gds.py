import re
import sys

import klayout.db

gds, lef = sys.argv[1], sys.argv[2]

# OUTLINE FROM THE LEF ABSTRACT
with open(lef) as handle:
    width, height = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read()).groups())

layout = klayout.db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox()
print(f"views: {gds} top cells {tops}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if tops != ["tsu"] or max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
    print(f"VIEWS CHECK FAIL: the GDS is not one cell tsu of {width} x {height} um")
    sys.exit(1)
print("VIEWS CHECK PASS (gds)")
