import math
import re
import struct
import sys
import zlib

def arguments():
    values = dict(arg.split("=", 1) for arg in sys.argv[1:])
    for key in ("def", "lefs", "guides", "report", "out"):
        if key not in values:
            sys.exit(f"congestion_map: {key}= is missing")
    return values

def macro_sizes(lefs):
    sizes = {}
    for path in lefs.split():
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes

def read_layout(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, width, height))
    return units, die, macros

# route guides: a net name, '(', one 'x0 y0 x1 y1 LAYER' line a guide, ')'
def guide_demand(path, units, die, tile):
    columns, lines = math.ceil(die[2] / tile), math.ceil(die[3] / tile)
    demand = [[0.0] * lines for _ in range(columns)]
    for line in open(path):
        words = line.split()
        if len(words) != 5 or not re.match(r"M[2-7]$", words[4]):
            continue
        x0, y0, x1, y1 = (int(v) / units for v in words[:4])
        horizontal = int(words[4][1]) % 2 == 0
        for i in range(max(0, int(x0 // tile)), min(columns, int(x1 // tile) + 1)):
            for j in range(max(0, int(y0 // tile)), min(lines, int(y1 // tile) + 1)):
                across = min(x1, (i + 1) * tile) - max(x0, i * tile)
                along = min(y1, (j + 1) * tile) - max(y0, j * tile)
                if across > 0 and along > 0:
                    demand[i][j] += (across if horizontal else along) / tile
    return demand

def overflow_boxes(path):
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append(tuple(float(v) for v in match.groups()))
    return boxes

def main():
    args = arguments()
    tile = float(args.get("tile", "2.16"))
    units, die, macros = read_layout(args["def"], macro_sizes(args["lefs"]))
    demand = guide_demand(args["guides"], units, die, tile)
    boxes = overflow_boxes(args["report"])
    peak = max(max(column) for column in demand) or 1.0

    width = int(args.get("width", "1200"))
    scale = width / die[2]
    height = round(die[3] * scale)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, math.ceil(y1 * scale))):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, math.ceil(x1 * scale))):
                line[column] = colour

    shades = [(232, 238, 248), (185, 203, 232), (127, 160, 214), (63, 108, 191), (23, 55, 122)]
    for i, column in enumerate(demand):
        for j, value in enumerate(column):
            if value > 0:
                paint(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile, shades[min(4, int(5 * value / peak))])
    for x, y, w, h in macros:
        paint(x, y, x + w, y + h, (150, 150, 150))
    for x0, y0, x1, y1 in boxes:
        paint(x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0, (224, 0, 0))
    for x0, y0, x1, y1 in ((0, 0, die[2], 0.4), (0, die[3] - 0.4, die[2], die[3]), (0, 0, 0.4, die[3]), (die[2] - 0.4, 0, die[2], die[3])):
        paint(x0, y0, x1, y1, (0, 0, 0))

    raw = b"".join(b"\0" + bytes(value for pixel in line for value in pixel) for line in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(args["out"], "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"congestion_map: {len(boxes)} overflowed gcell edges, peak guide demand {peak:.1f} tracks a {tile} um tile, {args['out']}")

main()
