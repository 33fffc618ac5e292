import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram7_256x32.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell outlines, keep-outs, pins and the M9 supply straps; the lower grid would hide the rows
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split("@")[0]
    properties.visible = name.startswith(("OUTLINE", "PLACEMENT_BLK", "M9 ")) or ".PIN" in name or name == "M9"
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
# Width in pixels, 1800 unless given by -rd image_width
width = int(globals().get("image_width", 1800))
view.save_image(image_file, width, width * 2 // 3)
