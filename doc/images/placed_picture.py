# Picture of a placed level, generator of doc/images/mangalore_lq_placed.png
# Run as: PICTURE_DB=... PICTURE_PNG=... openroad -python -no_init -exit doc/images/placed_picture.py

import os
import struct
import zlib

import odb

database_path = os.environ["PICTURE_DB"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "640"))

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, round(die.dy() * scale))
white = (255, 255, 255)
pixels = [[white] * width for _ in range(height)]

# Fill one box, flipped so that north is up
def fill(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    bottom = int((box.yMin() - die.yMin()) * scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) * scale))
    for row in range(max(0, height - top), min(height, height - bottom)):
        line = pixels[row]
        for column in range(max(0, left), min(width, right)):
            line[column] = colour

# Draw the rows, which leave the notch out
for row in block.getRows():
    fill(row.getBBox(), (232, 232, 232))

# Draw partitions and macros, then standard cells
partition_colour = (74, 144, 217)
macro_colour = (230, 126, 34)
cell_colour = (60, 60, 60)
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        colour = macro_colour if master.getName().startswith("fake") else partition_colour
        fill(instance.getBBox(), colour)
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isCore() and not master.getName().startswith(("TAP", "FILL", "DECAP")):
        fill(instance.getBBox(), cell_colour)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: wrote {png_path} at {width} x {height} px from {database_path}")
