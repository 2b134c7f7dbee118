# Clock arrival picture

import csv
import os
import struct
import sys
import zlib

build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
csv_path = os.path.join(build, "reports", "cts_arrivals.csv")
png_path = os.path.join(build, "reports", "cts_arrivals.png")
if not os.path.exists(csv_path):
    sys.exit(f"picture: {csv_path} is missing")

# Read arrivals
registers = []
srams = []
with open(csv_path) as source:
    rows = list(csv.DictReader(source))
for row in rows:
    x, y, time = float(row["x_um"]), float(row["y_um"]), float(row["arrival_ns"])
    if row["kind"] == "register":
        registers.append((x, y, time))
    elif row["kind"] == "sram":
        srams.append([x, y, 0.0, 0.0, time])
    else:
        srams[-1][2:4] = [x, y]
if not registers:
    sys.exit("picture: no register arrivals")
print(f"picture: {len(registers)} registers and {len(srams)} SRAMs from {csv_path}")

# Scale the die to the image
die_width, die_height = 2177.28, 1451.52
width = 1200
height = int(width * die_height / die_width)
scale = width / die_width
pixels = bytearray([255] * (width * height * 3))


def paint(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        offset = ((height - 1 - y) * width + x) * 3
        pixels[offset:offset + 3] = bytes(colour)


# Colour from blue (early) through green to red (late)
times = sorted(time for _, _, time in registers)
low = times[len(times) // 100]
high = times[-1 - len(times) // 100]


def colour_of(time):
    share = min(1.0, max(0.0, (time - low) / (high - low)))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


# Draw SRAM outlines, filled with their own arrival's colour
for x0, y0, x1, y1, time in srams:
    colour = tuple(int(255 - (255 - channel) * 0.35) for channel in colour_of(time))
    for px in range(int(x0 * scale), int(x1 * scale)):
        for py in range(int(y0 * scale), int(y1 * scale)):
            border = px in (int(x0 * scale), int(x1 * scale) - 1) or py in (int(y0 * scale), int(y1 * scale) - 1)
            paint(px, py, (0, 0, 0) if border else colour)

# Draw registers as small squares
for x, y, time in registers:
    colour = colour_of(time)
    for dx in range(3):
        for dy in range(3):
            paint(int(x * scale) + dx, int(y * scale) + dy, colour)

# Write the PNG
rows_data = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as target:
    target.write(b"\x89PNG\r\n\x1a\n")
    target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    target.write(chunk(b"IDAT", zlib.compress(rows_data, 9)))
    target.write(chunk(b"IEND", b""))
print(f"picture: colours run from {low:.3f} ns (blue) to {high:.3f} ns (red), wrote {png_path}")
