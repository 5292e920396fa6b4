#!/usr/bin/env python3
# Top cell, outline and SRAMs of the delivered GDS
import argparse
import os
import sys
from fractions import Fraction

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from row_abutment import read_block  # noqa: E402

# SRAM masters and their instance counts
SRAMS = {"fakeram_256x64": 4, "fakeram7_128x64": 1, "fakeram7_256x32": 1}


def shape_count(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            total += 1
            shapes.next()
    return total


def main():
    parser = argparse.ArgumentParser(description="Check the top cell, outline and merged SRAMs of the block's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the block, for its SIZE")
    parser.add_argument("--top", default="caqueta_dsp")
    parser.add_argument("--outline-layer", default="235/0", help="layer and datatype of the die area")
    args = parser.parse_args()

    problems = []
    try:
        block = read_block(args.lef, args.top, 1000)
        size = [Fraction(block[side], block["units"]) for side in ("width", "height")]
        print(f"row-gds: {args.lef} gives {float(size[0]):.3f} x {float(size[1]):.3f} um", flush=True)

        print(f"row-gds: reading {args.gds}", flush=True)
        if not os.path.isfile(args.gds):
            raise OSError(f"missing {args.gds}")
        layout = kdb.Layout()
        layout.read(args.gds)
        per_micron = 1 / Fraction(layout.dbu).limit_denominator(1000000)

        # Check the top cell
        tops = [cell.name for cell in layout.top_cells()]
        print(f"row-gds: {layout.cells()} cells, top cells {', '.join(tops) or 'none'}, "
              f"database unit {layout.dbu} um", flush=True)
        if tops != [args.top]:
            problems.append(f"top cells are {', '.join(tops) or 'none'}, where only {args.top} is expected")
        top = layout.cell(args.top)
        if top is None:
            raise ValueError(f"no cell {args.top}")

        # Check the outline against the LEF SIZE, in database units of the GDS
        expected = [value * per_micron for value in size]
        if any(value.denominator != 1 for value in expected):
            raise ValueError("the LEF SIZE is not a whole number of GDS database units")
        expected = kdb.Box(0, 0, int(expected[0]), int(expected[1]))
        layer, datatype = (int(value) for value in args.outline_layer.split("/"))
        index = layout.find_layer(layer, datatype)
        outline = [] if index is None else [shape.bbox() for shape in top.shapes(index).each()]
        if len(outline) == 1:
            print(f"row-gds: outline {outline[0]} on {args.outline_layer}, bounding box {top.bbox()}, "
                  f"LEF SIZE {expected}", flush=True)
            if outline[0] != expected:
                problems.append(f"outline {outline[0]} on {args.outline_layer} differs from the LEF SIZE {expected}")
        else:
            print(f"row-gds: {len(outline)} shapes on {args.outline_layer}, so the bounding box {top.bbox()} "
                  f"stands for the outline", flush=True)
        if top.bbox() != expected:
            problems.append(f"bounding box {top.bbox()} differs from the LEF SIZE {expected}")

        # Count the SRAM instances anywhere under the top cell
        placed = {name: 0 for name in SRAMS}
        instances = top.begin_instances_rec()
        while not instances.at_end():
            name = instances.inst_cell().name
            if name in placed:
                placed[name] += 1
            instances.next()

        # Check each SRAM master for geometry
        for name, count in SRAMS.items():
            cell = layout.cell(name)
            if cell is None:
                problems.append(f"{name} is missing")
                print(f"row-gds: {name}: no such cell", flush=True)
                continue
            shapes = shape_count(layout, cell)
            print(f"row-gds: {name}: {shapes} shapes, bounding box {cell.bbox()}, "
                  f"{placed[name]} instances ({count} expected)", flush=True)
            if shapes == 0 or cell.bbox().empty():
                problems.append(f"{name} is empty")
            if placed[name] != count:
                problems.append(f"{name} is placed {placed[name]} times, {count} expected")
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL row-gds: {error}")
        return 1

    total = sum(placed.values())
    figure = f"{total} of {sum(SRAMS.values())} SRAM instances"
    if problems:
        print(f"FAIL row-gds: {figure}: {'; '.join(problems)}")
        return 1
    print(f"PASS row-gds: top cell {args.top}, outline {float(size[0]):.3f} x {float(size[1]):.3f} um as in the LEF, "
          f"{figure} with geometry")
    return 0


if __name__ == "__main__":
    sys.exit(main())
