# Picture of the clock trunk from the DEF of clock_image.tcl, for klayout -zz
#   klayout -zz -rd def_file=X.def -rd png=Y.png -r scripts/clock_image.py

import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
)]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# outline in grey, M5 in blue, M6 in red, the rest of the clock wire in
# green
shown = {
    "OUTLINE": "#404040",
    "M5": "#2050d0",
    "M6": "#d02020",
    "M2": "#20a040",
    "M3": "#20a040",
    "M7": "#20a040",
}
for layer in view.each_layer():
    name = layer.source.split()[0].split("/")[0]
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = int(shown[name][1:], 16)
        layer.frame_color = int(shown[name][1:], 16)
        layer.dither_pattern = 1 if name == "OUTLINE" else 0
        layer.width = 1 if name == "OUTLINE" else 2
view.zoom_fit()
view.save_image(png, 888, 666)
