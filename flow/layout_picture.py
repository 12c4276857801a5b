import os
import struct
import zlib

import numpy as np
import odb
from openroad import Design, Tech

WIDTH = 1200

COLOURS = {
    "die": (244, 244, 244),
    "core": (226, 232, 244),
    "stage0": (46, 125, 50),
    "stage1": (21, 101, 192),
    "shared": (230, 120, 20),
    "logic": (150, 150, 150),
    "macro": (90, 90, 90),
    "vdd": (200, 60, 60),
    "vss": (60, 60, 200),
    "pin": (0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
image = np.zeros((height, WIDTH + 1, 3), dtype=np.uint8)


def paint(box, colour, blend=1.0):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    region = image[max(0, y0):y1, max(0, x0):x1]
    region[:] = (region * (1.0 - blend) + np.array(colour) * blend).astype(np.uint8)


paint(die, COLOURS["die"])
paint(block.getCoreArea(), COLOURS["core"])

# CELLS
# Synthesis keeps hierarchical names on registers only, so registers show their stage and the
# rest of the logic is grey.
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        paint(inst.getBBox(), COLOURS["macro"])
    elif not inst.isPlaced() or master.isFiller():
        continue
    elif "u_stage0" in name:
        paint(inst.getBBox(), COLOURS["stage0"], 0.7)
    elif "u_stage1" in name:
        paint(inst.getBBox(), COLOURS["stage1"], 0.7)
    elif name.startswith("u_"):
        paint(inst.getBBox(), COLOURS["shared"], 0.7)
    else:
        paint(inst.getBBox(), COLOURS["logic"], 0.5)

# TOPMETAL1 STRAPS
for net_name, colour in (("VDD", COLOURS["vdd"]), ("VSS", COLOURS["vss"])):
    net = block.findNet(net_name)
    if net is None:
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                paint(wire, colour, 0.35)

# PINS
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = int((box.xMin() - die.xMin()) * scale)
            y = height - int((box.yMin() - die.yMin()) * scale)
            image[max(0, y - 2):y + 2, max(0, x - 2):x + 2] = COLOURS["pin"]

write_png(os.environ["PICTURE_PNG"], image)
print(f"layout picture {os.environ['PICTURE_PNG']}: {WIDTH + 1} x {height}")
