# ============================================================================
# picture.py : layout picture with macros and units in colour
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

def_path = globals().get("def")
png_path = globals().get("png")
width = int(globals().get("width", "800"))
if not def_path or not png_path:
    raise RuntimeError("picture: run under klayout -zz with -rd def=FILE -rd png=FILE")
if not os.path.isfile(def_path):
    raise RuntimeError(f"picture: missing {def_path}")
if os.path.exists(png_path):
    os.remove(png_path)

# ----------------------------------------------------------------------------
# Colour key
# ----------------------------------------------------------------------------

# Instance-name prefixes, first match wins. Most combinational cells lost
# their hierarchy in synthesis, so only named cells show their unit.
units = [
    ("u_resid_half.u_coef_in",    "coef_in",         "#e6194b"),
    ("u_resid_half.u_iq",         "iq",              "#f58231"),
    ("u_resid_half.u_dc_xform",   "dc_xform",        "#d4a017"),
    ("u_resid_half.u_itx4",       "itx4",            "#9a6324"),
    ("u_resid_half.u_itx8",       "itx8",            "#f032e6"),
    ("u_resid_half.u_resid_fifo", "resid_fifo",      "#808000"),
    ("u_resid_half.u_resid_buf",  "resid_buf",       "#ff9fb5"),
    ("u_recon_half.u_neighbor",   "neighbor",        "#3cb44b"),
    ("u_recon_half.u_intra_pred", "intra_pred",      "#42d4f4"),
    ("u_recon_half.u_above_mem",  "above_mem",       "#4363d8"),
    ("u_recon_half.u_inter_buf",  "inter_buf",       "#469990"),
    ("u_recon_half.",             "recon_half rest", "#9fd02a"),
    ("u_regs.",                   "regs",            "#911eb4"),
    ("u_reg_port.",               "reg_port",        "#c080ff"),
]
macros = {"fakeram7_128x64": "#1a1a80", "fakeregfile_128x64": "#8b0000"}
clock_prefixes = ("clkbuf", "clkload", "clkinv", "macro_clock")
clock = ("clock tree", "#606060")
unnamed = ("other cells", "#dadada")
physical = ("FILLER", "TAPCELL", "DECAP")

# ----------------------------------------------------------------------------
# Read the placement
# ----------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"

# Wires, pins and labels are too dense to show and slow to read.
for option in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
               "blockages", "labels", "lef_labels", "fills"):
    setattr(config, "produce_" + option, False)

source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Sort the cells by colour
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = source.dbu
picture = layout.create_cell(top.name)
keys = [(label, colour) for _, label, colour in units] + [unnamed, clock]
keys += list(macros.items())
layers = {label: layout.layer(index, 0) for index, (label, _) in enumerate(keys)}

named = 0
counts = dict.fromkeys(layers, 0)
for instance in top.each_inst():
    name = instance.property("name")
    master = instance.cell.name
    if name is None or master.startswith(physical):
        continue
    named += 1
    if master in macros:
        label = master
    elif name.startswith(clock_prefixes):
        label = clock[0]
    else:
        label = next((label for prefix, label, _ in units if name.startswith(prefix)), unnamed[0])
    picture.shapes(layers[label]).insert(instance.bbox())
    counts[label] += 1

if named == 0:
    raise RuntimeError(f"picture: no instance names in {def_path}")
if sum(counts[label] for _, label, _ in units) == 0:
    raise RuntimeError(f"picture: no cell of a named unit in {def_path}")

# ----------------------------------------------------------------------------
# Die outline, title and legend
# ----------------------------------------------------------------------------

die = top.bbox()
outline = layout.layer(100, 0)
text = layout.layer(101, 0)
picture.shapes(outline).insert(db.Box(die.left, die.bottom, die.right, die.top))

font = db.TextGenerator.default_generator()
size = 5.0
step = int(die.height() / (len(keys) + 2))
swatch = int(step * 0.7)
column = die.right + int(6 / layout.dbu)


def write(string, x, y, layer, scale=1.0):
    glyphs = font.text(string, layout.dbu, size * scale, False, 0.08 * scale)
    picture.shapes(layer).insert(glyphs.moved(x, y))


stage = os.path.splitext(os.path.basename(def_path))[0]
write(f"{top.name} {stage}", column, die.top - int(size * 0.8 / layout.dbu), text, 1.2)
for row, (label, _) in enumerate(keys):
    y = die.top - (row + 2) * step
    picture.shapes(layers[label]).insert(db.Box(column, y, column + swatch, y + swatch))
    write(label, column + int(swatch * 1.4), y, text)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, pattern=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


# Later layers are drawn over earlier ones.
show(layers[unnamed[0]], unnamed[1], unnamed[1])
for _, label, colour in units:
    show(layers[label], colour, colour)
show(layers[clock[0]], clock[1], clock[1])
for label, colour in macros.items():
    show(layers[label], colour, "#000000")
show(outline, "#ffffff", "#808080", 1)
show(text, "#000000", "#000000")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

area = picture.bbox().enlarged(int(3 / layout.dbu), int(3 / layout.dbu))
height = round(width * area.height() / area.width())
view.save_image_with_options(png_path, width, height, 0, 3, 0, area.to_dtype(layout.dbu), False)
if not os.path.isfile(png_path):
    raise RuntimeError(f"picture: KLayout wrote no {png_path}")
print(f"picture: {png_path}, {width} x {height} pixels")
for label, count in counts.items():
    print(f"  {label:<20} {count:>7}")
