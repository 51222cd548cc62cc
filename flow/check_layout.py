# Layout checks on the final GDS: nothing of the block on TopMetal2
#
# Run with: klayout -zz -rd gds=GDS -r flow/check_layout.py

import sys
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# TopMetal2 (134/*) and TopVia2 (133/*) belong to the chip grid, in every cell
# of the hierarchy, macros included.
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (133, 134):
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"FAIL {count} shapes on {info.layer}/{info.datatype}")
        found += count

print(f"top cell {top.name}, {layout.cells()} cells")
if found:
    print("LAYOUT CHECK FAIL")
    sys.exit(1)
print("ok   no shape on TopMetal2 or TopVia2")
print("LAYOUT CHECK PASS")
