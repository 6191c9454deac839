# ============================================================================
# picture.py : layout picture of a stage, rendered by KLayout
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

def_path = globals().get("def")
png_path = globals().get("png")
shown = globals().get("layers", "OUTLINE").split()
if not def_path or not png_path:
    raise RuntimeError("picture: run under klayout -zz with -rd def=FILE -rd png=FILE")
if not os.path.isfile(def_path):
    raise RuntimeError(f"picture: missing {def_path}")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"

layout = db.Layout()
layout.read(def_path, options)

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()

# Only the chosen layers are drawn, the rest hides the floorplan.
found = set()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split("@")[0].split(" ")[0]
    base = name.split(".")[0]
    keep = name in shown or base in shown
    node.visible = keep
    if keep:
        found.add(name)
        node.dither_pattern = 1
    layer.next()
if not found:
    raise RuntimeError(f"picture: none of the layers {shown} in {def_path}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Cells without a drawn layer would show as frames with their names.
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1600, 1000)
if not os.path.isfile(png_path):
    raise RuntimeError(f"picture: KLayout wrote no {png_path}")
print(f"picture: {png_path} with layers {sorted(found)}")
