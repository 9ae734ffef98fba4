import argparse
import csv
import math
import os
import struct
import sys
import zlib

VOLTAGE_COLUMNS = ("X location", "Y location", "Voltage")
SHAPE_NUMBERS = {"die": 4, "tile": 4, "sram": 4, "pad": 4, "feed": 2}

# five by nine bitmap font, one base-32 digit for each row from the top with the high bit at the left, and trailing
# blank rows left off
FONT = {
    " ": "", "A": "ehhvhhh", "B": "uhhuhhu", "C": "ehggghe", "D": "uhhhhhu", "E": "vgguggv", "F": "vgguggg",
    "G": "ehgnhhf", "H": "hhhvhhh", "I": "e44444e", "J": "72222ic", "K": "hikokih", "L": "ggggggv", "M": "hrllhhh",
    "N": "hhpljhh", "O": "ehhhhhe", "P": "uhhuggg", "Q": "ehhhlid", "R": "uhhukih", "S": "fgge11u", "T": "v444444",
    "U": "hhhhhhe", "V": "hhhaa44", "W": "hhhllla", "X": "hha4ahh", "Y": "hha4444", "Z": "v1248gv", "a": "00e1fhf",
    "b": "gguhhhu", "c": "00fgggf", "d": "11fhhhf", "e": "00ehvge", "f": "68u8888", "g": "00fhhhf1e", "h": "gguhhhh",
    "i": "40c444e", "j": "2062222ic", "k": "ggikoki", "l": "c44444e", "m": "00qllll", "n": "00uhhhh", "o": "00ehhhe",
    "p": "00uhhhugg", "q": "00fhhhf11", "r": "00mpggg", "s": "00fge1u", "t": "88u8896", "u": "00hhhjd",
    "v": "00hhha4", "w": "00hhlla", "x": "00ha4ah", "y": "00hhhhf1e", "z": "00v248v", "0": "ehjlphe", "1": "4c4444e",
    "2": "eh1248v", "3": "v2421he", "4": "26aiv22", "5": "vgu11he", "6": "68guhhe", "7": "v124888", "8": "ehhehhe",
    "9": "ehhf12c", ".": "00000cc", ",": "00000cc48", "%": "op248j3", "-": "000e", "_": "0000000v", ":": "0cc0cc",
    "(": "2488842", ")": "8422248", "/": "01248g", "'": "448", "+": "044v44", "=": "00v0v",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9
TEXT_SCALE = 2
ADVANCE = (GLYPH_WIDTH + 1) * TEXT_SCALE
LINE = GLYPH_HEIGHT * TEXT_SCALE

BLACK = (0, 0, 0)
TEXT = (230, 230, 230)
OUTLINE = {"tile": (255, 255, 255), "sram": (255, 0, 255), "pad": (0, 230, 230)}
FEED = (255, 255, 255)

MARGIN = 8
BAR_HEIGHT = 12
BAR_TICKS = 4
CAPTION_GAP = 2 * ADVANCE


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_drops(path, supply, ground):
    try:
        table = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    points = []
    with table:
        reader = csv.DictReader(table)
        if reader.fieldnames is None:
            fail(f"{path} is empty")
        missing = [column for column in VOLTAGE_COLUMNS if column not in reader.fieldnames]
        if missing:
            fail(f"{path} has no column {missing[0]!r}")
        for row in reader:
            try:
                x, y, volts = (float(row[column]) for column in VOLTAGE_COLUMNS)
            except (TypeError, ValueError):
                fail(f"{path}, line {reader.line_num}: no location or voltage")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}, line {reader.line_num}: no location or voltage")
            drop = volts if ground else supply - volts
            points.append((x, y, 100 * drop / supply))
    if not points:
        fail(f"{path} holds no pins")
    return points


# one shape a line in um, a kind and a name or net followed by x0 y0 x1 y1 for die, tile, sram and pad, or x y for feed
def read_outlines(path):
    shapes = {kind: [] for kind in SHAPE_NUMBERS}
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in SHAPE_NUMBERS or len(fields) != SHAPE_NUMBERS[kind] + 2:
                fail(f"{path}, line {number}: not a die, tile, sram or pad rectangle or a feed point")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}, line {number}: not a number in {line.strip()!r}")
            if len(values) == 4 and (values[2] <= values[0] or values[3] <= values[1]):
                fail(f"{path}, line {number}: rectangle without area")
            shapes[kind].append((fields[1], *values))
    if len(shapes["die"]) != 1:
        fail(f"{path} gives {len(shapes['die'])} die areas, not one")
    return shapes


def colour(fraction):
    # blue through green and yellow to red
    stops = ((0, 0, 160), (0, 170, 0), (230, 210, 0), (220, 0, 0))
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def figure(value, places):
    return f"{value:.{places}f}".rstrip("0").rstrip(".")


def millivolts(percent, supply):
    return percent * supply * 10


def text_width(string):
    return len(string) * ADVANCE - TEXT_SCALE


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(3 * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(x0, 0), min(x1, self.width)
        if x0 >= x1:
            return
        run = bytes(rgb) * (x1 - x0)
        for y in range(max(y0, 0), min(y1, self.height)):
            self.rows[y][3 * x0:3 * x1] = run

    def frame(self, x0, y0, x1, y1, rgb, thickness):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def dot(self, x, y):
        self.fill(x - 2, y - 2, x + 3, y + 3, BLACK)
        self.fill(x - 1, y - 1, x + 2, y + 2, FEED)

    def text(self, x, y, string, rgb=TEXT):
        for character in string:
            if character not in FONT:
                fail(f"no glyph for {character!r} in {string!r}")
            for row, digit in enumerate(FONT[character]):
                bits = int(digit, 32)
                for column in range(GLYPH_WIDTH):
                    if bits >> (GLYPH_WIDTH - 1 - column) & 1:
                        left = x + column * TEXT_SCALE
                        top = y + row * TEXT_SCALE
                        self.fill(left, top, left + TEXT_SCALE, top + TEXT_SCALE, rgb)
            x += ADVANCE
        return x

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a sign-off run's static IR drop, worst pin in each pixel, "
                                                 "under the level's tiles, SRAMs, bump pads and feed points.")
    parser.add_argument("--voltages", required=True, help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--outlines", required=True, help="shapes of the level from scripts/ir_outlines.py")
    parser.add_argument("--title", required=True, help="name of the run, for the title line")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: its drop is its voltage")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent at the red end")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--zoom", type=int, default=3, help="screen pixels a pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    if args.scale <= 0 or args.pixel <= 0 or args.zoom < 1 or args.supply <= 0:
        fail("--scale, --pixel, --zoom and --supply must be positive")
    file_name = os.path.basename(args.voltages)
    if not file_name.endswith(".voltage.csv"):
        fail(f"{args.voltages} is not named NET.voltage.csv")
    net_name = file_name[:-len(".voltage.csv")]

    points = read_drops(args.voltages, args.supply, args.ground)
    shapes = read_outlines(args.outlines)
    level, die_x0, die_y0, die_x1, die_y1 = shapes["die"][0]
    pads = [pad[1:] for pad in shapes["pad"] if pad[0] == net_name]
    feeds = [feed[1:] for feed in shapes["feed"] if feed[0] == net_name]
    if not feeds:
        fail(f"{args.outlines} holds no {net_name} feed points")

    # worst pin a pixel
    columns = math.ceil((die_x1 - die_x0) / args.pixel)
    rows = math.ceil((die_y1 - die_y0) / args.pixel)
    worst = [None] * (columns * rows)
    for x, y, drop in points:
        column = int((x - die_x0) / args.pixel)
        row = rows - 1 - int((y - die_y0) / args.pixel)
        if not (-1 <= column <= columns and -1 <= row <= rows):
            fail(f"{args.voltages} has a pin at ({x}, {y}) um, outside the die of {level} in {args.outlines}")
        index = min(max(row, 0), rows - 1) * columns + min(max(column, 0), columns - 1)
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
    peak = max(point[2] for point in points)

    # canvas layout from the top down
    zoom = args.zoom
    map_width = columns * zoom
    map_height = rows * zoom
    title = f"{level} {net_name}  worst {millivolts(peak, args.supply):.2f} mV, {peak:.3f}%  {args.title}"
    legend = []
    if shapes["tile"]:
        legend.append(("tile", "tiles"))
    if shapes["sram"]:
        legend.append(("sram", "SRAMs"))
    if pads:
        legend.append(("pad", f"{net_name} bump pads"))
    legend.append(("feed", f"{net_name} feed points"))
    caption_width = sum(LINE + 6 + len(label) * ADVANCE + CAPTION_GAP for _, label in legend) - CAPTION_GAP
    width = 2 * MARGIN + max(map_width, text_width(title), caption_width)
    map_left = MARGIN
    map_top = MARGIN + LINE + 6
    bar_top = map_top + map_height + 8 + LINE + 4
    caption_top = bar_top + BAR_HEIGHT + 4 + LINE + 8
    canvas = Canvas(width, caption_top + LINE + MARGIN)
    canvas.text(MARGIN, MARGIN, title)

    for row in range(rows):
        line = b"".join(bytes(BLACK if drop is None else colour(drop / args.scale)) * zoom
                        for drop in worst[row * columns:(row + 1) * columns])
        for copy in range(zoom):
            canvas.rows[map_top + row * zoom + copy][3 * map_left:3 * (map_left + map_width)] = line

    def screen_x(x):
        return map_left + round((x - die_x0) / args.pixel * zoom)

    def screen_y(y):
        return map_top + map_height - round((y - die_y0) / args.pixel * zoom)

    def outline(box, rgb, thickness):
        x0, y0, x1, y1 = box
        canvas.frame(screen_x(x0), screen_y(y1), screen_x(x1), screen_y(y0), rgb, thickness)

    for kind in ("tile", "sram"):
        for shape in shapes[kind]:
            outline(shape[1:], OUTLINE[kind], 1)
    for pad in pads:
        outline(pad, OUTLINE["pad"], 2)
    for x, y in feeds:
        canvas.dot(screen_x(x), screen_y(y))

    # colour bar, mV above and percent of the supply below
    for offset in range(map_width):
        canvas.fill(map_left + offset, bar_top, map_left + offset + 1, bar_top + BAR_HEIGHT,
                    colour(offset / (map_width - 1)))
    for tick in range(BAR_TICKS + 1):
        percent = args.scale * tick / BAR_TICKS
        centre = map_left + round((map_width - 1) * tick / BAR_TICKS)
        canvas.fill(centre, bar_top - 3, centre + 1, bar_top + BAR_HEIGHT + 3, TEXT)
        for label, top in ((f"{figure(millivolts(percent, args.supply), 2)} mV", bar_top - 4 - LINE),
                           (f"{figure(percent, 3)}%", bar_top + BAR_HEIGHT + 4)):
            left = min(max(centre - text_width(label) // 2, map_left), map_left + map_width - text_width(label))
            canvas.text(left, top, label)

    # caption, a swatch for each kind of shape
    x = MARGIN
    middle = caption_top + 7 * TEXT_SCALE // 2
    for kind, label in legend:
        if kind == "feed":
            canvas.dot(x + LINE // 2, middle)
        else:
            canvas.frame(x, caption_top, x + LINE, caption_top + 7 * TEXT_SCALE, OUTLINE[kind], 2)
        x = canvas.text(x + LINE + 6, caption_top, label) + CAPTION_GAP

    canvas.write_png(args.png)
    print(f"ir_map: {args.png}, {len(points)} pins, worst {peak:.3f}%, red at {args.scale}% of {args.supply} V")


if __name__ == "__main__":
    main()
