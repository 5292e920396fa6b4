#!/usr/bin/env python3
# Block SDC with scan_en held at its port
import re
import sys

PORT_CASE = "set_case_analysis 1 [get_ports scan_en]\n"
PIN_CASE = re.compile(r"^set_case_analysis [01] \[get_pins \{\n(?:  \S+\n)+\}\]\n", re.MULTILINE)

# Replace the case values on the loads of the scan_en tree with one on the port, as release 1.0 wrote it
# The port's 1 then reaches the clock gates' SE pins again.
source, target = sys.argv[1:3]
with open(source) as text:
    content = text.read()
blocks = PIN_CASE.findall(content)
if not blocks:
    sys.exit(f"release_case: no case value on a list of pins in {source}")
pins = sum(block.count("\n") - 2 for block in blocks)
content = PIN_CASE.sub("", content.replace(blocks[0], PORT_CASE, 1))
with open(target, "w") as text:
    text.write(content)
print(f"release_case: {len(blocks)} case commands on {pins} pins replaced by '{PORT_CASE.strip()}' in {target}")
