# ------------------------------------------------------------------
# gds_picture.py   PNG of a routed GDS with the kit's layer colours
# ------------------------------------------------------------------
# klayout -zz -r scripts/gds_picture.py -rd gds=FINAL.gds -rd lyp=LAYERS.lyp -rd png=OUT.png
#     [-rd box=X1,Y1,X2,Y2 in um, to draw a window of the die]

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
if "box" in globals():
    view.zoom_box(db.DBox(*[float(value) for value in box.split(",")]))
view.save_image(png, 1200, 760)
