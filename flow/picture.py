# Layout pictures for the README and the run records, run by
# klayout -zz -rd in_layout=FILE -rd out_png=PNG [-rd width=PIXELS] -r flow/picture.py  (DEF or GDS as drawn)
# klayout -zz -rd in_data=JSON -rd kind=cells|congestion [-rd title=TEXT] -rd out_png=PNG -r flow/picture.py
# with JSON written by flow/picture_data.py
import json
import os

import pya

settings = globals()
size = int(settings.get("width", "1200"))
out_png = settings["out_png"]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def gds_picture(in_layout):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = pya.Technology()
    tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + \
        [os.path.abspath(f"build/flow/lib/asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")] + \
        [os.path.join(kit, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram7_64x256")]
    options.lefdef_config.read_lef_with_def = False
    # Cells are drawn from their LEF, which has no layout of the transistors
    options.lefdef_config.macro_resolution_mode = 1
    view.load_layout(in_layout, options, True)
    view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
    view.add_missing_layers()
    view.max_hier()
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(out_png, size, int(size * 0.75))


if "in_layout" in settings:
    gds_picture(settings["in_layout"])
    print(f"picture: {out_png}")
    raise SystemExit

with open(settings["in_data"]) as file:
    data = json.load(file)
kind = settings["kind"]
layout = pya.Layout()
layout.dbu = 1 / data["dbu"]
top = layout.create_cell("picture")
um = data["dbu"]
die = pya.Polygon([pya.Point(x, y) for x, y in data["die"]])
die_box = die.bbox()
layers = []


def layer(name, fill):
    number = len(layers) + 1
    layers.append((number, name, fill))
    return layout.layer(number, 0, name)


def text(index, string, x, y, height_um, halign=pya.HAlign.HAlignLeft):
    label = pya.Text(string, pya.Trans(int(x), int(y)), int(height_um * um), 0)
    label.halign = halign
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(index).insert(label)


def boxes(index, rects):
    shapes = top.shapes(index)
    for rect in rects:
        shapes.insert(pya.Box(*rect))


def lines(index, segments, width):
    shapes = top.shapes(index)
    for x0, y0, x1, y1 in segments:
        shapes.insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], width))


# Legend in the notch of the L, one row per entry
legend_x = max(x for x, y in data["die"] if y == die_box.top) + int(4 * um)
legend_y = die_box.top - int(4 * um)
# Text goes on a layer of its own, drawn last so that fills never hide it
text_layer = layout.layer(100, 0, "text")
legend_rows = []


def legend(index, name):
    legend_rows.append((index, name))


# Cells by unit, clock tree and spares
unit_colours = {
    "lookup": "#1f77b4", "context update": "#17becf", "pending store": "#2ca02c", "release": "#ff7f0e",
    "core selector": "#9467bd", "dispatch": "#d62728", "registers and APB": "#8c564b", "other": "#c8c8c8",
}
macro_colours = {"context": "#dbe9f6", "pending store": "#dff2df", "handler table": "#fbe3d0"}
if kind == "cells":
    for unit, colour in unit_colours.items():
        index = layer(unit, colour)
        boxes(index, data["cells"].get(unit, []))
        legend(index, unit if unit != "other" else "no unit (ties, wide-net buffers)")

    # Leaf nets in grey, so that the buffer tree above them stays readable
    leaf = layer("clock leaf nets", "#8c8c8c")
    tree = layer("clock tree", "#000000")
    boxes(tree, data["cells"].get("clock tree", []))
    for index, level, width in ((leaf, "leaf", 0.1), (tree, "tree", 0.25)):
        lines(index, data["clock"][level]["wires"], int(width * um))
        lines(index, data["clock"][level]["lines"], int(width * um))
    routed = "routed wires" if data["clock"]["tree"]["wires"] else "driver to load"
    legend(tree, f"clock buffers and tree ({routed})")
    legend(leaf, "clock to flops and macros")

    spare = layer("spare cells", "#ff00ff")
    boxes(spare, data["cells"].get("spare", []))
    groups = {}
    for item in data["spares"]:
        groups.setdefault(item["group"], []).append(item["box"])
    marker = int(1.2 * um)
    for group, rects in sorted(groups.items()):
        x = sum(rect[0] for rect in rects) // len(rects)
        y = sum(rect[1] for rect in rects) // len(rects)
        top.shapes(spare).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))
        text(text_layer, str(group), x + marker + int(0.4 * um), y, 2.0)
    legend(spare, f"spare groups, numbered ({len(groups)})")

# Global route usage over capacity per gcell, where the die is free of macros
congestion_bins = [(0.5, "#ffffcc"), (0.6, "#ffeda0"), (0.7, "#fed976"), (0.8, "#feb24c"), (0.9, "#fd8d3c"),
                   (0.95, "#fc4e2a"), (1.0, "#e31a1c"), (float("inf"), "#4d004b")]
if kind == "congestion":
    grid = data["congestion"]
    if grid is None:
        raise RuntimeError(f"{settings['in_data']} holds no global route grid")
    macro_region = pya.Region([pya.Box(*macro["box"]) for macro in data["macros"]])
    bin_layers = []
    low = 0.0
    for high, colour in congestion_bins:
        name = f"{low:.2f} to {high:.2f}" if high != float("inf") else f"over {low:.2f}"
        bin_layers.append((high, layer(name, colour)))
        low = high
    for _, index in reversed(bin_layers):
        legend(index, layout.get_info(index).name)
    worst = 0.0
    for row, ratios in enumerate(grid["ratio"]):
        for column, ratio in enumerate(ratios):
            if ratio < 0:
                continue
            cell = pya.Box(grid["x"][column], grid["y"][row], grid["x"][column + 1], grid["y"][row + 1])
            if not die.inside(cell.center()) or not macro_region.interacting(pya.Region(cell)).is_empty():
                continue
            worst = max(worst, ratio)
            index = next(index for high, index in bin_layers if ratio <= high)
            top.shapes(index).insert(cell)

# Macros by role, die and macro outlines on top
frames = layer("outlines", "#000000")
for role, colour in macro_colours.items():
    index = layer(role, colour if kind == "cells" else "#e8e8e8")
    macros = [macro for macro in data["macros"] if macro["role"] == role]
    boxes(index, [macro["box"] for macro in macros])
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        top.shapes(frames).insert(pya.Path([pya.Point(x, y) for x, y in
                                            ((x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0))], int(0.25 * um)))
        narrow = x1 - x0 < 12 * um
        text(text_layer, role.replace(" ", "\n") if narrow else role, (x0 + x1) // 2, (y0 + y1) // 2, 2.0,
             pya.HAlign.HAlignCenter)
    if kind == "cells":
        legend(index, f"{role} macro")
corners = list(die.each_point_hull())
top.shapes(frames).insert(pya.Path(corners + corners[:1], int(0.5 * um)))

# Legend rows and title
row_height = int(3.2 * um)
if kind == "congestion":
    layer_range = grid["layers"][0] + " to " + grid["layers"][-1]
    text(text_layer, "global route usage over capacity,", legend_x, legend_y, 2.0)
    text(text_layer, f"{layer_range} summed, blocked tracks as used", legend_x, legend_y - row_height, 2.0)
    text(text_layer, f"highest outside macros {worst:.2f}", legend_x, legend_y - 2 * row_height, 2.0)
    legend_y -= 3 * row_height
for number, (index, name) in enumerate(legend_rows):
    y = legend_y - number * row_height
    top.shapes(index).insert(pya.Box(legend_x, y - int(1.0 * um), legend_x + int(2.0 * um), y + int(1.0 * um)))
    text(text_layer, name, legend_x + int(3.0 * um), y, 2.0)
text(text_layer, settings.get("title", data["database"]), die_box.left, die_box.bottom - int(3 * um), 2.2)

view.show_layout(layout, False)
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
# The text layer's frame colour marks each text origin with a dot, so it is the background colour
for number, name, fill in layers + [(100, "text", "#ffffff")]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(fill[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die_box.enlarged(int(4 * um), int(6 * um)).to_dtype(layout.dbu))
height = int(size * (die_box.height() + 12 * um) / (die_box.width() + 8 * um))
view.save_image(out_png, size, height)
print(f"picture: {out_png}")
