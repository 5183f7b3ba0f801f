# Layout picture from a DEF

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"]

# Take the kit's layer map and reader settings, with the cell and macro abstracts
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.lef_files += [os.path.join(platform, "lef", name + ".lef") for name in macros]
config.read_lef_with_def = False
config.produce_obstructions = True
config.obstruction_suffix = ".OBS"
config.obstruction_datatype = 3
config.produce_labels = False
print("layout_image: reading", def_file)

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()

# Show cell outlines, macros, regions, pins and the upper supply grid; hide the dense lower metals
hidden = {19, 20, 21, 25, 30, 35, 18, 29, 7, 101}
for layer in view.each_layer():
    info = view.cellview(0).layout().get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    if info is not None and info.layer in hidden:
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(image, 1800, 1100)
print("layout_image: wrote", image)
