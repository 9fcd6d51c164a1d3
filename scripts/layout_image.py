# Placement or routing picture from a DEF, for klayout -zz
#   klayout -zz -rd def_file=X.def -rd png=Y.png [-rd wires=1] \
#     [-rd start_def=S.def] -r scripts/layout_image.py
# With start_def (an ECO's start), every placed instance of X.def that
# S.def does not have, fillers left out, is drawn as a solid red box.

import os
import re
import pya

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
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")

# outlines, macros (their M4 blockage), pins and M9 straps, with a
# dither pattern each: solid, hollow or sparse
shown = {
    "OUTLINE": ("#5070a0", 1),
    "M4": ("#9090a0", 0),
    "M4.PIN": ("#d00000", 0),
    "M5.PIN": ("#d00000", 0),
    "M9": ("#4060ff", 9),
}
# with wires=1 the signal layers are drawn too, thin and light
if globals().get("wires", "0") == "1":
    # Fill covers the core, so cell outlines stay out of this picture.
    for name in ("OUTLINE", "M4.PIN"):
        shown.pop(name)
    shown["M9"] = ("#4060ff", 1)
    for name, color in (("M2", "#c8d8c0"), ("M3", "#d8c8c0"), ("M4", "#c0c8d8"),
                        ("M5", "#e0b0b0"), ("M6", "#b0b0e0"), ("M7", "#c0e0e0")):
        shown.setdefault(name, (color, 1))
# cells added since start_def
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
            for match in COMPONENT.finditer(text[start:end])}


if "start_def" in globals():
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read()).group(1))
    added = layout.layer(pya.LayerInfo(1000, 0, "ADDED"))
    start = components(start_def)
    count = 0
    for name, (master, x, y) in components(def_file).items():
        if name in start or master.startswith("FILLER"):
            continue
        box = layout.cell(master).bbox()
        x0 = round(x / def_units / layout.dbu)
        y0 = round(y / def_units / layout.dbu)
        top.shapes(added).insert(pya.Box(x0, y0, x0 + box.width(), y0 + box.height()))
        count += 1
    if count == 0:
        raise SystemExit("layout_image: " + def_file + " adds no placed instance to " + start_def)
    view.add_missing_layers()
    shown["ADDED"] = ("#e00000", 0)
    print(f"layout_image: {count} added instances marked")

for layer in view.each_layer():
    name = "ADDED" if layer.source_layer == 1000 else layer.source.split()[0]
    layer.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        layer.fill_color = int(color[1:], 16)
        layer.frame_color = int(color[1:], 16)
        layer.dither_pattern = pattern
view.zoom_fit()
view.save_image(png, 888, 666)
