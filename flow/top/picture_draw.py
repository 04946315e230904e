# ==============================================================================
# picture_draw.py : layout picture of the top from instance outlines
# ==============================================================================

import sys, klayout.db as db, klayout.lay as lay
csv, png = sys.argv[1], sys.argv[2]
layout = db.Layout(); layout.dbu = 0.001
top = layout.create_cell("chubut_dm")
layers = {k: layout.layer(i, 0) for i, k in enumerate(["die", "keepout", "partition", "cell", "flop", "clock"])}
for line in open(csv):
    k, *c = line.strip().split(",")
    x0, y0, x1, y1 = map(int, c)
    if k == "flop" or k == "cell" or k == "clock":
        pad = 400
        x0 -= pad; y0 -= pad; x1 += pad; y1 += pad
    top.shapes(layers[k]).insert(db.Box(x0, y0, x1, y1))
view = lay.LayoutView()
view.show_layout(layout, False)
colors = {"die": 0x000000, "keepout": 0xd02020, "partition": 0x6080c0, "cell": 0x40a040, "flop": 0xe0a000, "clock": 0xc000c0}
for k, li in layers.items():
    p = lay.LayerPropertiesNode()
    p.source_layer_index = li; p.source_cellview = 0
    p.fill_color = colors[k]; p.frame_color = colors[k]
    p.dither_pattern = 1 if k == "die" else 0
    if k == "die": p.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), p)
view.set_config("background-color", "#ffffff")
view.max_hier(); view.zoom_fit()
view.save_image(png, 600, 600)
