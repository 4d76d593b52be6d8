# Draws the boxes from layout_boxes.tcl as a small PNG: die, standard cells, macros, pins.
# Run: klayout -zz -r scripts/layout_picture.py -rd boxes=IN.txt -rd png_file=OUT.png
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("iommu_ctx_msi")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "cell", "macro", "pin"), 1)}

with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Die outline, standard cells, macros, pins
styles = (("1/0", 0x000000, 1), ("2/0", 0x8fb0d8, 0), ("3/0", 0xc8503c, 0), ("4/0", 0x1e8c1e, 0))
for source, color, pattern in styles:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, 960, 420)
