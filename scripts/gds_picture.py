# ------------------------------------------------------------------
# gds_picture.py   PNG of a routed GDS with the kit's layer colours
# ------------------------------------------------------------------
# klayout -zz -r scripts/gds_picture.py -rd gds=FINAL.gds -rd lyp=LAYERS.lyp -rd png=OUT.png
#     [-rd box=X1,Y1,X2,Y2 in um, to draw a window of the die]
#     [-rd layers=L1/D1,L2/D2 (GDS layer/datatype), to draw only those]

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
if "layers" in globals():
    shown = set(layers.split(","))
    entry = view.begin_layers()
    while not entry.at_end():
        node = entry.current()
        if not node.has_children():
            node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
        entry.next()
view.zoom_fit()
if "box" in globals():
    view.zoom_box(db.DBox(*[float(value) for value in box.split(",")]))
view.save_image(png, 1200, 760)
