# Layout picture of a DEF with the kit's LEF views, for the README and runs/
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd width=PIXELS]
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram_256x128.lef"), os.path.join(platform, "fakeram7_64x256.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# cells and macros show best without the upper power straps
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.split(".")[0].split("/")[0] in hidden or properties.name.split(".")[0] in hidden:
        properties.visible = False
    layer.next()

width = int(globals().get("width", "900"))
view.save_image(png, width, int(width * 0.68))
