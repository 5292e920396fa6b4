#!/usr/bin/env python3
# Cell counts by unit and threshold
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    # Read the instances of the flat netlist
    netlist = sys.argv[1]
    counts = Counter()
    thresholds = Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell.startswith("fakeram"):
                continue
            first = name.split(".")[0]
            unit = first if "." in name else "top"
            counts[unit] += 1
            vt = THRESHOLD.search(cell)
            thresholds[vt.group(1) if vt else "other"] += 1

    # Print the table
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"cell_counts: no cells found in {netlist}")
    print(f"{'unit':<28}{'cells':>8}")
    for unit, count in sorted(counts.items()):
        print(f"{unit:<28}{count:>8}")
    print(f"{'total':<28}{total:>8}")
    for vt in ("L", "R", "SL", "other"):
        share = 100.0 * thresholds[vt] / total
        print(f"threshold {vt:<18}{thresholds[vt]:>8}{share:>8.1f}%")


if __name__ == "__main__":
    main()
