import os
import pya

# Layout picture from a DEF: cell and SRAM outlines, pins and the layers named in 'show'
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

visible = set(show.split(",")) | {"OUTLINE"}
colours = {"OUTLINE": 0x404040, "M5": 0x3070d0, "M6": 0x30a030, "M7": 0xd07030, "M8": 0xa040a0, "M9": 0xc0a000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    base = name.split(".")[0]
    properties.visible = name in visible or (name.endswith(".PIN") and base in visible)
    if base in colours:
        properties.fill_color = colours[base]
        properties.frame_color = colours[base]
    if name == "OUTLINE":
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, int(width), int(height))
