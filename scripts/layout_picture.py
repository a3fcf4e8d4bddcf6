# Layout picture
#
# klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd out=PNG
#   [-rd layers=LYP] [-rd width=PIXELS]
# FILE is a GDS, drawn with the kit's layer colours, or a box list from
# scripts/layout_boxes.tcl, drawn by cell class.

import sys

import pya

layout_file = layout
picture = out
layer_file = layers if "layers" in globals() else ""
pixels = int(width) if "width" in globals() else 2000
colours = {
    "core": 0xC0C0C0,
    "logic": 0xB8C8E0,
    "flop": 0x4878B8,
    "hold": 0xE08020,
    "clock": 0xD02020,
    "macro": 0x208040,
    "overflow": 0xC000C0,
}

view = pya.LayoutView()
if layout_file.endswith(".txt"):
    # draw the boxes
    index = view.create_layout(True)
    cellview = view.cellview(index)
    target = cellview.layout()
    target.dbu = 0.001
    top = target.create_cell("picture")
    layer_of = {}
    for number, name in enumerate(colours):
        layer_of[name] = target.layer(pya.LayerInfo(number + 1, 0, name))
    count = 0
    with open(layout_file) as boxes:
        for line in boxes:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in layer_of:
                raise SystemExit(f"layout picture: unreadable line: {line.strip()}")
            x0, y0, x1, y1 = (int(value) for value in fields[1:])
            top.shapes(layer_of[fields[0]]).insert(pya.Box(x0, y0, x1, y1))
            count += 1
    cellview.cell = top
    for name, colour in colours.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{list(colours).index(name) + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name != "core" else 1
        view.insert_layer(view.end_layers(), properties)
    print(f"layout picture: {count} boxes")
else:
    # draw the GDS
    index = view.load_layout(layout_file, True)
    if layer_file:
        view.load_layer_props(layer_file)
    else:
        view.add_missing_layers()

# save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(picture, pixels, height)
print(f"layout picture: {layout_file} drawn into {picture} ({pixels} x {height})")
sys.stdout.flush()
