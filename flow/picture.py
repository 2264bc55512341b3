# Layout picture of a DEF or GDS for the run records, run by
# klayout -zz -rd in_layout=FILE -rd out_png=PNG [-rd width=PIXELS] -r flow/picture.py
import os

import pya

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

view = pya.LayoutView()
view.load_layout(in_layout, options, True)  # noqa: F821, set by -rd
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
size = int(globals().get("width", "900"))
view.save_image(out_png, size, int(size * 0.75))  # noqa: F821
print(f"picture: {out_png}")  # noqa: F821
