# ============================================================================
# render_gds.py : PNG picture of a GDS for the run records
# ============================================================================
# $PYTHON_EXE scripts/render_gds.py GDS PNG WIDTH [HIDDEN]
# HIDDEN lists GDS layer numbers to leave out, comma-separated. The README's
# picture leaves out M7 to M9 and their vias (70,75,80,85,90), so that the
# supply mesh does not hide the ports, the macros and the cells.
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
hidden = {int(layer) for layer in sys.argv[4].split(",")} if len(sys.argv) > 4 else set()

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer in hidden:
        node.visible = False
    layers.next()
view.zoom_fit()

# The die is about 4:3, taller than wide
view.save_image(png, width, int(width * 1.33))
print(f"render_gds: {png}, {width} pixels wide, layers {sorted(hidden)} hidden")
