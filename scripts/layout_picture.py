import os
import sys

import klayout.db as kdb
import klayout.lay as klay

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
]

# CELL CLASSES
# Each class is drawn on a layer of its own, in the first class whose prefix matches.
CLASSES = [
    ("macro", ("fakeram",), 0x808080),
    ("tap", ("TAPCELL",), 0x404040),
    ("flop", ("SDF", "DFF"), 0x3060ff),
    ("clock", ("ICG", "CKINV"), 0xff3030),
    ("buffer", ("BUF", "HB", "INV"), 0x30c030),
    ("logic", ("",), 0xe0b040),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py PLACED.def PICTURE.png")
    source, picture = sys.argv[1:]

    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(KIT_LEF, name) for name in LEFS]
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    placed = kdb.Layout()
    placed.read(source, options)
    top = placed.top_cell()

    drawing = kdb.Layout()
    drawing.dbu = placed.dbu
    canvas = drawing.create_cell(top.name)
    layers = {name: drawing.layer(index + 1, 0) for index, (name, _, _) in enumerate(CLASSES)}
    outline = drawing.layer(100, 0)
    canvas.shapes(outline).insert(kdb.Box(top.bbox()))

    for instance in top.each_inst():
        cell_name = placed.cell(instance.cell_index).name
        if cell_name.startswith("VIA"):
            continue
        for name, prefixes, _ in CLASSES:
            if cell_name.startswith(prefixes):
                canvas.shapes(layers[name]).insert(instance.bbox())
                break

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(drawing)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    view.add_missing_layers()
    colors = {number + 1: color for number, (_, _, color) in enumerate(CLASSES)}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        color = colors.get(properties.source_layer, 0x000000)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if properties.source_layer in colors else 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = 1200
    view.save_image(picture, int(height * box.width() / box.height()) + 1, height)


main()
