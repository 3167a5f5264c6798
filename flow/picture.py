import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYOUT PICTURE
# Usage: picture.py DEF PNG SIZE [MACRO_LEF ...]
kit = os.environ['FLOW_HOME'] + '/platforms/asap7/lef'
def_file, png_file, size = sys.argv[1], sys.argv[2], int(sys.argv[3])

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f'{kit}/asap7_tech_1x_201209.lef'] + [f'{kit}/asap7sc7p5t_28_{flavor}_1x_220121a.lef' for flavor in ('R', 'L', 'SL')] + sys.argv[4:]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.load_layout(def_file, options, True)
view.max_hier()

# VISIBLE LAYERS
# A routed block is shown by the layers named in PICTURE_LAYERS (for
# example "M4 M5 OUTLINE"), since M1 and the cells' threshold layers
# cover everything else.
shown = os.environ.get('PICTURE_LAYERS', '').split()
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split('@')[0].split(' ')[0] in [
            f'{view.cellview(0).layout().get_info(properties.layer_index()).name}'] and \
            view.cellview(0).layout().get_info(properties.layer_index()).name in shown
        view.set_layer_properties(layer, properties)
        layer.next()
view.zoom_fit()
view.save_image(png_file, size, size)
