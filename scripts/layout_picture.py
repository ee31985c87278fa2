"""Draws the boxes from layout_boxes.py, one colour a unit, and saves a PNG (run in klayout -zz)."""
import pya

COLOURS = {
    "die": 0xffffff, "macro": 0x808080, "u_ingress": 0x1f77b4, "u_sample_buffer": 0x17becf, "u_context": 0x9edae5,
    "u_fir": 0xd62728, "u_branch_metric": 0xff7f0e, "u_acs": 0x2ca02c, "u_lms": 0x98df8a, "u_survivor": 0x9467bd,
    "u_traceback": 0xc5b0d5, "u_egress": 0x8c564b, "u_reset": 0xe377c2, "u_enable": 0xe377c2, "other": 0xbcbd22,
    "spare": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("malaita_eq")
layers = {}
with open(boxes) as source:
    for row in source:
        kind, *corners = row.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, layer in layers.items():
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/0@1"
    node.name = kind
    node.fill_color = COLOURS.get(kind, 0x7f7f7f)
    node.frame_color = 0x000000 if kind in ("die", "macro") else COLOURS.get(kind, 0x7f7f7f)
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 700)
