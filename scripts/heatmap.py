"""Heat-map PNG writer without plotting packages, shared by the map scripts."""
import struct
import zlib

# blue, cyan, green, yellow, red
STOPS = [(0.0, (40, 40, 160)), (0.25, (40, 170, 220)), (0.5, (60, 190, 60)), (0.75, (240, 220, 40)),
         (1.0, (220, 40, 40))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# grid[row][column] holds a value or None (drawn grey); row 0 is the north edge.
def write_png(path, grid, low, high, scale=4):
    rows = []
    for line in grid:
        pixels = bytearray()
        for value in line:
            rgb = (200, 200, 200) if value is None else colour((value - low) / max(high - low, 1e-12))
            pixels += bytes(rgb) * scale
        rows.extend([bytes(pixels)] * scale)
    width = len(grid[0]) * scale
    height = len(grid) * scale
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
