#!/usr/bin/env python3
# Power bench bounds out of reach
import argparse
import re
import sys

LOOSE = 1000000


# Raise every bound of the generated bounds file and drop every idle bound
def loosen(text):
    enables = re.search(r"localparam int ENABLES = (\d+);", text)
    if not enables:
        raise ValueError("no ENABLES count")
    count = int(enables.group(1))
    lines = text.split("\n")
    section = None
    changed = {"BOUNDS": 0, "IDLE_BOUNDS": 0}
    for index, line in enumerate(lines):
        if match := re.match(r"\s*localparam int (BOUNDS|IDLE_BOUNDS) \[ENABLES\]", line):
            section = match.group(1)
        elif section and line.strip().startswith("};"):
            section = None
        elif section and (match := re.match(r"^(\s*)-?\d+(,?)", line)):
            value = LOOSE if section == "BOUNDS" else -1
            lines[index] = f"{match.group(1)}{value}{match.group(2)}"
            changed[section] += 1
    if changed != {"BOUNDS": count, "IDLE_BOUNDS": count}:
        raise ValueError(f"{changed['BOUNDS']} bounds and {changed['IDLE_BOUNDS']} idle bounds for {count} enables")
    head = ["// Power bench bounds out of reach",
            f"// Written by tests/cases/enable_mutants/loose_bounds.py, every bound raised to {LOOSE} and no idle bound"]
    return "\n".join(head + [line for line in lines if not line.startswith("// ")])


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the power bench's bounds file with every bound "
                                                 "out of reach.")
    parser.add_argument("--bounds", required=True, help="bounds file that scripts/power_bounds.py generates")
    parser.add_argument("--out", required=True, help="loosened copy")
    args = parser.parse_args()
    try:
        with open(args.bounds) as text:
            loose = loosen(text.read())
    except (OSError, ValueError) as error:
        print(f"loose bounds: {args.bounds}: {error}")
        return 1
    with open(args.out, "w") as text:
        text.write(loose)
    print(f"loose bounds: {args.out} written from {args.bounds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
