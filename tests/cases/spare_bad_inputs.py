# Bad inputs for scripts/spare_check.py and the spare-flop rule of scripts/floorplan_check.py, made from a
# good spare database, its spare list and chain list; run by openroad -python.
# Usage: openroad -python -exit tests/cases/spare_bad_inputs.py DESIGN.odb SPARES.txt CHAINS.txt FOLDER
# Each line of FOLDER/cases.txt names the check that must reject a case, its database and list, and
# the finding that the check must print.
import os
import sys

import odb

design_path, spares_path, chains_path, folder = sys.argv[1:5]
os.makedirs(folder, exist_ok=True)

listed = []
for line in open(spares_path):
    words = line.split()
    if words and not words[0].startswith("#"):
        listed.append((words[0], words[1], words[2]))
groups = sorted({group for _, _, group in listed})
if len(groups) < 2:
    sys.exit(f"spare_bad_inputs: {spares_path} lists {len(groups)} groups, two are needed")
group = groups[len(groups) // 2]


def spare(prefix):
    """First listed spare of the middle group whose cell starts with prefix."""
    for name, cell, tag in listed:
        if tag == group and cell.startswith(prefix):
            return name, cell
    sys.exit(f"spare_bad_inputs: group {group} has no {prefix} spare")


def case(name, change):
    db = odb.dbDatabase.create()
    odb.read_db(db, design_path)
    block = db.getChip().getBlock()
    finding = change(block)
    odb.write_db(db, os.path.join(folder, name + ".odb"))
    odb.dbDatabase.destroy(db)
    return finding


def destroy(inst):
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)


def remove_one(block):
    name, cell = spare("NAND2")
    destroy(block.findInst(name))
    return f"spare {name} ({cell}) is not in the design"


# The kit's libraries are in the database, so the larger inverter is there to swap in
def resize_one(block):
    name, cell = spare("INVx1")
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    if not inst.swapMaster(block.getDataBase().findMaster("INVx2_ASAP7_75t_L")):
        sys.exit(f"spare_bad_inputs: {name} could not be resized")
    inst.setDoNotTouch(True)
    return f"spare {name} is a INVx2_ASAP7_75t_L, the list has {cell}"


# The spare's output joins the net of a functional NAND2 output
def use_output(block):
    name, _ = spare("NOR2")
    target = next(inst.findITerm("Y").getNet() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("NAND2") and not inst.getName().startswith("spare_")
                  and inst.findITerm("Y").getNet() is not None)
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    inst.findITerm("Y").connect(target)
    inst.setDoNotTouch(True)
    return f"spare output {name}/Y drives net {target.getName()}"


def remove_kind(block):
    kind = spare("XNOR2")[1]
    for name, cell, _ in listed:
        if cell == kind:
            destroy(block.findInst(name))
    return f"kind {kind}: no spare in the design"


def clock_flop(block):
    name, _ = spare("SDFH")
    clock = block.findInst(name).findITerm("CLK")
    clock.disconnect()
    clock.connect(block.findNet("clk"))
    return f"spare flop {name} is clocked from clk"


def database(name):
    return os.path.join(folder, name + ".odb")


cases = [("spare", database("spare_removed"), spares_path, case("spare_removed", remove_one)),
         ("spare", database("spare_resized"), spares_path, case("spare_resized", resize_one)),
         ("spare", database("spare_output_used"), spares_path, case("spare_output_used", use_output)),
         ("spare", database("spare_kind_removed"), spares_path, case("spare_kind_removed", remove_kind)),
         ("floorplan", database("spare_flop_clocked"), chains_path, case("spare_flop_clocked", clock_flop))]

# Chain list with the group's spare flop added to the end of the last chain
flop = spare("SDFH")[0]
chains_bad = os.path.join(folder, "chains_with_spare.txt")
with open(chains_bad, "w") as out:
    out.write(open(chains_path).read().rstrip("\n") + "\n" + flop + "\n")
cases.append(("floorplan", design_path, chains_bad, f"spare flop {flop} is in a scan chain"))

with open(os.path.join(folder, "cases.txt"), "w") as out:
    for fields in cases:
        out.write("\t".join(fields) + "\n")
print(f"spare_bad_inputs: {len(cases)} cases from group {group} in {folder}")
