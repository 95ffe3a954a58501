# ----------------------------------------------------------------------------
# picture.py : layout picture from a DEF with KLayout
# ----------------------------------------------------------------------------

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Cells are drawn from their LEF views, since no GDS is merged here
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(in_def, options, technology.name)
view.max_hier()

# Cells and banks as outlines, signal wiring in its layer colours, and the
# supply grid left out so that the placement shows through
for layer in view.each_layer():
    source = layer.source
    if source.endswith("/4") or source.startswith("189/") or "TopMetal" in layer.name:
        layer.visible = False

# Optional rings around listed cells (name, master, x, y, width, height in
# um), and an optional window to draw in place of the whole die
layout = view.cellview(0).layout()
top = view.cellview(0).cell
if globals().get("marks"):
    ring_layer = layout.layer(pya.LayerInfo(1000, 0, "ECO cells"))
    ring = float(globals().get("ring_um", "20")) / layout.dbu
    for line in open(marks):
        name, master, x, y, w, h = line.split()
        centre = pya.DPoint(float(x) + float(w) / 2, float(y) + float(h) / 2)
        centre = pya.Point(int(centre.x / layout.dbu), int(centre.y / layout.dbu))
        outer = pya.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
        inner = outer.enlarged(-ring // 5, -ring // 5)
        top.shapes(ring_layer).insert(pya.Region(outer) - pya.Region(inner))
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source.startswith("1000/0"):
            layer.fill_color = 0xd00000
            layer.frame_color = 0xd00000
            layer.dither_pattern = 0

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#7090c0")
view.set_config("min-inst-label-size", "100000")
# window = "marks" frames the ringed logic cells with 60 um to spare,
# leaving out antenna diodes, which lie beside far pins
if globals().get("window") == "marks":
    box = pya.DBox()
    for line in open(marks):
        name, master, x, y, w, h = line.split()
        if "antenna" not in master:
            box += pya.DBox(float(x), float(y), float(x) + float(w), float(y) + float(h))
    view.zoom_box(box.enlarged(60, 60))
elif globals().get("window"):
    x1, y1, x2, y2 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(out_png, int(width), int(height))
print("Picture: " + out_png)
