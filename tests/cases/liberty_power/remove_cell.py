#!/usr/bin/env python3
# Bad views for the Liberty power check
"""Copy the block's Liberty models and functional SDC to a folder, with the cell group removed from one model."""
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("views")
parser.add_argument("output")
parser.add_argument("--model", default="caqueta_dsp_tt.lib")
parser.add_argument("--cell", default="caqueta_dsp")
args = parser.parse_args()

# Copy the models and the SDC
os.makedirs(args.output, exist_ok=True)
names = [f"caqueta_dsp_{corner}{kind}.lib" for corner in ("ss", "tt", "ff") for kind in ("", "_early")]
for name in names + ["caqueta_dsp_func.sdc"]:
    if not os.path.isfile(os.path.join(args.views, name)):
        sys.exit(f"remove_cell: no {name} in {args.views}")
    shutil.copy(os.path.join(args.views, name), args.output)

# Cut the cell group out of the chosen model by its braces
path = os.path.join(args.output, args.model)
with open(path) as source:
    text = source.read()
found = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(args.cell)}"?\s*\)\s*\{{', text, re.M)
if not found:
    sys.exit(f"remove_cell: no cell {args.cell} in {path}")
end, depth = found.end(), 1
while depth:
    depth += (text[end] == "{") - (text[end] == "}")
    end += 1
with open(path, "w") as target:
    target.write(text[:found.start()] + "\n" + text[end:])
print(f"remove_cell: {len(names)} models in {args.output}, {args.model} without cell {args.cell}")
