# Deliberate layout fault: an NMOS gate whose active extends 0.02 um past its drain edge, against
# Act.c (0.23 um), 1 um outside an SRAM macro or its marker. A second such gate inside the marker
# must not be flagged. tests/drc_extra_active.sh must fail on the result with one Act.c marker.
# Usage: $PYTHON_EXE tests/faults/act_enclosure.py [BASE_GDS [OUTPUT_GDS]]
import os
import sys

import klayout.db as db

base = sys.argv[1] if len(sys.argv) > 1 else None
output = sys.argv[2] if len(sys.argv) > 2 else "build/faults/act_enclosure.gds"
top_name = "beluga_cfr"

layout = db.Layout()
if base:
    layout.read(base)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"act_enclosure: no cell {top_name} in {base}")
else:
    layout.dbu = 0.001
    top = layout.create_cell(top_name)

active = layout.layer(1, 0)
poly = layout.layer(5, 0)
marker = layout.layer(25, 0)


def bad_gate(x, y):
    top.shapes(active).insert(db.DBox(x, y, x + 0.60, y + 0.40))
    top.shapes(poly).insert(db.DBox(x + 0.45, y - 0.20, x + 0.58, y + 0.60))


# PLACEMENT
if base:
    macros = sorted(
        (instance for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_1P_")),
        key=lambda instance: (instance.dbbox().left, instance.dbbox().bottom),
    )
    if not macros:
        sys.exit(f"act_enclosure: no SRAM macro in {base}")
    edge = macros[0].dbbox()
    x = edge.left - 1.0 - 0.60
    y = edge.center().y
    keep_out = db.DBox(x - 2.0, y - 2.0, x + 1.1, y + 2.4)
    for layer_index in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_touching(layer_index, keep_out.to_itype(layout.dbu)))
        info = layout.get_info(layer_index)
        if info.layer in (1, 5, 6, 7, 14, 31) and not shapes.is_empty():
            sys.exit(f"act_enclosure: layer {info} is not empty around ({x:.2f}, {y:.2f})")
    bad_gate(x, y)
    where = f"west of {macros[0].cell.name} at ({x:.2f}, {y:.2f})"
else:
    top.shapes(marker).insert(db.DBox(1.0, -5.0, 11.0, 5.0))
    bad_gate(0.0, 0.0)
    bad_gate(4.0, 0.0)
    where = "at (0.00, 0.00), 0.4 um west of the marker, and inside it at (4.00, 0.00)"

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"act_enclosure: gate with 0.02 um drain extension {where}, wrote {output}")
