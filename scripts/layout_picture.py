# ============================================================================
# layout_picture.py  Layout picture reduced to 256 colours
# ============================================================================

import pya

image = pya.QImage(source)
image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG")
