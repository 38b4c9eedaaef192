import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

WIDTH_PX = int(os.environ.get("PICTURE_WIDTH", "900"))
PICTURE = os.environ["PICTURE_FILE"]
DATABASE = os.environ["PICTURE_ODB"]

# colours by unit guide, in the order that the floorplan lists them
PALETTE = [
    (228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0),
    (166, 86, 40), (247, 129, 191), (0, 170, 170), (190, 190, 0), (90, 90, 90),
]
UNGUIDED = (150, 150, 150)
BLOCK = (200, 200, 220)
BLOCK_EDGE = (60, 60, 90)
PIN = (0, 0, 0)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
die = block.getDieArea()
scale = WIDTH_PX / die.dx()
height_px = max(1, int(die.dy() * scale))
pixels = bytearray(BACKGROUND * (WIDTH_PX * height_px))


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die.xMin()) * scale))
    right = min(WIDTH_PX, max(left + 1, int((x1 - die.xMin()) * scale)))
    top = max(0, height_px - max(1, int((y1 - die.yMin()) * scale)))
    bottom = min(height_px, height_px - int((y0 - die.yMin()) * scale))
    for row in range(top, max(top + 1, bottom)):
        if row >= height_px:
            break
        start = (row * WIDTH_PX + left) * 3
        pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)


def outline(box, colour):
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    line = 1.0 / scale
    fill(x0, y0, x1, y0 + line, colour)
    fill(x0, y1 - line, x1, y1, colour)
    fill(x0, y0, x0 + line, y1, colour)
    fill(x1 - line, y0, x1, y1, colour)


groups = {group.getName(): PALETTE[index % len(PALETTE)] for index, group in enumerate(block.getGroups())}
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCK)
        outline(box, BLOCK_EDGE)
        continue
    if master.getType() != "CORE":
        continue
    group = inst.getGroup()
    colour = groups.get(group.getName(), UNGUIDED) if group else UNGUIDED
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

outline(block.getCoreArea(), CORE_EDGE)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            grow = 1.5 / scale
            fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, PIN)

rows = b"".join(b"\x00" + bytes(pixels[row * WIDTH_PX * 3:(row + 1) * WIDTH_PX * 3]) for row in range(height_px))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(PICTURE, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH_PX, height_px, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
legend = ", ".join(f"{name} rgb{colour}" for name, colour in groups.items())
print(f"placement picture: {PICTURE}, {WIDTH_PX} x {height_px} px; {legend}")
sys.exit(0)
