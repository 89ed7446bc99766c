# Draws a placed or routed database as a small PNG: macros, and the cells
# coloured by unit. Flat synthesis keeps unit names on registers only, so the
# other cells are grey. Run: openroad -python -exit scripts/layout_picture.py DB PNG
import struct
import sys
import zlib

import odb

colours = {
    "u_pipe0": (230, 120, 40),
    "u_pipe1": (240, 200, 40),
    "u_tracker": (200, 60, 200),
    "u_queue": (60, 180, 80),
    "u_addr_gen": (40, 140, 60),
    "u_load_table": (90, 200, 200),
    "u_line_buffer": (220, 70, 70),
    "u_descriptor_buffer": (220, 70, 70),
    "u_request_slice": (70, 170, 250),
    "u_registers": (250, 250, 250),
    "u_register_port": (250, 250, 250),
}
other_cell = (95, 95, 95)
macro_colour = (70, 90, 200)
width_px = 800


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
pixels = bytearray(width_px * height_px * 3)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height_px)):
        for x in range(max(x0, 0), min(x1, width_px)):
            index = (y * width_px + x) * 3
            pixels[index:index + 3] = bytes(colour)


placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        paint(inst.getBBox(), macro_colour)
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    unit = inst.getName().split(".")[0]
    paint(inst.getBBox(), colours.get(unit, other_cell))
    placed += 1

if placed == 0:
    sys.exit("layout_picture: no placed cell in " + sys.argv[1])
write_png(sys.argv[2], width_px, height_px, pixels)
print(f"layout_picture: {placed} cells drawn, {width_px} x {height_px} px")
