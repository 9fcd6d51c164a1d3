# Placement or routing picture from a DEF, for klayout -zz
#   klayout -zz -rd def_file=X.def -rd png=Y.png [-rd wires=1] -r scripts/layout_image.py

import os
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
view.load_layout(def_file, options, True)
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
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        layer.fill_color = int(color[1:], 16)
        layer.frame_color = int(color[1:], 16)
        layer.dither_pattern = pattern
view.zoom_fit()
view.save_image(png, 888, 666)
