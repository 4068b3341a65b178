import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, layer_file = sys.argv[1:4]
lef_files = [os.path.abspath(name) for name in sys.argv[4:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if def_file.endswith(".gds"):
    view.load_layout(def_file, True)
else:
    view.load_layout(def_file, options, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# cell outlines only, so that the placement stays readable under the grid
for layer in view.each_layer():
    if layer.source_name and ("OUTLINE" in layer.source_name.upper()):
        layer.visible = True

width = 1000
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
