#!/usr/bin/env python3
# Bad abstract for the row abutment check
"""Write a copy of the block's LEF abstract with the shapes of one pin moved north."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--pin", default="e_valid")
parser.add_argument("--north-um", type=float, default=1.0)
args = parser.parse_args()

with open(args.lef) as source:
    text = source.read()

# Find the pin
pin = re.compile(rf"^([ \t]*PIN[ \t]+{re.escape(args.pin)}[ \t]*\n)(.*?)(^[ \t]*END[ \t]+{re.escape(args.pin)}[ \t]*$)",
                 re.M | re.S)
found = pin.search(text)
if not found:
    sys.exit(f"move_pin: no PIN {args.pin} in {args.lef}")


# Move every rectangle of it
def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1:.3f} {y1 + args.north_um:.3f} {x2:.3f} {y2 + args.north_um:.3f} ;"


body, count = re.subn(r"(RECT\s+(?:MASK\s+\d+\s+)?)([-\d.\s]+?)\s*;", move, found.group(2))
if count == 0:
    sys.exit(f"move_pin: PIN {args.pin} has no RECT")
with open(args.output, "w") as target:
    target.write(text[:found.start(2)] + body + text[found.end(2):])
print(f"move_pin: {count} shapes of {args.pin} moved {args.north_um} um north in {args.output}")
