import re
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    print("usage: $PYTHON_EXE scripts/views_read_gds.py GDS LEF")
    sys.exit(2)
gds_path, lef_path = sys.argv[1:]

# The GDS holds one top cell, rmac, whose outline is the abstract's size.
# KLayout also reads LEF, DEF and OASIS, so the GDSII header record comes first.
with open(gds_path, "rb") as stream:
    if stream.read(4) != b"\x00\x06\x00\x02":
        print(f"FAIL {gds_path} does not begin with a GDSII header")
        sys.exit(1)
layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"FAIL {gds_path} cannot be read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
with open(lef_path) as lef:
    size = re.search(r"^\s*MACRO rmac\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M | re.S)
if tops != ["rmac"] or size is None:
    print(f"FAIL {gds_path} has top cells {tops}, {lef_path} {'has' if size else 'lacks'} the size of rmac")
    sys.exit(1)
box = layout.top_cells()[0].dbbox()
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print(f"FAIL {gds_path} spans {box.width():.3f} x {box.height():.3f} um, the abstract {width} x {height} um")
    sys.exit(1)
print(f"PASS {gds_path}: top cell rmac, {box.width():.3f} x {box.height():.3f} um as in {lef_path}, "
      f"{layout.cells()} cells")
