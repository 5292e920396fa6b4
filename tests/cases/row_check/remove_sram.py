#!/usr/bin/env python3
# Bad GDS for the row GDS check
"""Write a copy of the block's GDS without one SRAM cell and its instances."""
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--cell", default="fakeram7_256x32")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
cell = layout.cell(args.cell)
if cell is None:
    sys.exit(f"remove_sram: no cell {args.cell} in {args.gds}")

# Delete the cell, which also deletes every instance of it
instances = sum(1 for _ in cell.each_parent_inst())
layout.delete_cell(cell.cell_index())
layout.write(args.output)
print(f"remove_sram: {args.cell} and every instance of it ({instances}) removed in {args.output}")
