#!/usr/bin/env python3
# Block SDC with one held pin misnamed
import re
import sys

PIN_CASE = re.compile(r"^set_case_analysis 1 \[get_pins \{\n  (\S+)\n", re.MULTILINE)

# Give the first pin held at 1 a name that matches nothing, as a renamed instance would
# OpenSTA only warns on such a name, so the pin stays free and the file holds one cell input fewer.
source, target = sys.argv[1:3]
with open(source) as text:
    content = text.read()
found = PIN_CASE.search(content)
if not found:
    sys.exit(f"unmatched_pin: no pin held at 1 in {source}")
name = found.group(1)
wrong = name.replace("/", "_renamed/", 1)
content = content[:found.start(1)] + wrong + content[found.end(1):]
with open(target, "w") as text:
    text.write(content)
print(f"unmatched_pin: {name} renamed {wrong} in {target}")
