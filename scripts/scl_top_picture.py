import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]

# CELL CLASSES
# Each class is drawn on a layer of its own, in the first class whose prefix matches. Partitions are drawn as
# outlines, so that the channels and the top strip stand out.
CLASSES = [
    ("partition", ("scl_stripe",), 0xc8c8c8),
    ("sram", ("fakeregfile",), 0x606060),
    ("tap", ("TAPCELL",), 0x404040),
    ("flop", ("SDF", "DFF"), 0x3060ff),
    ("clock", ("ICG", "CKINV"), 0xff3030),
    ("buffer", ("BUF", "HB", "INV"), 0x30c030),
    ("logic", ("",), 0xe0b040),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--stripe-lef", required=True)
    parser.add_argument("--height", type=int, default=700)
    args = parser.parse_args()

    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(KIT_LEF, name) for name in LEFS] + [args.stripe_lef]
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    placed = kdb.Layout()
    placed.read(args.def_file, options)
    top = placed.top_cell()

    # KLayout takes no macro from the partition's abstract, so its outline comes from the LEF's SIZE.
    with open(args.stripe_lef) as lef:
        width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
    partition = kdb.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu))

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
                box = partition.transformed(instance.trans) if name == "partition" else instance.bbox()
                canvas.shapes(layers[name]).insert(box)
                break

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(True)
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
    view.save_image(args.picture, int(args.height * box.width() / box.height()) + 1, args.height)


main()
