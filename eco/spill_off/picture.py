# Picture of the spill-off change, run by
# klayout -zz -rd in_data=JSON [-rd title=TEXT] -rd out_png=PNG [-rd width=PIXELS] -r eco/spill_off/picture.py
# with JSON written by eco/spill_off/picture_data.py
import json
import math

import pya

settings = globals()
size = int(settings.get("width", "1200"))
out_png = settings["out_png"]
with open(settings["in_data"]) as file:
    data = json.load(file)

layout = pya.Layout()
layout.dbu = 1 / data["dbu"]
top = layout.create_cell("picture")
um = data["dbu"]
window = pya.Box(*data["window"])
# Sizes follow the window, so that text and markers read the same at any extent
unit = max(window.width(), window.height()) / 60
layers = []


def layer(name, fill, frame=None, line_width=1):
    number = len(layers) + 1
    layers.append((number, name, fill, frame or fill, line_width))
    return layout.layer(number, 0, name)


# Text goes on a layer of its own, drawn last so that fills never hide it
text_layer = layout.layer(100, 0, "text")


def text(string, x, y, height, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter):
    label = pya.Text(string, pya.Trans(int(x), int(y)), int(height), 0)
    label.halign = halign
    label.valign = valign
    top.shapes(text_layer).insert(label)


def boxes(index, rects):
    shapes = top.shapes(index)
    for rect in rects:
        shapes.insert(pya.Box(*rect) & window)


legend_rows = []
hollow = set()


def legend(index, name):
    legend_rows.append((index, name))


# Cells, spares and registers
cells = layer("standard cells", "#d9d9d9", "#bdbdbd")
boxes(cells, data["cells"])
legend(cells, "standard cells")
unused = layer("unused spares", "#f7c6f7", "#e08fe0")
boxes(unused, data["unused_spares"])
legend(unused, f"unused spares ({len(data['unused_spares'])})")
roles = (("enable", "enable logic spares", "#ff00ff", "#a000a0"),
         ("gate", "flag gate spares", "#ff7f0e", "#b05000"))
for role, name, fill, frame in roles:
    index = layer(name, fill, frame, 2)
    spares = [item["box"] for item in data["used_spares"] if item["role"] == role]
    boxes(index, spares)
    legend(index, f"{name} ({len(spares)}), ringed")
gated = layer("flag registers", "#ffe14d", "#000000", 2)
boxes(gated, [item["box"] for item in data["gated"]])
legend(gated, f"stage_a_spill flag registers ({len(data['gated'])}), ringed")
threshold = layer("threshold registers", "#8c564b", "#000000", 2)
boxes(threshold, [item["box"] for item in data["threshold"]])
legend(threshold, f"THRESH.spill registers ({len(data['threshold'])}), ringed")
if data["macros"]:
    macro = layer("macros", "#dbe9f6", "#000000", 2)
    boxes(macro, [item["box"] for item in data["macros"]])
    legend(macro, f"macros ({len(data['macros'])})")

# Changed nets by layer; wires are drawn at a visible width, since an 18 nm track is below one pixel
layer_colours = {"M1": "#606060", "M2": "#1f4fff", "M3": "#00a000", "M4": "#00b5c8"}
above_m4 = data["layers"][data["layers"].index("M4") + 1:]
wire_width = int(0.15 * unit)
outside = 0
shown = [name for name in data["layers"] if name in layer_colours and (name != "M1" or name in data["wires"])]
for name in shown + ["above M4"]:
    index = layer(name, layer_colours.get(name, "#e00000"))
    rects = data["wires"].get(name, []) if name != "above M4" else \
        [rect for upper in above_m4 for rect in data["wires"].get(upper, [])]
    vias = data["vias"].get(name, []) if name != "above M4" else \
        [rect for upper in above_m4 for rect in data["vias"].get(upper, [])]
    shapes = top.shapes(index)
    for rect in rects:
        clipped = pya.Box(*rect) & window
        if clipped.empty():
            outside += 1
            continue
        x0, y0, x1, y1 = clipped.left, clipped.bottom, clipped.right, clipped.top
        if x1 - x0 >= y1 - y0:
            points = [pya.Point(x0, (y0 + y1) // 2), pya.Point(x1, (y0 + y1) // 2)]
        else:
            points = [pya.Point((x0 + x1) // 2, y0), pya.Point((x0 + x1) // 2, y1)]
        shapes.insert(pya.Path(points, max(wire_width, min(x1 - x0, y1 - y0))))
    for x0, y0, x1, y1 in vias:
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        if not window.contains(pya.Point(x, y)):
            outside += 1
            continue
        shapes.insert(pya.Box(x - wire_width, y - wire_width, x + wire_width, y + wire_width))
    if name == "above M4":
        legend(index, f"wires and vias above M4 ({len(rects)} and {len(vias)})")
    else:
        legend(index, f"{name} wires ({len(rects)}), vias up to {name} ({len(vias)})")

if data["lines"]:
    flight = layer("changed nets, driver to loads", "#7090f0")
    for x0, y0, x1, y1 in data["lines"]:
        edge = pya.Edge(x0, y0, x1, y1).clipped(window)
        if edge is not None:
            top.shapes(flight).insert(pya.Path([edge.p1, edge.p2], 0))
    legend(flight, "changed nets, driver to each load (not routed)")

# Rings around the registers, which are too small to find by their fill alone
ring = 0.5 * unit
for name, items, colour in (("flag register rings", data["gated"], "#e0b000"),
                            ("threshold register rings", data["threshold"], "#6b3a2e")):
    index = layer(name, colour, colour, 2)
    hollow.add(name)
    for item in items:
        top.shapes(index).insert(pya.Box(*item["box"]).enlarged(int(ring), int(ring)))

# Rings around the used spares of each group, by role
group_boxes = {}
for role, name, colour in (("enable", "enable logic rings", "#ff00ff"), ("gate", "flag gate rings", "#ff7f0e")):
    index = layer(name, colour, colour, 2)
    hollow.add(name)
    spread = {}
    for item in data["used_spares"]:
        if item["role"] == role:
            spread[item["group"]] = spread.get(item["group"], pya.Box()) + pya.Box(*item["box"])
    for group, rect in spread.items():
        rect = rect.enlarged(int(ring), int(ring))
        top.shapes(index).insert(rect)
        group_boxes[group] = group_boxes.get(group, pya.Box()) + rect

# Labels of groups and registers, each moved to the first side where it hits no earlier label
taken = [pya.Box(*item["box"]).enlarged(int(ring), int(ring)) for item in data["gated"] + data["threshold"]]
taken += group_boxes.values()


def place(string, rect, height):
    x0, y0, x1, y1 = rect
    width = len(string) * 1.0 * height
    gap = ring + 0.2 * unit
    spots = [(x1 + gap, (y0 + y1) / 2 - height / 2), (x0 - gap - width, (y0 + y1) / 2 - height / 2),
             ((x0 + x1) / 2 - width / 2, y1 + gap), ((x0 + x1) / 2 - width / 2, y0 - gap - height),
             (x1 + gap, y1 + gap), (x1 + gap, y0 - gap - height), (x0 - gap - width, y1 + gap),
             (x0 - gap - width, y0 - gap - height)]
    # Crowded spots fall back to the right side, shifted by whole rows
    spots += [(x1 + gap, (y0 + y1) / 2 - height / 2 + shift * 1.5 * height)
              for shift in (1, -1, 2, -2, 3, -3)]
    for x, y in spots + spots[:1]:
        spot = pya.Box(int(x), int(y - 0.2 * height), int(x + width), int(y + 1.2 * height))
        if not any(spot.overlaps(other) for other in taken):
            break
    taken.append(spot)
    text(string, x, y + height / 2, height)


for group, rect in sorted(group_boxes.items()):
    place(group, [rect.left, rect.bottom, rect.right, rect.top], 1.3 * unit)
for item in data["threshold"]:
    place(f"spill[{item['name']}]", item["box"], 0.8 * unit)
for item in data["gated"]:
    kind, bit = item["name"].split()
    place(f"{'P' if kind == 'plain' else 'H'}{bit}", item["box"], 0.8 * unit)

# Window frame and axes in um
frame = layer("frame", "#000000")
corners = [window.p1, pya.Point(window.right, window.bottom), window.p2, pya.Point(window.left, window.top)]
top.shapes(frame).insert(pya.Path(corners + corners[:1], int(0.1 * unit)))
window_um = [value / um for value in data["window"]]
step = next(step for step in (1, 2, 5, 10, 20, 50) if (window_um[2] - window_um[0]) / step <= 12)
tick = 0.8 * unit
for value in range(math.ceil(window_um[0] / step) * step, int(window_um[2]) + 1, step):
    x = int(value * um)
    top.shapes(frame).insert(pya.Path([pya.Point(x, window.bottom), pya.Point(x, window.bottom - tick)],
                                      int(0.1 * unit)))
    text(str(value), x, window.bottom - 1.2 * tick, 1.0 * unit, pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop)
for value in range(math.ceil(window_um[1] / step) * step, int(window_um[3]) + 1, step):
    y = int(value * um)
    top.shapes(frame).insert(pya.Path([pya.Point(window.left, y), pya.Point(window.left - tick, y)],
                                      int(0.1 * unit)))
    text(str(value), window.left - 1.3 * tick, y, 1.0 * unit, pya.HAlign.HAlignRight)
text("um", window.left - 2.5 * unit, window.bottom - 1.2 * tick, 1.0 * unit, pya.HAlign.HAlignRight,
     pya.VAlign.VAlignTop)

# Legend rows right of the window, then a scale bar
legend_x = window.right + 3 * unit
legend_y = window.top - unit
row_height = 2.0 * unit
for number, (index, name) in enumerate(legend_rows):
    y = legend_y - number * row_height
    top.shapes(index).insert(pya.Box(int(legend_x), int(y - 0.6 * unit), int(legend_x + 1.6 * unit),
                                     int(y + 0.6 * unit)))
    text(name, legend_x + 2.4 * unit, y, 1.0 * unit)
y = legend_y - (len(legend_rows) + 0.5) * row_height
notes = ["P<k>, H<k>: stage_a_spill_plain[k],", "stage_a_spill_after_hit[k]; gNN: spare group"]
if outside:
    notes.append(f"{outside} wire and via shapes outside the window")
if data["no_wires"]:
    notes.append(f"trial before routing, {data['changed_nets']} changed nets")
for line in notes:
    text(line, legend_x, y, 1.0 * unit)
    y -= 1.6 * unit
scale = step * um
y -= unit
top.shapes(frame).insert(pya.Box(int(legend_x), int(y - 0.2 * unit), int(legend_x + scale), int(y + 0.2 * unit)))
text(f"{step} um", legend_x + scale + 0.8 * unit, y, 1.0 * unit)
legend_right = legend_x + 2.4 * unit + max(len(name) for index, name in legend_rows) * 0.95 * unit + unit

# Title under the axis
title = settings.get("title", data["database"])
text(title, window.left, window.bottom - 4.2 * unit, 1.4 * unit, pya.HAlign.HAlignLeft, pya.VAlign.VAlignTop)
text(f"window {window_um[0]:.1f} to {window_um[2]:.1f} um by {window_um[1]:.1f} to {window_um[3]:.1f} um; "
     f"{data['database']}", window.left, window.bottom - 6.6 * unit, 1.0 * unit, pya.HAlign.HAlignLeft,
     pya.VAlign.VAlignTop)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
# The text layer's frame colour marks each text origin with a dot, so it is the background colour
for number, name, fill, outline, line_width in layers + [(100, "text", "#ffffff", "#ffffff", 1)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.width = line_width
    properties.dither_pattern = 1 if name in hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
picture = pya.Box(int(window.left - 5 * unit), int(window.bottom - 9 * unit), int(legend_right),
                  int(window.top + 2 * unit))
view.zoom_box(picture.to_dtype(layout.dbu))
view.save_image(out_png, size, int(size * picture.height() / picture.width()))
print(f"picture: {out_png}")
