#!/usr/bin/env python3
# Bad netlist for the equivalence check
"""Write a copy of the placed netlist in which the buffer that drives e_data[0] is an inverter."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flip_gate.py NETLIST OUTPUT")
with open(sys.argv[1]) as source:
    text = source.read()

# Find the port buffer
# The router writes each cell as its master, its name and the pins in parentheses, on several lines.
buffer = re.compile(r"^(\s*)BUFx\w+?_ASAP7_75t_(L|R|SL)(\s+\S+\s*\((?:[^;]*?)\.Y\(e_data\[0\]\)\s*\);)", re.M)
matches = buffer.findall(text)
if len(matches) != 1:
    sys.exit(f"flip_gate: {len(matches)} buffers drive e_data[0], where one is expected")

# Flip it
text = buffer.sub(lambda match: f"{match.group(1)}INVx2_ASAP7_75t_{match.group(2)}{match.group(3)}", text)
with open(sys.argv[2], "w") as target:
    target.write(text)
print(f"flip_gate: the buffer of e_data[0] is an inverter in {sys.argv[2]}")
