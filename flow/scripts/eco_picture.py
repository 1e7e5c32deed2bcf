# ==============================================================================
# eco_picture.py : ECO panel layout with its change against release 1.2
# ==============================================================================
# klayout -zz -rd released=GDS -rd eco=GDS -rd layers=LYP -rd picture=PNG -rd width=N -r eco_picture.py
import pya

# Difference on M1 to M6 and their vias
drawn = [(19, 0), (21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0)]
before = pya.Layout()
before.read(released)
after = pya.Layout()
after.read(eco)
changed = pya.Region()
for number, datatype in drawn:
    regions = []
    for layout in (before, after):
        index = layout.find_layer(number, datatype)
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    changed += regions[0] ^ regions[1]
if changed.is_empty():
    raise RuntimeError("the ECO layout equals the released one on M1 to M6")
print("eco-picture: %d changed shapes on M1 to M6, in %s" % (changed.count(), changed.bbox()))

# The changed shapes are drawn widened on a layer of their own over M2 to M6
marker = after.layer(pya.LayerInfo(255, 0, "ECO change"))
after.top_cell().shapes(marker).insert(changed.merged().sized(int(0.3 / after.dbu)))
marked = picture + ".gds"
after.write(marked)

view = pya.LayoutView()
view.load_layout(marked, True)
view.load_layer_props(layers)
view.max_hier()
shown = {"20/0", "25/0", "30/0", "35/0", "40/0", "45/0", "50/0", "55/0", "60/0"}
for layer in view.each_layer():
    layer.visible = layer.source.split("@")[0].strip() in shown
change = pya.LayerPropertiesNode()
change.source = "255/0@1"
change.fill_color = 0xff2020
change.frame_color = 0xff2020
change.dither_pattern = 0
change.visible = True
view.insert_layer(view.end_layers(), change)
view.zoom_fit()
view.save_image(picture, int(width), int(int(width) * 2 / 3))
