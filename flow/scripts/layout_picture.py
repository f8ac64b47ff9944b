# Placement picture of a level, from the outlines that picture_boxes.tcl writes:
#   klayout -zz -r layout_picture.py -rd boxes=FILE -rd png_file=FILE.png
import klayout.db as db
import klayout.lay as lay

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd", "#e6550d",
           "#31a354", "#756bb1", "#636363", "#fd8d3c"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
numbers = {}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers:
            numbers[kind] = len(layers) + 1
            layers[kind] = layout.layer(numbers[kind], 0, kind)
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
modules = sorted(kind for kind in layers if kind.startswith("cell:"))
for kind, number in sorted(numbers.items(), key=lambda item: item[1]):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.name = kind
    if kind in ("die", "core"):
        props.frame_color = 0x000000 if kind == "die" else 0x999999
        props.dither_pattern = 1
    elif kind == "macro":
        props.frame_color = 0x000000
        props.fill_color = 0xd8d8d8
        props.dither_pattern = 0
    elif kind in ("cell:start", "cell:new"):
        # an ECO's picture: the start's cells grey, the new ones red
        props.frame_color = props.fill_color = 0xc8c8c8 if kind == "cell:start" else 0xd62728
        props.dither_pattern = 0
    elif kind == "pin":
        props.frame_color = props.fill_color = 0xff0000
        props.dither_pattern = 0
    else:
        colour = int(palette[modules.index(kind) % len(palette)][1:], 16)
        props.frame_color = props.fill_color = colour
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
with open(png_file + ".legend.txt", "w") as legend:
    for kind in modules:
        legend.write(f"{palette[modules.index(kind) % len(palette)]} {kind[5:]}\n")
