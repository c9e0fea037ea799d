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
if "blocks" in globals():
    lefs += [os.path.abspath(path) for path in blocks.split()]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# LAYERS
# Cell outlines and pins, SRAM bodies, the M6 straps and the ports. The M1 to
# M5 wires and rails hide the placement at this scale.
shown = ("OUTLINE", "M1.PIN", "M4.OBS", "M6", "M5.PIN", "M7", "M8", "M9")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source.split(" ")[0] in shown
    layers.next()

view.zoom_fit()
view.save_image(image, 1200, 1000)
