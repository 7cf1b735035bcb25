# ============================================================================
# picture.py
# Layout picture of a DEF with the ASAP7 cell views
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# abstracts of hardened blocks, for a level above them, and with --overflow
# REPORT the overflowing gcells of a global-routing congestion report
arguments = sys.argv[3:]
overflow_report = None
if "--overflow" in arguments:
    at = arguments.index("--overflow")
    overflow_report = arguments[at + 1]
    del arguments[at:at + 2]
block_lefs = arguments
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# platform views, read in place
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))

lef_files += block_lefs

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
# layer colours by name: cell outlines, supply straps and tile pins
colours = {"OUTLINE": 0x5070b0, "M5": 0xd04040, "M4.PIN": 0x20a040, "M5.PIN": 0xe0a000, "M9": 0xb040b0}
layout = view.cellview(0).layout()

if overflow_report:
    marker = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(overflow_report) as report:
        boxes = marker.findall(report.read())
    if not boxes:
        sys.exit(f"picture: no overflow markers in {overflow_report}")
    overflow_layer = layout.layer(db.LayerInfo(999, 0, "OVERFLOW"))
    for _, x0, y0, x1, y1 in boxes:
        view.cellview(0).cell.shapes(overflow_layer).insert(
            db.DBox(float(x0), float(y0), float(x1), float(y1)))
    colours = {"OUTLINE": 0x9090a0, "OVERFLOW": 0xe02020}
    print(f"picture: {len(boxes)} overflowing gcells")
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colours:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[info.name]
    node.frame_color = colours[info.name]
    node.dither_pattern = 1 if info.name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
