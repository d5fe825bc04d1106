# Layout picture of a placed block

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file, image_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# Read the DEF with the technology, cell and SRAM abstracts
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
]]
placed = kdb.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Macro sizes from the abstracts, since the reader leaves the cells empty
sizes = {}
for lef in config.lef_files:
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = kdb.DBox(0, 0, float(width), float(height))
print(f"Read {def_file}")

# Draw instances as boxes by kind, with the M6 straps and the pins on top
picture = kdb.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
kinds = {
    "outline": ("#f4f4f4", "#808080", 0),
    "cell": ("#8fa8c8", "#8fa8c8", 0),
    "flop": ("#3060a0", "#3060a0", 0),
    "tap": ("#c0c0c0", "#c0c0c0", 0),
    "sram": ("#e0a060", "#a06020", 0),
    "strap": ("#a0d0a0", "#a0d0a0", 0),
    "pin": ("#c02020", "#c02020", 0),
}
layers = {kind: picture.layer(kdb.LayerInfo(number, 0, kind)) for number, kind in enumerate(kinds)}
canvas.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    if name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.dcplx_trans * sizes[name])
for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if info.name == "M6":
        canvas.shapes(layers["strap"]).insert(top.shapes(layer_index))
    elif info.name == "M5.PIN":
        for shape in top.shapes(layer_index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(200, 200))

# Render
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for kind, (fill, frame, pattern) in kinds.items():
    props = klay.LayerPropertiesNode()
    props.source = f"{list(kinds).index(kind)}/0"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = 1600
height = round(width * top.dbbox().height() / top.dbbox().width())
view.save_image(image_file, width, height)
print(f"Wrote {image_file}")
