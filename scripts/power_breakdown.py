#!/usr/bin/env python3
# Standard-cell power by group and unit
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005

# Units by instance-name prefix, first match wins
# The tree builder names each buffer after the clock net that it buffers, so the root tree's buffers end in _clk
# and those behind a clock gate carry the gated net's name.
UNITS = (
    (r"g_lane\[(\d+)\]\.u_lane\.", "lane {} datapath"),
    (r"g_lane\[(\d+)\]\.u_regbank\.", "lane {} register bank"),
    (r"u_link\.", "link"),
    (r"u_xbar\.", "crossbar"),
    (r"u_mop_queue\.", "macro-operation queue"),
    (r"u_xfer_queue\.", "transfer queue"),
    (r"u_result_reader\.", "result reader"),
    (r"u_csr\.", "control registers"),
    (r"g_channel\[\d+\]\.", "channels"),
    (r"u_bank\d+\.", "bank wrappers"),
    (r"u_(mop|xfer)_list\.", "list wrappers"),
    (r"clkbuf_(leaf_)?[\d_]*(_f_)?clk$", "clock tree, root"),
    (r"clk(buf|load)_", "clock tree, gated branches"),
    (r"u_reset_sync\.|reset_stage\$|[a-z]+_rst_n(\[\d+\])?\$", "reset pipeline"),
    (r"(rebuffer|hold|input|output|load_slew)\d|scan_(in|out)\d+_buffer", "top-level buffers"),
    (r"_\d+_$|(remap|eco)\d", "top-level logic"),
    (r"spare_", "spare cells"),
    (r"(FILLER|TAP|PHY)_", "fill and taps"),
)
UNIT_PATTERNS = [(re.compile(pattern), name) for pattern, name in UNITS]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
GROUPS = ("clock", "sequential", "combinational")
PARTS = ("internal", "switching", "leakage")
REPORT_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+"
                         r"([-\d.eE+]+)\s+([-\d.eE+]+)")


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups()[:1])
    return None


def read_table(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no instances")
    for row in rows:
        for part in PARTS + ("total",):
            row[part] = 1e3 * float(row[f"{part}_w"])
    return rows


# Sign-off output folder: figures, instance table and the groups of its clock run
def read_signoff(folder):
    with open(os.path.join(folder, "report.json")) as text:
        report = json.load(text)
    rows = read_table(os.path.join(folder, "power", "instances.tsv"))
    groups_log = os.path.join(folder, "power", "clocks.log")
    if not os.path.isfile(groups_log):
        raise FileNotFoundError(f"missing {groups_log}")
    members = {"sequential": set(), "clock": set()}
    period = None
    with open(groups_log) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in members:
                members[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                period = float(words[2])
    if not members["sequential"] or not members["clock"]:
        raise ValueError(f"{groups_log} gives no sequential or clock group")

    # Assign groups as the sign-off run does: macros first, then the clock network, then registers
    for row in rows:
        name = row["instance"]
        if not STANDARD_CELL.search(row["cell"]):
            row["group"] = "macro"
        elif name in members["clock"]:
            row["group"] = "clock"
        elif name in members["sequential"]:
            row["group"] = "sequential"
        else:
            row["group"] = "combinational"

    figures = report["figures"]
    totals = {
        "clock": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "macro": figures["macro_power_mw"],
        "standard": figures["power_mw"] - figures["macro_power_mw"],
    }
    design_parts = {part: figures[f"{part}_power_mw"] for part in PARTS}
    source = f"{report['name']}, signoff {report['version']}, verdict {report['verdict']}"
    if period:
        source += f", clk {1e9 * period:.3f} ns"
    return rows, totals, design_parts, source


# Instance table and power report of one activity window
def read_window(table, report):
    rows = read_table(table)
    for row in rows:
        row["group"] = row["group"].lower()
        if row["group"] not in GROUPS + ("macro", "pad"):
            raise ValueError(f"{table}: unknown group {row['group']} of {row['instance']}")
    if not os.path.isfile(report):
        raise FileNotFoundError(f"missing {report}")
    with open(report) as text:
        lines = {match.group(1).lower(): [1e3 * float(match.group(index)) for index in range(2, 6)]
                 for line in text if (match := REPORT_LINE.match(line.strip()))}
    if set(lines) != {"sequential", "combinational", "clock", "macro", "pad", "total"}:
        raise ValueError(f"{report} holds no complete power report")
    totals = {group: lines[group][3] for group in GROUPS + ("macro",)}
    totals["standard"] = sum(lines[group][3] for group in GROUPS)
    design_parts = {part: lines["total"][index] for index, part in enumerate(PARTS)}
    return rows, totals, design_parts, f"{os.path.basename(table)} with {os.path.basename(report)}"


def close(value, figure):
    return abs(value - figure) <= TOLERANCE * abs(figure) + 1e-6


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" if index == 0 else f"{header:>{width}}"
                             for index, (header, width) in enumerate(zip(headers, widths))), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Break the standard-cell power of a sign-off run or of an "
                                                 "activity window down by group and unit.")
    parser.add_argument("--signoff", help="sign-off output folder")
    parser.add_argument("--table", help="instance table of a window, as window_power.tcl writes it")
    parser.add_argument("--report", help="power report of the same window")
    args = parser.parse_args()
    if bool(args.signoff) == bool(args.table) or bool(args.table) != bool(args.report):
        parser.error("give either --signoff, or --table with --report")

    try:
        if args.signoff:
            rows, totals, design_parts, source = read_signoff(args.signoff)
        else:
            rows, totals, design_parts, source = read_window(args.table, args.report)
        print(f"power-breakdown: {source}, {len(rows)} instances", flush=True)

        # Sum the instances by group and unit
        by_group = defaultdict(lambda: defaultdict(float))
        by_unit = defaultdict(lambda: defaultdict(float))
        unmapped = []
        for row in rows:
            group = row["group"]
            for part in PARTS + ("total",):
                by_group[group][part] += row[part]
            if group in ("macro", "pad"):
                continue
            unit = unit_of(row["instance"])
            if unit is None:
                unmapped.append(row["instance"])
                continue
            entry = by_unit[unit]
            entry[group] += row["total"]
            entry["total"] += row["total"]
            for part in PARTS:
                entry[part] += row[part]
            if group == "sequential":
                entry["flops"] += 1
        if unmapped:
            raise ValueError(f"{len(unmapped)} instances belong to no unit, first {', '.join(unmapped[:5])}")

        # Hold the parts to the report's figures
        standard = {part: sum(by_group[group][part] for group in GROUPS) for part in PARTS + ("total",)}
        checks = [(f"{group} group", by_group[group]["total"], totals[group]) for group in GROUPS]
        checks.append(("standard cells", standard["total"], totals["standard"]))
        checks += [(f"{part} power of the design", sum(by_group[group][part] for group in by_group), design_parts[part])
                   for part in PARTS]
        checks.append(("sum of the units", sum(entry["total"] for entry in by_unit.values()), totals["standard"]))
        misses = [f"{name} {value:.4f} mW against {figure:.4f} mW" for name, value, figure in checks
                  if not close(value, figure)]
        for name, value, figure in checks:
            print(f"power-breakdown: {name} {value:.4f} mW, report {figure:.4f} mW", flush=True)
        # A sign-off report counts the specification's SRAM estimates into its macro figure.
        print(f"power-breakdown: macros {by_group['macro']['total']:.4f} mW in the table, "
              f"report {totals['macro']:.4f} mW, left out of the breakdown", flush=True)
        if misses:
            raise ValueError("parts off the report by more than 0.5%: " + "; ".join(misses))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power-breakdown: {error}")
        return 1

    # Print the groups
    total = standard["total"]
    group_rows = []
    for group, label in (("clock", "clock network"), ("sequential", "sequential"), ("combinational", "combinational")):
        entry = by_group[group]
        group_rows.append([label] + [f"{entry[part]:.3f}" for part in PARTS + ("total",)]
                          + [f"{100 * entry['total'] / total:.1f}"])
    group_rows.append(["standard cells"] + [f"{standard[part]:.3f}" for part in PARTS + ("total",)] + ["100.0"])
    print("\nStandard cells by group (mW)\n")
    print(rst_table(["group", "internal", "switching", "leakage", "total", "share %"], group_rows))

    # Print the units, lanes in order
    order = {name: index for index, (_, name) in enumerate(UNITS)}
    units = sorted(by_unit, key=lambda unit: (order.get(re.sub(r"\d+", "{}", unit, count=1), len(order)), unit))
    unit_rows = []
    for unit in units:
        entry = by_unit[unit]
        unit_rows.append([unit, str(int(entry["flops"]))] + [f"{entry[group]:.3f}" for group in GROUPS]
                         + [f"{entry[part]:.3f}" for part in PARTS]
                         + [f"{entry['total']:.3f}", f"{100 * entry['total'] / total:.1f}"])
    for kind in ("datapath", "register bank"):
        lanes = [by_unit[unit] for unit in units if re.fullmatch(rf"lane \d+ {kind}", unit)]
        if lanes:
            unit_rows.append([f"all lanes, {kind}", str(int(sum(entry["flops"] for entry in lanes)))]
                             + [f"{sum(entry[key] for entry in lanes):.3f}" for key in GROUPS + PARTS]
                             + [f"{sum(entry['total'] for entry in lanes):.3f}",
                                f"{100 * sum(entry['total'] for entry in lanes) / total:.1f}"])
    print("\nStandard cells by unit (mW); the last rows add up the lanes\n")
    print(rst_table(["unit", "flops", "clock", "sequential", "combinational"] + list(PARTS) + ["total", "share %"],
                    unit_rows))
    print(f"\nPASS power-breakdown: {total:.3f} mW of standard cells in {len(by_unit)} units, "
          f"groups and parts within 0.5% of the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
