# Top layout picture

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file, collector_lef, image_file = sys.argv[1:4]
kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = [os.path.join(kit_lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]

# Name the collector abstract by its full path, because the reader looks up relative paths from
# the DEF's folder
lef_files.append(os.path.abspath(collector_lef))

# Read the DEF with the keep-out and the position fence
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"
placed = kdb.Layout()
placed.read(def_file, options)
top = placed.top_cell()
print(f"layout_image: read {def_file}")

# Take the cell sizes from the abstracts, since the reader draws no outline for a cell
sizes = {}
for lef in lef_files:
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text.read(), re.S | re.M):
            sizes[name] = kdb.DBox(0, 0, float(width), float(height))
if "collector" not in sizes:
    sys.exit(f"layout_image: {collector_lef} has no collector")

# Sort every placed instance into a kind by its cell name
def kind_of(name):
    if name == "collector":
        return "collector"
    if name.startswith("fakeram"):
        return "sram"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"

# Fill, frame and drawing order, lowest first
styles = {
    "die": (0xf7f7f7, 0x606060),
    "keep-out": (0xe8c8c8, 0xa04040),
    "collector": (0xdde4ee, 0x506080),
    "sram": (0xf0c080, 0xa06020),
    "tap": (0xb0b0b0, 0xb0b0b0),
    "logic": (0x40a040, 0x40a040),
    "buffer": (0xd0a000, 0xd0a000),
    "flop": (0x2050b0, 0x2050b0),
    "fence": (0xffffff, 0xd02020),
}
picture = kdb.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(styles)}

# Draw the die, the cells, the keep-out and the fence
# The reader also places every via of the grid as an instance, and those are left out.
canvas.shapes(layers["die"]).insert(top.bbox())
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    kind = kind_of(name)
    canvas.shapes(layers[kind]).insert(instance.dcplx_trans * sizes[name])
    counts[kind] = counts.get(kind, 0) + 1
for name, kind in (("PLACEMENT_BLK", "keep-out"), ("REGIONS", "fence")):
    index = placed.find_layer(kdb.LayerInfo(name))
    if index is not None:
        canvas.shapes(layers[kind]).insert(top.shapes(index))
print("layout_image: " + ", ".join(f"{counts[kind]} {kind}" for kind in styles if kind in counts))

# Render with solid fills, so that a cell a fraction of a pixel wide still shows
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for kind, (fill, frame) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "fence" else 0
    properties.width = 2 if kind in ("fence", "keep-out") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 2400
height = round(width * top.dbbox().height() / top.dbbox().width())
view.save_image(image_file, width, height)
print(f"layout_image: wrote {image_file}")
