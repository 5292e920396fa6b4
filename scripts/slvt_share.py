#!/usr/bin/env python3
# SLVT share of the standard cells
import argparse
import re
import sys

LIMIT_PCT = 35.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


# List the cell of every instance
def masters_from_def(path):
    masters, inside, declared = [], False, None
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside, declared = True, int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := DEF_COMPONENT.match(line)):
                masters.append(match.group(2))
    if declared is None or len(masters) != declared:
        raise ValueError(f"{path}: read {len(masters)} components where the section declares {declared}")
    return masters


def masters_from_verilog(path):
    with open(path) as text:
        body = text.read()
    return [master for master, _ in VERILOG_INSTANCE.findall(body) if master not in ("module", "input", "output", "wire")]


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of the standard cells in a layout or netlist.")
    parser.add_argument("design", help="DEF or Verilog netlist")
    args = parser.parse_args()

    print(f"slvt-share: reading {args.design}", flush=True)
    try:
        masters = masters_from_def(args.design) if args.design.endswith(".def") else masters_from_verilog(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt-share: {error}")
        return 1

    # Count logic cells only, since taps, fill and decaps would dilute the share
    standard = [master for master in masters if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    if not standard:
        print(f"FAIL slvt-share: no standard cells in {args.design}")
        return 1
    counts = {vt: sum(1 for master in standard if master.endswith("_" + vt)) for vt in ("L", "R", "SL")}
    share = 100.0 * counts["SL"] / len(standard)
    print(f"slvt-share: {len(standard)} standard cells, {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT; "
          f"{len(masters) - len(standard)} other instances left out", flush=True)

    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt-share: {share:.1f}% SLVT ({counts['SL']} of {len(standard)} cells), limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
