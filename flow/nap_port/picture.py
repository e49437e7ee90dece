import os

import pya

# CELL OUTLINES AND PINS
# The supply rails are left out, since at this scale they hide the cells.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["ASAP7_TECH_LEF"]] + os.environ["ASAP7_CELL_LEFS"].split()
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1400)
