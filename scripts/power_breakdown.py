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
    (r"(?:g_lane\[\d+\]\.u_root_gate|u_control_root_gate|u_memory_root_gate)\.", "clock tree, root gates"),
    (r"u_reset_sync\.|reset_stage\$|[a-z]+_rst_n(\[\d+\])?\$", "reset pipeline"),
    (r"(rebuffer|hold|input|output|load_slew)\d|scan_(in|out)\d+_buffer", "top-level buffers"),
    (r"_\d+_$|(remap|eco)\d", "top-level logic"),
    (r"spare_", "spare cells"),
    (r"(FILLER|TAP|PHY)_", "fill and taps"),
)
UNIT_PATTERNS = [(re.compile(pattern), name) for pattern, name in UNITS]
ROOT_GATES = "clock tree, root gates"

# Clock tree by trace from the clock port
CLOCK_PORT = "clk"
ROOT_TREE = "clock tree, root"
BRANCH_ROOTS = "clock tree, branch roots"
UNIT_BRANCHES = "clock tree, unit branches"
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

# Clock tree by buffer name, only without a netlist
# The tree builder names each buffer after the clock net that it buffers, so the root tree's buffers end in _clk.
# The nets that the root gates drive carry synthesized names (_3068_), so their buffers fall under the branches.
NAME_RULES = (
    (r"clkbuf_(leaf_)?[\d_]*(_f_)?clk$", "clock tree, root by name"),
    (r"clk(buf|load)_", "clock tree, gated branches by name"),
)
NAME_PATTERNS = [(re.compile(pattern), name) for pattern, name in NAME_RULES]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
GROUPS = ("clock", "sequential", "combinational")
PARTS = ("internal", "switching", "leakage")
REPORT_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+"
                         r"([-\d.eE+]+)\s+([-\d.eE+]+)")


def unit_of(name, tree=None):
    if tree is not None and name in tree:
        return tree[name]
    patterns = UNIT_PATTERNS if tree is not None else UNIT_PATTERNS + NAME_PATTERNS
    for pattern, unit in patterns:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups()[:1])
    return None


def unit_order():
    order = []
    for _, name in UNITS:
        if name == ROOT_GATES:
            order += [ROOT_TREE, ROOT_GATES, BRANCH_ROOTS, UNIT_BRANCHES] + [name for _, name in NAME_RULES]
        else:
            order.append(name)
    return {name: index for index, name in enumerate(order)}


# Flat gate-level netlist: cell and pin connections of each instance, with assigned nets merged
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]*)\s*\)")


def read_netlist(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/|//[^\n]*", "", text.read(), flags=re.S)
    instances = {}
    aliases = {}
    modules = 0

    def canonical(net):
        while net in aliases:
            net = aliases[net]
        return net

    for statement in source.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules += 1
            if modules > 1:
                raise ValueError(f"{path} holds more than one module, a flat netlist is needed")
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*", statement)
            if not match:
                raise ValueError(f"{path}: unparsed assignment {' '.join(words)[:80]}")
            left, right = (canonical(name.replace("\\", "")) for name in match.groups())
            if left != right:
                aliases[left] = right
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement {' '.join(words)[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                for index, bit in enumerate(reversed(net[1:-1].split(","))):
                    pins[f"{pin}[{index}]"] = bit.strip().replace("\\", "")
            elif net:
                pins[pin] = net.replace("\\", "")
        if re.sub(r"[\s,]", "", CONNECTION.sub("", body)):
            raise ValueError(f"{path}: unparsed connection of {name}")
        instances[name.replace("\\", "")] = (cell, pins)
    if not instances:
        raise ValueError(f"{path} holds no instances")
    for cell, pins in instances.values():
        for pin, net in pins.items():
            pins[pin] = canonical(net)
    return instances


# Follow the clock from its port through buffers and clock gates
# Every gate starts a branch of its own. A gate whose branch reaches other gates is a root gate, and its branch is
# a branch root. Anything else on a clock net ends the trace.
def trace_clock(instances):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if CLOCK_PORT not in loads:
        raise ValueError(f"no instance is driven by {CLOCK_PORT}")

    owner = {}
    fed = defaultdict(list)
    sinks = defaultdict(int)
    pending = [(CLOCK_PORT, None)]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            raise ValueError(f"clock net {net} is reached twice")
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if TREE_CELL.match(cell) and pin == "A":
                owner[name] = gate
                if "Y" in pins:
                    pending.append((pins["Y"], gate))
            elif TREE_CELL.match(cell) and pin == "Y" or GATE_CELL.match(cell) and pin == "GCLK":
                continue
            elif GATE_CELL.match(cell) and pin == "CLK":
                fed[gate].append(name)
                if "GCLK" in pins:
                    pending.append((pins["GCLK"], name))
            else:
                sinks[gate] += 1

    gates = {name for names in fed.values() for name in names}
    root_gates = {gate for gate in gates if fed[gate]}

    def part(gate):
        return ROOT_TREE if gate is None else BRANCH_ROOTS if gate in root_gates else UNIT_BRANCHES

    tree = {name: part(gate) for name, gate in owner.items()}
    summary = {}
    for gate in [None] + sorted(gates):
        entry = summary.setdefault(part(gate), {"buffers": 0, "owners": 0, "gates": 0, "sinks": 0})
        entry["owners"] += 1
        entry["gates"] += len(fed[gate])
        entry["sinks"] += sinks[gate]
    for gate in owner.values():
        summary[part(gate)]["buffers"] += 1
    return tree, root_gates, gates, summary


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
    parser.add_argument("--netlist", help="netlist of the run, to trace the clock tree (default for a sign-off run: "
                                          "its layout/final.v)")
    args = parser.parse_args()
    if bool(args.signoff) == bool(args.table) or bool(args.table) != bool(args.report):
        parser.error("give either --signoff, or --table with --report")

    try:
        if args.signoff:
            rows, totals, design_parts, source = read_signoff(args.signoff)
        else:
            rows, totals, design_parts, source = read_window(args.table, args.report)
        print(f"power-breakdown: {source}, {len(rows)} instances", flush=True)
        netlist = args.netlist
        if netlist is None and args.signoff and os.path.isfile(os.path.join(args.signoff, "layout", "final.v")):
            netlist = os.path.join(args.signoff, "layout", "final.v")

        # Split the clock tree by trace, or by buffer name without a netlist
        tree = None
        if netlist:
            instances = read_netlist(netlist)
            names = {row["instance"] for row in rows}
            missing = [name for name in instances if name not in names]
            if missing:
                raise ValueError(f"{len(missing)} instances of {netlist} are not in the table, first "
                                 f"{', '.join(missing[:5])}")
            tree, root_gates, gates, summary = trace_clock(instances)
            named = {name for name, (cell, _) in instances.items()
                     if GATE_CELL.match(cell) and unit_of(name) == ROOT_GATES}
            if named != root_gates:
                raise ValueError("root gates by name and by trace differ: named only "
                                 f"{', '.join(sorted(named - root_gates)) or 'none'}, traced only "
                                 f"{', '.join(sorted(root_gates - named)) or 'none'}")
            print(f"power-breakdown: clock tree traced from {CLOCK_PORT} in {netlist}, {len(gates)} gates, "
                  f"{len(root_gates)} of them root gates", flush=True)
            for part, origin in ((ROOT_TREE, "the clock port"), (BRANCH_ROOTS, "root gates"),
                                 (UNIT_BRANCHES, "unit gates")):
                entry = summary.get(part, {"buffers": 0, "owners": 0, "gates": 0, "sinks": 0})
                if part != ROOT_TREE:
                    origin = f"{entry['owners']} {origin}"
                print(f"power-breakdown: {part}, {entry['buffers']} buffers from {origin} to {entry['gates']} "
                      f"gates and {entry['sinks']} other clock pins", flush=True)
        else:
            print("power-breakdown: no netlist, so the clock tree is split by buffer name only, with the branch "
                  "roots under the gated branches", flush=True)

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
            unit = unit_of(row["instance"], tree)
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
    order = unit_order()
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
