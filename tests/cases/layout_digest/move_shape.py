#!/usr/bin/env python3
# Bad GDS with one base-layer shape moved
"""Write a copy of the block's GDS in which one shape of one placed cell moves east by one grid step."""
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--layer", default="18/0", help="layer and datatype of the shape")
parser.add_argument("--step-um", type=float, default=0.001, help="manufacturing grid of the kit's technology LEF")
parser.add_argument("--top", default="caqueta_dsp")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
layer, datatype = (int(value) for value in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if top is None or index is None:
    sys.exit(f"move_shape: no cell {args.top} or no layer {args.layer} in {args.gds}")
step = round(args.step_um / layout.dbu)

# Take the westmost of the lowest placed cells that hold the layer
candidates = [instance for instance in top.each_inst()
              if not instance.is_regular_array() and not layout.cell(instance.cell_index).shapes(index).is_empty()]
if not candidates:
    sys.exit(f"move_shape: no placed cell holds {args.layer}")
instance = min(candidates, key=lambda candidate: (candidate.bbox().bottom, candidate.bbox().left))
master = layout.cell(instance.cell_index)

# Move one shape in a copy of the master that only this instance uses
copy = master.dup()
copy.name = f"{master.name}_MOVED"
shape = min(copy.shapes(index).each(), key=lambda item: (item.bbox().bottom, item.bbox().left))
before = shape.bbox()
shape.transform(kdb.Trans(step, 0))
instance.cell_index = copy.cell_index()
layout.write(args.output)
print(f"move_shape: in the {master.name} at {instance.trans}, the {args.layer} shape {before} moved east by "
      f"{step} database units ({args.step_um} um), written to {args.output}")
