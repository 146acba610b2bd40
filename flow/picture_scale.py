import os
import struct
import zlib

import numpy

with open(os.environ["PICTURE_RAW"], "rb") as raw:
    data = raw.read()

# binary pixmap: magic, width, height, maximum, then the pixels
_, width, height, _ = data.split(maxsplit=4)[:4]
width, height = int(width), int(height)
pixels = numpy.frombuffer(data[-width * height * 3:], dtype=numpy.uint8).reshape(height, width, 3)

# average square blocks down to the wanted width
step = -(-width // int(os.environ["PICTURE_WIDTH"]))
rows, columns = height // step, width // step
blocks = pixels[:rows * step, :columns * step].reshape(rows, step, columns, step, 3)
small = blocks.mean(axis=(1, 3)).round().astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


# png, 8-bit rgb, every line unfiltered
lines = numpy.hstack([numpy.zeros((rows, 1), numpy.uint8), small.reshape(rows, columns * 3)])
with open(os.environ["PICTURE"], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(lines.tobytes(), 9)))
    png.write(chunk(b"IEND", b""))
