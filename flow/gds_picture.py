"""Picture of a GDS with KLayout's default layer colours.

$PYTHON_EXE flow/gds_picture.py LAYOUT.gds PICTURE.png
"""
import sys

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1540, 1100)
