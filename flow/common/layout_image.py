# ============================================================================
# layout_image.py : small picture of a placed block for the records
# ============================================================================
# klayout -zz -r flow/common/layout_image.py, with DEF, PNG and LEFS (a list
# separated by spaces, technology first) in the environment. Supply straps
# and wiring are hidden, so that cell outlines, the macro, the blockage and the
# pins show.
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, "", True)
view.max_hier()
view.add_missing_layers()

shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN", "M6.PIN")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source.split()[0] in shown
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
width = int(os.environ.get("WIDTH", "360"))
view.save_image(os.environ["PNG"], width, int(width * 2.3))
