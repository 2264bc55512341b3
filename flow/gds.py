# GDS of baltoro_phs from the final DEF, run by klayout -zz -rd in_def=DEF -rd out_gds=GDS -r flow/gds.py
import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lib_dir = "build/flow/lib"
top = "baltoro_phs"

# The kit's technology and layer map. LEF paths are given absolute, because relative ones would count
# from the DEF's folder and a miss loses the vias with only a warning.
tech = pya.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.abspath(os.path.join(lib_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")) for tag in ("L", "R", "SL")]
lefs += [os.path.join(kit, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram7_64x256")]
for path in lefs:
    if not os.path.exists(path):
        print(f"gds: missing LEF {path}")
        sys.exit(1)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821, set by -rd
top_index = layout.cell(top).cell_index()

# Cells keep only the LEF view until the kit's layouts replace them; vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# Only the top's tree goes out; the macros have no layout in the kit and stay empty black boxes
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in out.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
out.write(out_gds)  # noqa: F821
print(f"gds: {sum(1 for _ in out.each_cell())} cells written to {out_gds}, {errors} errors")
sys.exit(1 if errors else 0)
