"""Draws a layout's GDS to a PNG: klayout -zz -r doc/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG"""

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Cell layers and the lower metals make a uniform wash at this scale, so only M5 to M7 are drawn
shown = ("M5 ", "M6 ", "M7 ")
for layer in view.each_layer():
    name = layer.name or ""
    layer.visible = any(word in name for word in shown) and "drawing" in name or "BOUNDARY" in name

view.zoom_fit()
view.save_image(out, 900, 460)
