# ============================================================================
# picture.py  Small layout picture of a GDS
# ============================================================================
#
# Run by klayout -zz -r with -rd gds, png and width.

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The routing layers M2 to M7 are shown, and the cell outlines as frames
# only, so that the macros, the bands and the wiring stand out.
layout = view.active_cellview().layout()
routing = {20, 30, 40, 50, 60, 70}
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    if info is None or info.datatype != 0:
        layer.visible = False
    elif info.layer == 235:
        layer.visible = True
        layer.dither_pattern = 1
    else:
        layer.visible = info.layer in routing

view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), max(height, 100))
print("picture: wrote %s" % png)
