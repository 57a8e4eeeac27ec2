# ============================================================================
# unit_map.py : placed cells by unit and density, as a PNG
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

# Unit colours, first matching prefix wins
PALETTE = [
    (230,  60,  60), ( 60, 180,  75), (255, 225,  25), (  0, 130, 200),
    (245, 130,  48), (145,  30, 180), ( 70, 240, 240), (240,  50, 230),
    (210, 245,  60), (250, 190, 212), (  0, 128, 128), (220, 190, 255),
    (170, 110,  40), (255, 250, 200), (128,   0,   0), (170, 255, 195),
]
OTHER   = (150, 150, 150)
MACRO   = ( 70,  70,  90)
EDGE    = (200, 200, 220)
BLOCKED = ( 30,  30,  60)
SKIPPED = ('tap', 'fill', 'decap', 'PHY_')


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--units', required=True,
                        help='comma-separated instance prefixes, one colour each')
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--tile', type=int, default=4)
    parser.add_argument('--out', required=True)
    parser.add_argument('--legend', required=True)
    return parser.parse_args()


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    args = parse_args()
    text = open(args.def_file).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())
    sizes = macro_sizes(args.lef)
    units = [unit for unit in args.units.split(',') if unit]

    width = args.width
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    bin_um2 = (1.0 / scale / dbu) ** 2

    # Cell area a pixel, by unit
    area = [dict() for _ in range(width * height)]
    boxes = []
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    pattern = re.compile(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')
    for match in pattern.finditer(components):
        name, master, cx, cy, orient = match.groups()
        if any(word in master for word in SKIPPED):
            continue
        cx, cy = int(cx), int(cy)
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        if orient in ('R90', 'R270', 'MXR90', 'MYR90'):
            size_x, size_y = size_y, size_x
        if size_x * size_y > 2000.0:
            boxes.append((cx, cy, cx + int(size_x * dbu), cy + int(size_y * dbu)))
            continue
        name = name.replace('\\', '')
        unit = len(units)
        for index, prefix in enumerate(units):
            if name.startswith(prefix):
                unit = index
                break
        px = int((cx - x0) * scale)
        py = height - 1 - int((cy - y0) * scale)
        if 0 <= px < width and 0 <= py < height:
            cell = area[py * width + px]
            cell[unit] = cell.get(unit, 0.0) + max(size_x * size_y, 1.0)

    # Hard placement blockages
    blocked = []
    if '\nBLOCKAGES' in text:
        section = text[text.index('\nBLOCKAGES'):text.index('END BLOCKAGES')]
        for match in re.finditer(r'- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', section):
            if '+ SOFT' in match.group(0) or '+ PARTIAL' in match.group(0):
                continue
            blocked.append(tuple(map(int, match.groups())))

    image = [[(0, 0, 0)] * width for _ in range(height)]

    def fill(box, colour, outline):
        bx0 = max(0, int((box[0] - x0) * scale))
        bx1 = min(width - 1, int((box[2] - x0) * scale))
        by1 = min(height - 1, height - 1 - int((box[1] - y0) * scale))
        by0 = max(0, height - 1 - int((box[3] - y0) * scale))
        for py in range(by0, by1 + 1):
            for px in range(bx0, bx1 + 1):
                edge = py in (by0, by1) or px in (bx0, bx1)
                if outline and edge:
                    image[py][px] = EDGE
                elif colour is not None:
                    image[py][px] = colour

    for box in blocked:
        fill(box, BLOCKED, False)
    for box in boxes:
        fill(box, MACRO, True)

    # Brightness follows the density of a tile of pixels, hue the named unit
    # with most area there. Buffers from repair and the tree carry no unit
    # name, so they colour a tile only where no unit does.
    tile = args.tile
    for tile_y in range(0, height, tile):
        for tile_x in range(0, width, tile):
            totals = {}
            for py in range(tile_y, min(height, tile_y + tile)):
                for px in range(tile_x, min(width, tile_x + tile)):
                    for unit, value in area[py * width + px].items():
                        totals[unit] = totals.get(unit, 0.0) + value
            if not totals:
                continue
            named = {unit: value for unit, value in totals.items() if unit < len(units)}
            unit = max(named, key=named.get) if named else len(units)
            colour = PALETTE[unit % len(PALETTE)] if unit < len(units) else OTHER
            density = min(1.0, sum(totals.values()) / (bin_um2 * tile * tile))
            shade = 0.25 + 0.75 * density
            for py in range(tile_y, min(height, tile_y + tile)):
                for px in range(tile_x, min(width, tile_x + tile)):
                    image[py][px] = tuple(int(value * shade) for value in colour)

    rows = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(args.out, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n')
        png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        png.write(chunk(b'IEND', b''))

    with open(args.legend, 'w') as legend:
        for index, prefix in enumerate(units):
            red, green, blue = PALETTE[index % len(PALETTE)]
            legend.write(f'#{red:02x}{green:02x}{blue:02x}  {prefix}\n')
        legend.write('#%02x%02x%02x  other cells\n' % OTHER)
        legend.write('#%02x%02x%02x  macros and partitions (outlined)\n' % MACRO)
        legend.write('#%02x%02x%02x  hard placement blockages\n' % BLOCKED)
    return 0


if __name__ == '__main__':
    sys.exit(main())
