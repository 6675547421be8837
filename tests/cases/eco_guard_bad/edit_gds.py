# ============================================================================
# edit_gds.py  Copy of revision 3's GDS with one TopMetal1 and one TopVia1 box
# ============================================================================

# Usage: klayout -b -r tests/cases/eco_guard_bad/edit_gds.py -rd source=6_final.gds -rd target=bad.gds

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
# TopMetal1 is GDS 126/0 and TopVia1 125/0 in the kit's layer table
for number in (126, 125):
    top.shapes(layout.layer(number, 0)).insert(pya.Box(box.left, box.bottom, box.left + 10000, box.bottom + 10000))
layout.write(target)
print("edit_gds: TopMetal1 and TopVia1 boxes added at the lower left corner")
