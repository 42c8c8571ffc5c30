# ============================================================================
# layout_picture.py : PNG picture of a placed or routed level
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- arguments
def_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])
extra_lefs = [os.path.abspath(path) for path in sys.argv[5:]]

# ---------------------------------------------------------------- views
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(platform)):
    if name.startswith(("asap7sc7p5t", "fakeram_256x", "fakeregfile_32x46")):
        lefs.append(os.path.join(platform, name))
lefs += extra_lefs

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# ---------------------------------------------------------------- picture
# The power grid hides the cells at this size, so M5 to M9 are left out.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source_name.split()[0].startswith(("M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8")):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(png_file, width, height)
