#!/usr/bin/env python3
# GDS of a DEF, merged as the flow merges it
"""Merge a DEF with the kit's cell GDS through the flow's own merge function and the release's KLayout technology."""
import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="klayout.lyt that the release's flow wrote")
parser.add_argument("--def-folder", required=True, help="folder of the DEF that the flow merged, for the LEF paths")
parser.add_argument("--gds", nargs="+", required=True, help="cell GDS files of the kit")
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="caqueta_dsp")
parser.add_argument("--allow-empty", default="fakeram.*")
args = parser.parse_args()

# Make the technology's LEF paths absolute
# The flow writes them relative to the folder of its own DEF, so they fail for a DEF anywhere else.
with open(args.tech) as text:
    tech = text.read()
tech = re.sub(r"<lef-files>([^<]+)</lef-files>",
              lambda match: f"<lef-files>{os.path.abspath(os.path.join(args.def_folder, match.group(1)))}</lef-files>",
              tech)
missing = [path for path in re.findall(r"<lef-files>([^<]+)</lef-files>", tech) if not os.path.isfile(path)]
if missing:
    sys.exit(f"merge_gds: {len(missing)} LEF files of the technology are missing, such as {missing[0]}")
tech_copy = os.path.splitext(args.out)[0] + ".lyt"
with open(tech_copy, "w") as text:
    text.write(tech)

# Run the flow's merge
sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402

errors = merge_gds(pya_mod=kdb, tech_file=tech_copy, layer_map="", in_def=args.def_file, design_name=args.top,
                   in_files=" ".join(args.gds), seal_file="", out_file=args.out, allow_empty=args.allow_empty)
if errors:
    sys.exit(f"merge_gds: {errors} errors in the merge of {args.def_file}")
print(f"merge_gds: wrote {args.out}")
