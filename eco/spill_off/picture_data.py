# Geometry of the area the spill-off change touches, written as JSON for eco/spill_off/picture.py, run by
# openroad -no_init -exit -python eco/spill_off/picture_data.py [--no-wires] DB SPARES_USED CHANGED_NETS OUT_JSON
import argparse
import json
import os
import re
import sys

import odb


def fail(message):
    print(f"picture data: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(prog="picture_data.py")
parser.add_argument("database")
parser.add_argument("spares_used")
parser.add_argument("changed_nets")
parser.add_argument("out_json")
# Only for a trial on the placed database, where the changed nets have not been routed yet
parser.add_argument("--no-wires", action="store_true")
arguments = parser.parse_args()
for path in (arguments.database, arguments.spares_used, arguments.changed_nets):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Used spares and changed nets from the change's own lists
roles = {}
with open(arguments.spares_used) as file:
    for number, line in enumerate(file, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"g\d+", fields[2]):
            fail(f"{arguments.spares_used} line {number} is not 'instance cell group function': {line.strip()}")
        name, cell, group, function = fields
        if function.startswith("gate_"):
            role = "gate"
        elif function.startswith("enable"):
            role = "enable"
        else:
            fail(f"{arguments.spares_used} line {number} has a function of neither the gates nor the enable: "
                 f"{function}")
        roles[name] = {"cell": cell, "group": group, "function": function, "role": role}
changed = []
with open(arguments.changed_nets) as file:
    for line in file:
        if line.strip() and not line.startswith("#"):
            changed.append(line.strip())
if not roles:
    fail(f"{arguments.spares_used} lists no spare cell")
if not changed:
    fail(f"{arguments.changed_nets} lists no net")

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
physical_types = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(rect):
    return [(rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2]


# Registers of the change and the spares, by name
gated = {}
threshold = {}
used = {}
spare_groups = {}
for inst in block.getInsts():
    name = inst.getName()
    flag = re.match(r"u_core_select\.stage_a_spill_(plain|after_hit)\\\[(\d)\\\]", name)
    bit = re.match(r"spill\\\[(\d)\\\]", name)
    spare = re.match(r"spare_g(\d+)_", name)
    if flag:
        gated[f"{flag.group(1)} {flag.group(2)}"] = box(inst.getBBox())
    elif bit:
        threshold[bit.group(1)] = box(inst.getBBox())
    elif spare:
        spare_groups.setdefault(f"g{spare.group(1)}", []).append(box(inst.getBBox()))
        if name in roles:
            if inst.getMaster().getName() != roles[name]["cell"]:
                fail(f"{name} is a {inst.getMaster().getName()} in the database and a {roles[name]['cell']} "
                     "in the list")
            used[name] = dict(roles[name], box=box(inst.getBBox()))
missing = sorted(set(roles) - set(used))
if missing:
    fail(f"{len(missing)} used spares not in {arguments.database}, first {missing[0]}")
if len(gated) != 16 or len(threshold) != 6:
    fail(f"found {len(gated)} flag registers and {len(threshold)} threshold registers, expected 16 and 6")

# Window around every cell of the change
margin = 5 * dbu
marked = [item["box"] for item in used.values()] + list(gated.values()) + list(threshold.values())
window = [min(rect[0] for rect in marked) - margin, min(rect[1] for rect in marked) - margin,
          max(rect[2] for rect in marked) + margin, max(rect[3] for rect in marked) + margin]

# Cells and macros in the window
cells = []
unused = []
macros = []
for inst in block.getInsts():
    rect = box(inst.getBBox())
    if not overlaps(rect, window):
        continue
    master = inst.getMaster()
    if master.isBlock():
        macros.append({"name": inst.getName(), "box": rect})
    elif master.getType() in physical_types or re.match(r"(DECAP|FILLER|TAPCELL)", master.getName()):
        continue
    elif inst.getName().startswith("spare_g") and inst.getName() not in used:
        unused.append(rect)
    else:
        cells.append(rect)

# Wiring of the changed nets by layer, vias by the upper layer they reach
wires = {}
vias = {}
lines = []
unwired = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} not in {arguments.database}")
    shapes = 0
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    vias.setdefault(via.getTopLayer().getName(), []).append(box(shape))
                else:
                    wires.setdefault(shape.getTechLayer().getName(), []).append(box(shape))
                shapes += 1
    for special in net.getSWires():
        for shape in special.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                vias.setdefault(via.getTopLayer().getName(), []).append(box(shape))
            else:
                wires.setdefault(shape.getTechLayer().getName(), []).append(box(shape))
            shapes += 1
    if shapes == 0:
        unwired.append(name)

    # Before routing, each changed net is drawn from its driver to every load
    if arguments.no_wires:
        drivers = [centre(box(term.getInst().getBBox())) for term in net.getITerms() if term.isOutputSignal()]
        loads = [centre(box(term.getInst().getBBox())) for term in net.getITerms() if term.isInputSignal()]
        if drivers:
            lines.extend(drivers[0] + load for load in loads)
if unwired and not arguments.no_wires:
    fail(f"{len(unwired)} of {len(changed)} changed nets have no wire, first {unwired[0]}")

layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0]
with open(arguments.out_json, "w") as file:
    json.dump({"database": arguments.database, "dbu": dbu, "window": window, "layers": layer_order,
               "cells": cells, "unused_spares": unused, "macros": macros,
               "used_spares": [dict(item, name=name) for name, item in sorted(used.items())],
               "gated": [{"name": key, "box": rect} for key, rect in sorted(gated.items())],
               "threshold": [{"name": key, "box": rect} for key, rect in sorted(threshold.items())],
               "wires": wires, "vias": vias, "lines": lines,
               "changed_nets": len(changed), "unwired": unwired, "no_wires": arguments.no_wires}, file)

width = (window[2] - window[0]) / dbu
height = (window[3] - window[1]) / dbu
groups = {item["group"] for item in used.values()}
shape_counts = ", ".join(f"{layer} {len(wires.get(layer, []))}/{len(vias.get(layer, []))}"
                         for layer in layer_order if layer in wires or layer in vias)
print(f"picture data: window {width:.1f} x {height:.1f} um at ({window[0] / dbu:.1f}, {window[1] / dbu:.1f}), "
      f"{len(cells)} cells, {len(used)} used and {len(unused)} unused spares in {len(groups)} groups, "
      f"{len(macros)} macros, {len(changed)} changed nets with {len(changed) - len(unwired)} wired")
print(f"picture data: wire/via shapes by layer: {shape_counts or 'none'}")
above = [layer for layer in layer_order[layer_order.index("M4") + 1:] if layer in wires or layer in vias]
if above:
    print(f"picture data: changed nets reach above M4 on {', '.join(above)}")
