#!/usr/bin/env python3
# Reset bypass with one synchronizer stage
import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    netlist = text.read()

# Feed the bypass from the first stage, so the second stage no longer matters
first_stage = re.search(r"DFFHQNx1_ASAP7_75t_R \\u_sync\.first_stage\S*\s*\(\s*\.QN\((\w+)\)", netlist)
second_stage = re.search(r"DFFHQNx1_ASAP7_75t_R \\u_sync\.q\S*\s*\(\s*\.QN\((\w+)\)", netlist)
if not first_stage or not second_stage:
    sys.exit("one_stage: the two synchronizer flip-flops were not found")
count = netlist.count(f".A({second_stage.group(1)})")
if count != 1:
    sys.exit(f"one_stage: {count} loads of the second stage, expected 1")
netlist = netlist.replace(f".A({second_stage.group(1)})", f".A({first_stage.group(1)})")
with open(target, "w") as text:
    text.write(netlist)
print(f"one_stage: the bypass now reads {first_stage.group(1)}, the first stage")
