import csv
import struct
import sys
import zlib

HEAT_MAP, IMAGE, CUT_UM = sys.argv[1], sys.argv[2], float(sys.argv[3])
SCALE = 1.0  # pixels per um


def colour(percent):
    # Blue through green and yellow to red at full use, white above it.
    if percent > 100.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (50.0, (30, 160, 60)), (80.0, (230, 210, 40)), (100.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


cells = []
with open(HEAT_MAP) as heat_map:
    for row in csv.DictReader(heat_map):
        cells.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")])
if not cells:
    sys.exit(f"congestion.py: no gcells in {HEAT_MAP}")

width = int(max(cell[2] for cell in cells) * SCALE) + 1
height = int(max(cell[3] for cell in cells) * SCALE) + 1
grid = [[0.0] * width for _ in range(height)]
for x0, y0, x1, y1, value in cells:
    for y in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
        row = grid[height - 1 - y]
        for x in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
            row[x] = max(row[x], value)

# The cut is drawn as a dashed white line.
cut = int(CUT_UM * SCALE)
rows = []
for y, values in enumerate(grid):
    pixels = [colour(value) for value in values]
    if 0 <= cut < width and (y // 4) % 2 == 0:
        pixels[cut] = (255, 255, 255)
    rows.append(b"\x00" + bytes(channel for pixel in pixels for channel in pixel))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(IMAGE, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    image.write(chunk(b"IEND", b""))
print(f"congestion.py: {len(cells)} gcells, {width} x {height} pixels, written to {IMAGE}")
