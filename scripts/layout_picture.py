# Layout picture

import argparse
import re
import struct
import zlib

import klayout.db as db
import numpy as np

UNITS = [
    ("link", "#f28e2b", r"u_link"),
    ("queues, CSR", "#9467bd", r"u_csr|u_mop_queue|u_xfer_queue|u_mop_list|u_xfer_list"),
    ("crossbar, channels", "#17becf", r"u_xbar|g_channel\[\d+\]|u_result_reader|u_bank\d"),
    ("lane 0", "#1f5fbf", r"g_lane\[0\]"),
    ("lane 1", "#2ca02c", r"g_lane\[1\]"),
    ("lane 2", "#d62728", r"g_lane\[2\]"),
    ("lane 3", "#e6b800", r"g_lane\[3\]"),
]
BACKGROUND = "#ffffff"
FILL = "#e8e8e8"
OTHER = "#8c8c8c"
MACRO = "#202020"
DIE = "#b0b0b0"
TEXT = "#202020"
TEXT_LEVELS = 6
OVERFLOW = "#ff0000"
PHYSICAL_CELL = re.compile(r"(FILLER|TAP|PHY_EDGE)_")


def read_masters(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif words == ["END", master]:
                    master = None
    return sizes, blocks


def read_components(def_file):
    dbu = 1000
    die = None
    components = []
    placement = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = db.Box(*[int(number) for number in re.findall(r"-?\d+", line)[:4]])
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = placement.search(statement)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            statement = ""
    return dbu, die, components


def read_overflow(report, dbu):
    boxes = []
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")
    with open(report) as text:
        for line in text:
            if "bbox" in line:
                match = pattern.search(line)
                if not match:
                    raise ValueError(f"{report}: cannot read '{line.strip()}'")
                boxes.append(db.Box(*[round(float(value) * dbu) for value in match.groups()]))
    return boxes


def write_png(path, index, palette, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = index.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), index.astype(np.uint8)])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colors = bytes(int(color[i:i + 2], 16) for color in palette for i in (1, 3, 5))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header) + chunk(b"PLTE", colors) + chunk(b"tEXt", b"Comment\0" + comment.encode()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def blend(color, weight):
    values = [round(int(color[i:i + 2], 16) * weight + int(BACKGROUND[i:i + 2], 16) * (1 - weight)) for i in (1, 3, 5)]
    return "#" + "".join(f"{value:02x}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=440)
    parser.add_argument("--congestion", help="global router's congestion report, whose cells are drawn in red")
    args = parser.parse_args()

    # Read the cell sizes and the placed components
    sizes, blocks = read_masters(args.lef)
    dbu, die, components = read_components(args.def_file)
    print(f"Layout picture: read {len(components)} components from {args.def_file}")

    # Sort the cells into the units, the gray cells, the physical cells and the macros
    unit_names = [re.compile(rf"({pattern})\.") for _, _, pattern in UNITS]
    unit_cells = [db.Region() for _ in UNITS]
    other_cells = db.Region()
    physical_cells = db.Region()
    macros = []
    for name, master, x, y, orient in components:
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in blocks:
            macros.append(box)
        elif PHYSICAL_CELL.match(name):
            physical_cells.insert(box)
        else:
            unit = next((index for index, pattern in enumerate(unit_names) if pattern.match(name)), None)
            (other_cells if unit is None else unit_cells[unit]).insert(box)
    for (label, _, _), cells in zip(UNITS, unit_cells):
        print(f"Layout picture: {cells.count()} cells of {label}")
    print(f"Layout picture: {other_cells.count()} cells of no unit, {len(macros)} macros")

    # Fit the die to the picture width, one pixel a whole number of database units
    margin = 4
    step = -(-die.width() // (args.width - 2 * margin))
    legend_top = -(-die.height() // step) + 2 * margin
    row_height = 24
    legend_rows = 6 if args.congestion else 5
    width = args.width
    height = legend_top + legend_rows * row_height + 2 * margin

    def pixel(point):
        return (die.top + margin * step - point.y) // step, (point.x - die.left + margin * step) // step

    # Measure what each group of cells covers in each pixel of the die
    def coverage(region):
        flipped = region.transformed(db.Trans(db.Trans.M0))
        flipped.move(-(die.left - margin * step), die.top + margin * step)
        flipped.merge()
        areas = flipped.rasterize(db.Point(0, 0), db.Vector(step, step), width, legend_top)
        return np.array(areas, dtype=float) / (step * step)

    # Give a pixel the color of the unit that covers most of it, when logic covers a tenth of it
    palette = [BACKGROUND, FILL, OTHER] + [color for _, color, _ in UNITS]
    logic = np.stack([coverage(other_cells)] + [coverage(cells) for cells in unit_cells])
    index = np.zeros((height, width), dtype=np.uint8)
    index[:legend_top][coverage(physical_cells) > 0.1] = 1
    covered = logic.sum(axis=0) > 0.1
    index[:legend_top][covered] = 2 + logic.argmax(axis=0)[covered]

    # Outline the die and the macros on whole pixels
    def color_index(color):
        if color not in palette:
            palette.append(color)
        return palette.index(color)

    def frame(top, left, bottom, right, color):
        index[top:bottom + 1, left] = index[top:bottom + 1, right] = color_index(color)
        index[top, left:right + 1] = index[bottom, left:right + 1] = color_index(color)

    def pixel_box(box):
        return (*pixel(db.Point(box.left, box.top)), *pixel(db.Point(box.right, box.bottom)))

    frame(*pixel_box(die), DIE)
    for box in macros:
        top, left, bottom, right = pixel_box(box)
        index[top:bottom + 1, left:right + 1] = 0
        frame(top, left, bottom, right, MACRO)

    # Mark the overflowing routing cells
    if args.congestion:
        overflow = read_overflow(args.congestion, dbu)
        for box in overflow:
            top, left, bottom, right = pixel_box(box)
            index[top - 1:bottom + 2, left - 1:right + 2] = color_index(OVERFLOW)
        print(f"Layout picture: {len(overflow)} overflowing routing cells from {args.congestion}")

    # Draw the legend in two columns under the die
    entries = [(label, color) for label, color, _ in UNITS]
    entries[3:3] = [("no unit", OTHER), ("fill, taps", FILL)]
    entries.append(("SRAM", None))
    if args.congestion:
        entries.append(("overflow", OVERFLOW))
    font = db.TextGenerator.default_generator()
    text_height = 17
    swatch = 13
    for number, (label, color) in enumerate(entries):
        top = legend_top + 6 + (number % legend_rows) * row_height
        left = margin + 4 + (number // legend_rows) * 296
        if color:
            index[top:top + swatch, left:left + swatch] = color_index(color)
        if color in (None, FILL):
            frame(top, left, top + swatch - 1, left + swatch - 1, MACRO if color is None else DIE)

        # Rasterize the label at a hundred database units a pixel
        glyphs = font.text(label, 0.001, text_height * 100 / (font.dheight() * 1000))
        columns = -(-glyphs.bbox().right // 100)
        areas = np.array(glyphs.rasterize(db.Point(0, 0), db.Vector(100, 100), columns, text_height), dtype=float)
        levels = np.round(areas[::-1] / 10000 * (TEXT_LEVELS - 1)).astype(int)
        text_top = top + swatch // 2 - text_height // 2
        text_left = left + swatch + 7
        for level in range(1, TEXT_LEVELS):
            rows, cols = np.nonzero(levels == level)
            index[text_top + rows, text_left + cols] = color_index(blend(TEXT, level / (TEXT_LEVELS - 1)))
    print(f"Layout picture: legend of {len(entries)} entries, {len(palette)} colors")

    # Write the picture
    write_png(args.png, index, palette, "Generated by scripts/layout_picture.py (make picture) from the routed DEF")
    print(f"Layout picture: wrote {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
