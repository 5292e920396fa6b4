# ECO picture

import argparse
import re
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import read_components, read_masters, write_png  # noqa: E402

LAYERS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd", "M6": "#8c564b",
          "M7": "#e377c2"}
BACKGROUND = "#ffffff"
CELL = "#e4e4e4"
LINK = "#f5d2a8"
MACRO = "#505050"
SPARE = "#c8c8c8"
TAKEN = "#000000"
TEXT = "#202020"
PHYSICAL_CELL = re.compile(r"(FILLER|TAP|PHY_EDGE)_")


def read_routes(def_file, names):
    """Wire segments of the named nets, as (layer, x0, y0, x1, y1) in database units"""
    routes = {name: [] for name in names}
    inside = False
    current = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in routes else None
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\b(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            last = None
            for x_text, y_text in point.findall(rest):
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    routes[current].append((layer, last[0], last[1], x, y))
                last = (x, y)
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list that the ECO wrote")
    parser.add_argument("--nets", required=True, help="touched nets that the ECO wrote")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    # Read the taken spares, the touched nets and the layout
    taken = [line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")]
    nets = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    sizes, blocks = read_masters(args.lef)
    dbu, die, components = read_components(args.def_file)
    routes = read_routes(args.def_file, nets)
    segments = sum(len(route) for route in routes.values())
    print(f"ECO picture: {len(components)} components, {len(taken)} taken spares, {len(nets)} nets with {segments} segments")
    missing = [name for name in taken if name not in {component[0] for component in components}]
    if missing or segments == 0:
        print(f"ECO picture: spares not found {missing} or no wires read")
        return 1

    # Frame the touched wires and taken spares with a margin
    xs = [x for route in routes.values() for _, x0, _, x1, _ in route for x in (x0, x1)]
    ys = [y for route in routes.values() for _, _, y0, _, y1 in route for y in (y0, y1)]
    for name, master, x, y, orient in components:
        if name in taken:
            xs.append(x)
            ys.append(y)
    margin = 3 * dbu
    left, right = max(die.left, min(xs) - margin), min(die.right, max(xs) + margin)
    bottom, top = max(die.bottom, min(ys) - margin), min(die.top, max(ys) + margin)
    step = -(-(right - left) // args.width)
    width = args.width
    height = -(-(top - bottom) // step)

    # Paint the cells, the link's cells, the spares and the macros
    palette = [BACKGROUND, CELL, LINK, SPARE, MACRO, TAKEN, TEXT] + list(LAYERS.values())
    index = np.zeros((height, width), np.uint8)

    def paint(x0, y0, x1, y1, colour):
        column0 = max(0, (x0 - left) // step)
        column1 = min(width, -(-(x1 - left) // step))
        row0 = max(0, (top - y1) // step)
        row1 = min(height, -(-(top - y0) // step))
        if column0 < column1 and row0 < row1:
            index[row0:row1, column0:column1] = colour

    for name, master, x, y, orient in components:
        if PHYSICAL_CELL.match(name) or master not in sizes:
            continue
        cell_width, cell_height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master in blocks:
            colour = 4
        elif name in taken:
            continue
        elif name.startswith("spare_"):
            colour = 3
        elif name.startswith("u_link."):
            colour = 2
        else:
            colour = 1
        paint(x, y, x + cell_width, y + cell_height, colour)

    # Draw the wires, the upper layers last, each at least two pixels wide
    half = max(1, step)
    for layer in sorted(LAYERS):
        colour = palette.index(LAYERS[layer])
        for route in routes.values():
            for wire_layer, x0, y0, x1, y1 in route:
                if wire_layer == layer:
                    paint(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, colour)

    # Outline the taken spares in black
    for name, master, x, y, orient in components:
        if name in taken:
            cell_width, cell_height = (round(size * dbu) for size in sizes[master])
            paint(x, y, x + cell_width, y + cell_height, 5)

    comment = f"Release 1.3 ECO: {len(taken)} spares and {len(nets)} nets, from {args.def_file}"
    write_png(args.png, index, palette, comment)
    print(f"ECO picture: {width} x {height} pixels, {step / dbu:.3f} um a pixel, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
