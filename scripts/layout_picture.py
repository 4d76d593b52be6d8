# Draws the boxes from layout_boxes.tcl as a PNG without the grid: standard cells shaded, macros outlined and named
# Run: klayout -zz -r scripts/layout_picture.py -rd boxes=IN.txt -rd png_file=OUT.png [-rd width=PIXELS]
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("iommu_ctx_msi")
kinds = ("die", "cell", "macro", "pin", "name")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

narrow = {}
with open(boxes) as handle:
    for line in handle:
        kind, *fields = line.split()
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
        if kind == "macro":
            unit = {"dc_cache": "DC", "pc_cache": "PC", "msi_pte_cache": "PTE", "mrif_queue": "MRIF"}[fields[4]]
            name = f"{unit} {fields[5]}"
            if x1 - x0 > 15000:
                label = pya.Text(name, pya.Trans(x0 + 1500, (y0 + y1) // 2))
                label.size = 3400 if x1 - x0 > 30000 else 2400
            else:
                column = narrow.setdefault(unit, [x0, y1, f"{unit} {fields[5].rstrip('0123456789')}"])
                column[0] = min(column[0], x0)
                column[1] = max(column[1], y1)
                continue
            top.shapes(layers["name"]).insert(label)

# Narrow columns are named once, above their top macro
for x, y, name in narrow.values():
    label = pya.Text(name, pya.Trans(x, y + 1200))
    label.size = 2400
    top.shapes(layers["name"]).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-text-size", "2.2")
view.set_config("text-font", "2")

# Die outline, standard cells, macro outlines, pins, macro names
styles = (("1/0", 0x000000, 1, 1), ("2/0", 0x9db8da, 0, 0), ("3/0", 0xb03020, 1, 2), ("4/0", 0x1e8c1e, 0, 0), ("5/0", 0x202020, 1, 0))
for source, color, pattern, frame in styles:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = frame
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
pixels = int(globals().get("width", 1000))
view.save_image(png_file, pixels, pixels * 43 // 100)
