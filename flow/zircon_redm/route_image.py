import os
import klayout.db as db
import klayout.lay as lay

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_128x64.lef",
)]
lefs += [os.path.abspath(path) for path in blocks.split()]

# The grid's special wires are left out, so that the signal routing under the
# M8 and M9 straps shows.
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# LAYERS
shown = ("OUTLINE", "M2", "M3", "M4", "M5", "M6", "M7")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source.split(" ")[0] in shown
    layers.next()

view.zoom_fit()
view.save_image(image, 1600, 700)
