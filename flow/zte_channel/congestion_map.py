import struct
import sys
import zlib

SCALE = 4

# pale under half of capacity, green under 80%, yellow up to 100%, red above
COLOURS = ((0.5, (230, 240, 230)), (0.8, (120, 200, 120)), (1.0, (240, 210, 60)))
OVER = (220, 40, 40)


def colour(used, free):
    if free == 0:
        return OVER if used > 0 else COLOURS[0][1]
    ratio = used / free
    for limit, rgb in COLOURS:
        if ratio < limit:
            return rgb
    return OVER


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(source, target):
    lines = open(source).read().split("\n")
    columns, rows = map(int, lines[0].split())
    image = []
    for row in reversed(range(rows)):
        cells = lines[1 + row].split()
        if len(cells) != columns:
            sys.exit(f"{source}: row {row} has {len(cells)} cells, expected {columns}")
        line = bytearray()
        # left half of a cell for met1 and met3, right half for met2 and met4
        for cell in cells:
            h_used, h_free, v_used, v_free = map(float, cell.split("/"))
            line += bytes(colour(h_used, h_free)) * (SCALE // 2)
            line += bytes(colour(v_used, v_free)) * (SCALE // 2)
        image.extend([bytes(line)] * SCALE)
    raw = b"".join(b"\x00" + line for line in image)
    header = struct.pack(">IIBBBBB", columns * SCALE, len(image), 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(target, "wb").write(png)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
