#!/usr/bin/env python3
# Block SDC with the mean clock latency 20 ps late
import re
import sys

SHIFT_PS = 20.0
PORT_DELAY = re.compile(r"^(set_(input|output)_delay .*-reference_pin \[get_pins (?:\{[^}]*\}|\S+)\] (?:-max |-min )?)"
                        r"(-?[\d.]+)( .*)$")

# Move every port delay as if the reference register's clock arrived 20 ps later
# An input then arrives 20 ps later, and an output is required 20 ps later.
source, target = sys.argv[1:3]
lines, changed = [], 0
with open(source) as text:
    for line in text.read().split("\n"):
        found = PORT_DELAY.match(line)
        if found:
            step = SHIFT_PS if found.group(2) == "input" else -SHIFT_PS
            line = f"{found.group(1)}{float(found.group(3)) + step:.1f}{found.group(4)}"
            changed += 1
        lines.append(line)
if changed == 0:
    sys.exit(f"late_latency: no port delay with a reference pin in {source}")
with open(target, "w") as text:
    text.write("\n".join(lines))
print(f"late_latency: {changed} port delays moved by {SHIFT_PS:.0f} ps in {target}")
