# Layout picture of the placed block

import os

import pya

# Read the placed DEF over the kit's and the tile's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show cell and tile outlines and the M7 power straps
shown = ("OUTLINE", "M7 24/0")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = any(properties.source.startswith(name) for name in shown)
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], 2400, 520)
print(f"picture: wrote {os.environ['PNG']}")
