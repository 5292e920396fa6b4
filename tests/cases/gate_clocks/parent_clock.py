#!/usr/bin/env python3
# Bad netlist for the gate clock check
"""Write a copy of a synthesized netlist in which one gated register takes its gate's parent clock."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", default="u_link.write_data[0]", help="register bit, as its flip-flop is named")
args = parser.parse_args()
with open(args.netlist) as source:
    text = source.read()

# Find the flip-flop and the net on its clock pin
flop = re.compile(r"^(\s*\w+\s+\\" + re.escape(args.register) + r"\$_\w+_\s*\((?:[^;]*?)\.CLK\()([^()]+?)(\s*\))",
                  re.M)
found = flop.findall(text)
if len(found) != 1:
    raise SystemExit(f"parent_clock: {len(found)} flip-flops named {args.register}, where one is expected")
gated = found[0][1].strip()

# Find the gate that drives that net, and its own clock
gate = re.compile(r"^\s*ICG\w+\s+(\S+)\s*\((?:[^;]*?)\.GCLK\(" + re.escape(gated) + r"\s*\)(?:[^;]*?)\.CLK\(([^()]+?)\s*\)",
                  re.M)
gates = gate.findall(text)
if len(gates) != 1:
    raise SystemExit(f"parent_clock: {len(gates)} clock gates drive {gated}, where one is expected")
parent = gates[0][1].strip()

# Move the clock pin to the parent clock
text = flop.sub(lambda match: f"{match.group(1)}{parent}{match.group(3)}", text)
with open(args.output, "w") as target:
    target.write(text)
print(f"parent_clock: {args.register} takes {parent}, the clock of {gates[0][0].lstrip(chr(92))}, in {args.output}")
