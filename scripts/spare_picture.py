# ============================================================================
# spare_picture.py  Drawing of the spare groups over the placement
# ============================================================================

import pya

scale = 1.0 / 3.0
lines = [line.split() for line in open(shapes)]
die = [float(value) for value in lines[0][1:]]
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)

# Marks of at least 3 pixels, so that each spare shows
colours = {
    "cell":  (pya.QColor(205, 205, 205), 0),
    "macro": (pya.QColor(120, 160, 210), 0),
    "spare": (pya.QColor(0, 140, 0), 3),
    "pair":  (pya.QColor(230, 120, 0), 4),
    "used":  (pya.QColor(220, 0, 0), 6),
}
for kind in ("cell", "macro", "spare", "pair", "used"):
    colour, size = colours[kind]
    for line in lines[1:]:
        if line[0] != kind:
            continue
        x1, y1, x2, y2 = (float(value) for value in line[1:])
        left = int((x1 - die[0]) * scale)
        top = int((die[3] - y2) * scale)
        right = max(int((x2 - die[0]) * scale), left + size)
        bottom = max(int((die[3] - y1) * scale), top + size)
        painter.fillRect(left, top, right - left + 1, bottom - top + 1, colour)
painter.end()
image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG")
