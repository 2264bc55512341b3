# Diagnostic, not part of the build: compares the decoded wire opcodes of each net in route_wiring.json
# with the same net in a database (junction ids renumbered in order of appearance), to show that the
# splice writes what the router wrote.   openroad -no_init -exit -python eco/spill_off/ops_compare.py DB JSON
import json, odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
wiring = json.load(open(sys.argv[2]))
names = ["path","junction","short","vwire","point","point_ext","via","tech_via","rect","iterm","bterm","rule"]
same = differ = 0
for rec in wiring["nets"]:
    wire = block.findNet(rec["name"]).getWire()
    d = odb.dbWireDecoder(); d.begin(wire); ops = []; ids = {}
    while (op := d.next()) != odb.dbWireDecoder.END_DECODE:
        k = names[op]
        if k == "path": ops.append(["path", d.getLayer().getName(), d.getWireType()])
        elif k == "junction": ops.append(["junction", ids.get(d.getJunctionValue()), d.getWireType()])
        elif k == "point": ids[d.getJunctionId()] = len(ids); ops.append(["point", *d.getPoint()])
        elif k == "point_ext": ids[d.getJunctionId()] = len(ids); ops.append(["point_ext", *d.getPoint_ext()])
        elif k == "tech_via": ids[d.getJunctionId()] = len(ids); ops.append(["tech_via", d.getTechVia().getName()])
        elif k == "via": ids[d.getJunctionId()] = len(ids); ops.append(["via", d.getVia().getName()])
        elif k == "rect":
            i = d.getJunctionId(); ops.append(["rect", *[wire.getData(i + j) for j in range(4)]])
        elif k == "iterm": t = d.getITerm(); ops.append(["iterm", t.getInst().getName(), t.getMTerm().getName()])
        elif k == "bterm": ops.append(["bterm", d.getBTerm().getName()])
        else: ops.append([k])
    ref = []; rids = {}
    for o in rec["ops"]:
        k = o[0]
        if k == "path": ref.append(o)
        elif k == "junction": ref.append(["junction", rids.get(o[1]), o[2]])
        elif k == "point": rids[o[3]] = len(rids); ref.append(o[:3])
        elif k == "point_ext": rids[o[4]] = len(rids); ref.append(o[:4])
        elif k in ("tech_via", "via"): rids[o[2]] = len(rids); ref.append(o[:2])
        else: ref.append(o)
    if ops == ref: same += 1
    else:
        differ += 1
        print("differs:", rec["name"], len(ops), len(ref))
print(f"ops_compare: {same} nets equal, {differ} differ")
sys.exit(1 if differ else 0)
