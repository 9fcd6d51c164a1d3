# Routed picture of the ECO database with the cells that the ECO added
#   klayout -zz -rd def_file=ECO.def -rd start_def=START.def -rd png=Y.png \
#     -r eco/eco1_image.py
# The signal wires are drawn thin and light as in scripts/layout_image.py,
# and every placed instance of the ECO's DEF that the start DEF does not
# have, fillers left out, is drawn as a solid red box over them.

import os
import re
import pya

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
            for match in COMPONENT.finditer(text[start:end])}


lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
)]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("text-visible", "false"),
                   ("grid-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)

# added cells
layout = view.cellview(index).layout()
top = view.cellview(index).cell
dbu_def = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read()).group(1))
layer = layout.layer(pya.LayerInfo(1000, 0, "ECO_ADDED"))
start = components(start_def)
count = 0
for name, (master, x, y) in components(def_file).items():
    if name in start or master.startswith("FILLER"):
        continue
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"eco1_image: no cell {master} for {name}")
    box = cell.bbox()
    origin = pya.Point(round(x / dbu_def / layout.dbu), round(y / dbu_def / layout.dbu))
    top.shapes(layer).insert(pya.Box(origin.x, origin.y, origin.x + box.width(), origin.y + box.height()))
    count += 1
if count == 0:
    raise SystemExit("eco1_image: the ECO's DEF adds no placed instance")
view.add_missing_layers()
print(f"eco1_image: {count} added instances marked")

shown = {
    "M9": ("#4060ff", 1),
    "ECO_ADDED": ("#e00000", 0),
}
for name, color in (("M2", "#c8d8c0"), ("M3", "#d8c8c0"), ("M4", "#c0c8d8"),
                    ("M5", "#e0b0b0"), ("M6", "#b0b0e0"), ("M7", "#c0e0e0")):
    shown[name] = (color, 1)
for item in view.each_layer():
    name = item.source.split()[0].split("@")[0]
    if item.source_layer == 1000:
        name = "ECO_ADDED"
    item.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        item.fill_color = int(color[1:], 16)
        item.frame_color = int(color[1:], 16)
        item.dither_pattern = pattern
view.zoom_fit()
view.save_image(png, 888, 666)
