# Writes a GDS file again without dates, so that a build that repeats gives
# the same bytes. The stream writer stamps each structure and the library
# with the time it was written; here they are all zero.
#
#   klayout -b -r scripts/gds_no_date.py -rd gds=FILE
#
# The file is replaced only if it reads back with the same cells and shapes.
import os
import sys

import klayout.db as db

path = gds  # noqa: F821 (set by -rd)
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
part = path + ".part"
layout.write(part, options)

check = db.Layout()
check.read(part)
def census(lay):
    found = {}
    for cell in lay.each_cell():
        shapes = 0
        for index in lay.layer_indexes():
            shapes += cell.shapes(index).size()
        found[cell.name] = (shapes, cell.child_instances())
    return found
if census(check) != census(layout) or check.dbu != layout.dbu:
    os.remove(part)
    print(f"FAIL: {path} written again differs")
    sys.exit(1)
os.replace(part, path)
print(f"{path}: written without dates, {len(census(check))} cells")
