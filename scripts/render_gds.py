# ============================================================================
# render_gds.py : PNG picture of a GDS for the run records
# ============================================================================
# $PYTHON_EXE scripts/render_gds.py GDS PNG WIDTH
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# The die is about 4:3, taller than wide
view.save_image(png, width, int(width * 1.33))
print(f"render_gds: {png}, {width} pixels wide")
