import os
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: check_gds.py GDS TOP")
path, top = sys.argv[1:]
if not os.path.isfile(path):
    sys.exit(f"FAIL no GDS at {path}")

layout = kdb.Layout()
layout.read(path)
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    sys.exit(f"FAIL {path} has the top cells {names}, not {top} alone")

box = layout.top_cell().dbbox()
print(f"{path}: top cell {top}, {layout.cells()} cells, {box.width():.2f} x {box.height():.2f} um")
