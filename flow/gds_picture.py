"""Picture of the routed GDS: the routing layers Metal1 to Metal5 and TopMetal1, drawn with the kit's
KLayout layer colours. Run with the Python that has the klayout module:

    PICTURE_GDS=.../6_final.gds PICTURE_PNG=doc/images/beluga_cfr_routed.png $PYTHON_EXE flow/gds_picture.py
"""

import os
import sys

import klayout.lay as lay

SHOWN = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
WIDTH = 1600

gds = os.environ.get("PICTURE_GDS", "")
png = os.environ.get("PICTURE_PNG", "")
if not gds or not os.path.isfile(gds) or not png:
    sys.exit(f"gds_picture: give PICTURE_GDS (an existing GDS, got '{gds}') and PICTURE_PNG")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()

shown = 0
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.name.split(".")[0] if properties.name else ""
    visible = name in SHOWN and properties.name.endswith(".drawing")
    properties.visible = visible
    shown += visible
    layers.next()
if shown == 0:
    sys.exit("gds_picture: none of the routing layers were found in the kit's layer properties")

view.set_config("background-color", "#ffffff")
box = view.cellview(0).cell.dbbox()
height = int(WIDTH * box.height() / box.width())
view.resize(WIDTH, height)
view.zoom_box(box)
view.save_image(png, WIDTH, height)
print(f"gds_picture: {png} ({WIDTH} x {height}), {shown} layers shown")
