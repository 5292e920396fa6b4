#!/usr/bin/env python3
# Bad Liberty model for the row timing check
"""Write a copy of a block's Liberty model with the clock-to-output delay of one output port made slower."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("model")
parser.add_argument("output")
parser.add_argument("--port", default="e_data")
parser.add_argument("--slower-ps", type=float, default=700.0)
args = parser.parse_args()

with open(args.model) as source:
    text = source.read()
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"slow_output: no time_unit of 1ps or 1ns in {args.model}")
added = args.slower_ps if unit.group(1) == "ps" else args.slower_ps / 1000.0


# Add the delay to every entry of a delay table, and leave the transitions as they are
def slower(table):
    values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) + added:.5f}", table.group(2))
    return f"{table.group(1)}{values}{table.group(3)}"


# Find each pin of the port by its braces, and slow its clock-to-output arc
pieces, done, pins, tables = [], 0, 0, 0
for found in re.finditer(rf'pin\("{re.escape(args.port)}(\[\d+\])?"\)', text):
    end = text.index("{", found.start()) + 1
    depth = 1
    while depth:
        depth += (text[end] == "{") - (text[end] == "}")
        end += 1
    pin = text[found.start():end]
    if "timing_type : rising_edge;" not in pin:
        sys.exit(f"slow_output: {found.group(0)} has no clock-to-output arc")
    pin, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))", slower, pin)
    pieces += [text[done:found.start()], pin]
    done = end
    pins += 1
    tables += count
if pins == 0 or tables == 0:
    sys.exit(f"slow_output: no delay table of {args.port} in {args.model}")
pieces.append(text[done:])
with open(args.output, "w") as target:
    target.write("".join(pieces))
print(f"slow_output: {tables} delay tables of {pins} {args.port} pins made {args.slower_ps:.0f} ps slower "
      f"in {args.output}")
