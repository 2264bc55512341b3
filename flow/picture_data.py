# Geometry for the layout pictures, read from a database and written as JSON for flow/picture.py, run by
# openroad -no_init -exit -python flow/picture_data.py DB OUT_JSON
import json
import re
import sys
from collections import deque

import numpy
import odb

db_file, out_file = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()

units = [
    ("lookup", r"u_lookup\."),
    ("context update", r"u_ctx_update\."),
    ("pending store", r"u_pending\."),
    ("release", r"u_release\."),
    ("core selector", r"u_core_select\."),
    ("dispatch", r"u_dispatch\."),
    ("registers and APB", r"u_regs\.|u_counters\.|u_apb_|apb_"),
]
unit_pattern = [(unit, re.compile(pattern)) for unit, pattern in units]
physical_types = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
# Nets wider than this (resets, scan enables) would carry one unit's colour across the whole die
fanout_limit = 24


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def centre(rect):
    return [(rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2]


def is_clock(net):
    return net is not None and net.getSigType() == "CLOCK"


# Macros by role
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    if "pending" in name:
        role = "pending store"
    elif master.getName().startswith("fakeram"):
        role = "handler table"
    else:
        role = "context"
    macros.append({"name": name, "role": role, "box": box(inst.getBBox())})

# Standard cells: spares, clock cells, then units by name
cells = {}
spares = []
unit_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in physical_types or re.match(r"(DECAP|FILLER|TAPCELL)", name):
        continue
    cells[inst.getId()] = inst
    spare = re.match(r"spare_g(\d+)_", inst.getName())
    if spare:
        unit_of[inst.getId()] = "spare"
        spares.append({"group": int(spare.group(1)), "box": box(inst.getBBox())})
    elif any(is_clock(term.getNet()) for term in inst.getITerms() if term.isOutputSignal()):
        unit_of[inst.getId()] = "clock tree"
    else:
        for unit, pattern in unit_pattern:
            if pattern.match(inst.getName()):
                unit_of[inst.getId()] = unit
                break

# Cells without a unit in their name take the unit of the nearest named cell along the signal nets
neighbours = {}
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "RESET", "SCAN", "TIEOFF") or net.getITermCount() > fanout_limit:
        continue
    ids = [term.getInst().getId() for term in net.getITerms() if term.getInst().getId() in cells]
    for inst_id in ids:
        neighbours.setdefault(inst_id, []).extend(ids)
queue = deque(inst_id for inst_id, unit in unit_of.items() if unit not in ("spare", "clock tree"))
while queue:
    inst_id = queue.popleft()
    for other in neighbours.get(inst_id, []):
        if other not in unit_of:
            unit_of[other] = unit_of[inst_id]
            queue.append(other)

cell_boxes = {}
for inst_id, inst in cells.items():
    cell_boxes.setdefault(unit_of.get(inst_id, "other"), []).append(box(inst.getBBox()))

# Clock nets as routed wires, or as lines from each driver to its loads before routing; nets that feed
# clock buffers are kept apart from the leaf nets that feed flops and macros
clock = {"tree": {"wires": [], "lines": []}, "leaf": {"wires": [], "lines": []}}
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if not is_clock(net):
        continue
    loads = [term.getInst() for term in net.getITerms() if term.isInputSignal()]
    level = clock["tree" if any(unit_of.get(inst.getId()) == "clock tree" for inst in loads) else "leaf"]
    wire = net.getWire()
    if wire is not None:
        points = {}
        last = None
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if last is not None and point != last:
                    level["wires"].append(last + point)
                last = point
                points[decoder.getJunctionId()] = point
            elif operation == odb.dbWireDecoder.PATH:
                last = None
            elif operation in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                last = points.get(decoder.getJunctionValue())
            operation = decoder.next()
    for swire in net.getSWires():
        level["wires"].extend(box(sbox) for sbox in swire.getWires() if not sbox.isVia())
    sources = [centre(term.getInst().getBBox()) for term in net.getITerms() if term.isOutputSignal()] + \
        [centre(port.getBBox()) for port in net.getBTerms() if port.getIoType() == "INPUT"]
    if wire is None and not net.getSWires() and sources:
        level["lines"].extend(sources[0] + centre(inst.getBBox()) for inst in loads)

# Global route usage over capacity per gcell, summed over the layers the router used. The router
# counts tracks lost to blockages and layer adjustments as used, so a free gcell does not read zero.
congestion = None
grid = block.getGCellGrid()
if grid is not None:
    layers = [layer for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0]
    columns = range(len(grid.getGridX()))
    rows = range(len(grid.getGridY()))
    capacity = numpy.array([[[grid.getCapacity(layer, x, y) for x in columns] for y in rows] for layer in layers])
    usage = numpy.array([[[grid.getUsage(layer, x, y) for x in columns] for y in rows] for layer in layers])
    routed = capacity.sum(axis=(1, 2)) > 0
    total = capacity.sum(axis=0)
    ratio = numpy.round(usage.sum(axis=0) / numpy.maximum(total, 1), 3)
    if routed.any():
        congestion = {"layers": [layer.getName() for layer, used in zip(layers, routed) if used],
                      "x": list(grid.getGridX()) + [block.getDieArea().xMax()],
                      "y": list(grid.getGridY()) + [block.getDieArea().yMax()],
                      "ratio": numpy.where(total > 0, ratio, -1).tolist()}

die = [[point.getX(), point.getY()] for point in block.getDieAreaPolygon().getPoints()]
with open(out_file, "w") as file:
    json.dump({"database": db_file, "dbu": block.getDbUnitsPerMicron(), "die": die, "macros": macros,
               "cells": cell_boxes, "spares": spares, "clock": clock,
               "congestion": congestion}, file)
counts = ", ".join(f"{unit} {len(boxes)}" for unit, boxes in sorted(cell_boxes.items()))
print(f"picture data: {len(macros)} macros, cells {counts}, {len(spares)} spares, "
      f"clock wire segments {len(clock['tree']['wires'])} tree and {len(clock['leaf']['wires'])} leaf, "
      f"clock lines {len(clock['tree']['lines'])} tree and {len(clock['leaf']['lines'])} leaf, "
      f"congestion grid {'kept' if congestion else 'not in the database'}")
