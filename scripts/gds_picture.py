# Draws a small PNG of a GDS with its metal layers.
# Run: klayout -zz -r scripts/gds_picture.py -rd gds=IN.gds -rd png_file=OUT.png [-rd width=1200] [-rd top=7]
# With top=7 the M8 and M9 straps are left out, which otherwise cover the whole block.
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# ASAP7 GDS layers of M1 to M9
metals = {19: 0x6e6e6e, 20: 0x3c78d8, 30: 0x6aa84f, 40: 0xe69138, 50: 0xa64d79, 60: 0x45818e, 70: 0xcc4125, 80: 0xb7b7b7, 90: 0xd9d9d9}
top = int(globals().get("top", 9))
view.clear_layers()
for number, color in metals.items():
    if number > top * 10:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
pixels = int(globals().get("width", 1200))
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png_file, pixels, height)
