#!/usr/bin/env python3
# Clock-gate enable duty against register updates
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import rst_table, unit_of  # noqa: E402

WRAPPER = "tests/power_window_tb.sv"
CLOCK_GATE_MODEL = "tests/icg_cell.sv"
SCOPE = ("power_window_tb", "bench", "dut")
CLOCK_PORT = "clk"
DUTY_GAP = 0.02

FIGURE_LINE = re.compile(r"^FIGURE (\w+) ([-\d.]+)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ANSI_PORT = re.compile(r"\b(input|output|inout)\b[^,;()]*?([A-Za-z_]\w*)\s*(?=[,)\n])")
PLAIN_PORT = re.compile(r"^\s*(input|output|inout)\b[^;]*?([A-Za-z_]\w*)\s*;", re.M)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d)")
GATE_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
INDEX = re.compile(r"\[\d+\]")


def plain(name):
    return name.strip().lstrip("\\")


# Port directions of the cell and macro models
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as text:
            source = text.read()
        for body in re.split(r"\bmodule\b", source)[1:]:
            name = re.match(r"\s*(\w+)", body).group(1)
            header, _, rest = body.partition(";")
            ports = {}
            for match in ANSI_PORT.finditer(header):
                ports[match.group(2)] = match.group(1)
            for match in PLAIN_PORT.finditer(rest.split("endmodule")[0]):
                ports[match.group(2)] = match.group(1)
            directions[name] = ports
    return directions


# Instances of the flat netlist with their pins and nets
def read_netlist(path, directions):
    with open(path) as text:
        source = text.read()
    body = source.split(");", 1)[1] if source.lstrip().startswith("module") else source
    instances = {}
    sinks = defaultdict(list)
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cell, name = match.group(1), plain(match.group(2))
        if cell not in directions:
            raise ValueError(f"no model gives the pins of {cell} ({name})")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if not net:
                continue
            net = plain(net)
            pins[pin] = net
            if directions[cell].get(pin) != "output":
                sinks[net].append((name, pin))
        instances[name] = (cell, pins)
    return instances, sinks


# Follow a clock net through buffers to its registers, gates and other loads
def trace(net, instances, sinks):
    registers, gates, others = [], [], []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in sinks.get(current, []):
            cell, pins = instances[name]
            if GATE_CELL.match(cell) and pin == "CLK":
                gates.append(name)
            elif REGISTER_CELL.match(cell) and pin == "CLK":
                registers.append(name)
            elif BUFFER_CELL.match(cell):
                pending += [net for output, net in pins.items() if output in ("Y", "Z")]
            else:
                others.append(f"{name}.{pin}")
    return registers, gates, others


def register_output(name, instances):
    cell, pins = instances[name]
    for pin in ("QN", "Q"):
        if pin in pins:
            return pins[pin]
    raise ValueError(f"register {name} ({cell}) has no connected output")


def read_activity(path):
    duty = {}
    with open(path) as text:
        for line in text:
            match = ACTIVITY_LINE.match(line.strip())
            if match and match.group(1).endswith(".ENA"):
                duty[match.group(1).replace("\\", "")[:-4]] = float(match.group(3))
    return duty


# Count clock edges, open gates and register updates in the trace
def read_trace(path, enables, outputs):
    watched = {CLOCK_PORT: [("clock", None)]}
    for gate, net in enables.items():
        watched.setdefault(net, []).append(("enable", gate))
    for register, net in outputs.items():
        watched.setdefault(net, []).append(("output", register))
    codes = defaultdict(list)
    widths = {}
    found = set()
    scope = []
    with open(path, "rb") as text:
        # Map the identifier codes of the design's nets
        for raw in text:
            words = raw.decode(errors="replace").split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$enddefinitions":
                break
            elif words[0] == "$var" and tuple(scope) == SCOPE:
                width, code, name = int(words[2]), words[3], plain(words[4])
                widths[code] = width
                if width == 1 and name in watched:
                    codes[code] += [(kind, key, 0) for kind, key in watched[name]]
                    found.add(name)
                elif width > 1 and len(words) > 6 and words[5].startswith("["):
                    high, low = (int(value) for value in words[5][1:-1].split(":"))
                    for offset in range(width):
                        bit = high - offset if high >= low else high + offset
                        if f"{name}[{bit}]" in watched:
                            codes[code] += [(kind, key, offset) for kind, key in watched[f"{name}[{bit}]"]]
                            found.add(f"{name}[{bit}]")
        missing = sorted(set(watched) - found)
        if missing:
            raise ValueError(f"{len(missing)} nets are not in the trace, first {', '.join(missing[:5])}")

        # Settle each time step: a rising clock edge first, then the values that it gave
        state = {}
        enabled = {}
        cycles = 0
        open_cycles = defaultdict(int)
        changes = defaultdict(list)
        pending = {}

        def settle():
            nonlocal cycles
            for code, value in pending.items():
                for kind, _, _ in codes[code]:
                    if kind == "clock" and state.get(code) == "0" and value == "1":
                        cycles += 1
                        for gate, level in enabled.items():
                            if level == "1":
                                open_cycles[gate] += 1
            for code, value in pending.items():
                old = state.get(code)
                for kind, key, offset in codes[code]:
                    if kind == "enable":
                        enabled[key] = value[offset]
                    elif kind == "output" and old is not None and old[offset] != value[offset] and cycles > 0:
                        changes[key].append(cycles)
                state[code] = value
            pending.clear()

        for raw in text:
            if raw[:1] == b"#":
                settle()
                continue
            line = raw.strip()
            if not line or line[:1] == b"$":
                continue
            if line[:1] in b"bB":
                value, code = line[1:].decode().split()
                if code in codes:
                    fill = value[0] if value[0] in "xz" else "0"
                    pending[code] = value.rjust(widths[code], fill)
            else:
                code = line[1:].decode()
                if code in codes:
                    pending[code] = chr(line[0])
        settle()
    return cycles, open_cycles, changes


def run(step, words, cwd, log, timeout):
    print(f"gate-duty: {step}, log in {log}", flush=True)
    result = subprocess.run(words, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    with open(log, "w") as text:
        text.write(result.stdout + result.stderr)
    return result


# Simulate the workload on the netlist and record the whole run
def record(args, root):
    with open(os.path.join(root, args.design)) as text:
        design = json.load(text)
    with open(os.path.join(root, args.config), "rb") as text:
        config = tomllib.load(text)
    models = [os.path.join(root, name) for macro in config.get("macro", []) for name in macro.get("model", [])]
    bench = [os.path.join(root, name) for name in design["bench"]["files"]]
    files = [os.path.abspath(args.netlist), os.path.abspath(args.cells), os.path.join(root, CLOCK_GATE_MODEL)]
    files += models + bench + [os.path.join(root, WRAPPER)]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as text:
        text.write("\n".join(files) + "\n")
    workload = [entry for entry in design["bench"]["plusargs"] if "workload" in entry]
    if not workload:
        raise ValueError("the design description names no workload run")
    period = design["clocks"][0]["period_ns"]
    plusargs = shlex.split(workload[0]) + [f"+period_ns={period}"]
    simulator = shlex.split(args.simulator.replace("{files}", file_list))

    log = os.path.join(args.out, "workload.log")
    result = run("simulating the workload", simulator + plusargs, root, log, args.timeout)
    lines = [line.strip() for line in result.stdout.splitlines()]
    if result.returncode != 0 or "BENCH PASS" not in lines:
        raise RuntimeError(f"the workload run on the netlist did not pass (log {log})")
    figures = {match.group(1): float(match.group(2)) for line in lines if (match := FIGURE_LINE.match(line))}

    # The window stops one cycle before the bench's last, so that the wrapper ends the run and flushes the trace.
    end = (figures["cycles"] - 1) * period
    trace_file = os.path.join(args.out, "whole.vcd")
    log = os.path.join(args.out, "whole_window.log")
    extra = ["+window_start_ns=0", f"+window_end_ns={end}", f"+activity={trace_file}"]
    result = run(f"recording the whole run, 0 to {end:.2f} ns", simulator + plusargs + extra, root, log, args.timeout)
    if result.returncode != 0 or "POWERWINDOW DONE" not in result.stdout:
        raise RuntimeError(f"the whole run was not recorded (log {log})")
    return trace_file, models


def role_of(gate):
    unit = unit_of(gate) or "top level"
    kind = re.sub(r"^lane \d+ ", "", unit)
    kind = {"datapath": "lane datapaths", "register bank": "register banks"}.get(kind, kind)
    role = re.sub(r"^(g_lane\[\d+\]\.u_\w+|g_channel\[\d+\]\.u_channel|u_bank\d+|u_\w+?)\.", "", gate)
    role = INDEX.sub("[*]", role).removesuffix(".u_icg")
    return kind, role


def main():
    parser = argparse.ArgumentParser(description="Compare each clock gate's enable duty on the workload with the "
                                                 "share of cycles in which a register behind it takes a new value.")
    parser.add_argument("--simulator", help="simulator command, with {files} for the file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", default="signoff/caqueta_dsp.toml")
    parser.add_argument("--design", default="design.json", help="design description, whose paths count from the root")
    parser.add_argument("--trace", help="trace of the whole run from an earlier call, in place of a new simulation")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not args.trace and not args.simulator:
        parser.error("give --simulator, or --trace of an earlier run")

    root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in (args.netlist, args.cells, args.activity):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing {path}")
        if args.trace:
            trace_file = args.trace
            with open(os.path.join(root, args.config), "rb") as text:
                config = tomllib.load(text)
            models = [os.path.join(root, name) for macro in config.get("macro", []) for name in macro.get("model", [])]
        else:
            trace_file, models = record(args, root)

        # Map each gate to the registers behind it
        directions = read_directions([args.cells, os.path.join(root, CLOCK_GATE_MODEL)] + models)
        instances, sinks = read_netlist(args.netlist, directions)
        all_registers = {name for name, (cell, _) in instances.items() if REGISTER_CELL.match(cell)}
        gates = {name for name, (cell, _) in instances.items() if GATE_CELL.match(cell)}
        print(f"gate-duty: {len(instances)} instances, {len(all_registers)} registers, {len(gates)} clock gates "
              f"in {os.path.basename(args.netlist)}", flush=True)
        ungated, top_gates, root_others = trace(CLOCK_PORT, instances, sinks)
        behind = {}
        for gate in gates:
            behind[gate] = trace(instances[gate][1]["GCLK"], instances, sinks)
        reached = set(ungated) | {register for registers, _, _ in behind.values() for register in registers}
        unclocked = sorted(all_registers - reached)
        nested = {gate: children for gate, (_, children, _) in behind.items() if children}
        print(f"gate-duty: {len(ungated)} registers on the clock tree without a gate, {len(top_gates)} gates on the "
              f"tree, {len(nested)} gates driving further gates", flush=True)
        if unclocked:
            print(f"gate-duty: {len(unclocked)} registers off the clock tree, first {', '.join(unclocked[:4])}",
                  flush=True)

        def below(gate):
            registers = list(behind[gate][0])
            for child in behind[gate][1]:
                registers += below(child)
            return registers

        # Read the sign-off duty and the trace
        duty = read_activity(args.activity)
        missing = sorted(gates - set(duty))
        if missing:
            raise ValueError(f"{len(missing)} gates have no enable activity in {args.activity}, first {missing[0]}")
        enables = {gate: instances[gate][1]["ENA"] for gate in gates}
        outputs = {register: register_output(register, instances) for register in reached}
        print(f"gate-duty: reading {trace_file}", flush=True)
        cycles, open_cycles, changes = read_trace(trace_file, enables, outputs)
        if cycles < 100:
            raise ValueError(f"the trace holds only {cycles} clock cycles")
        print(f"gate-duty: {cycles} cycles, {sum(len(value) for value in changes.values())} register updates",
              flush=True)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL gate-duty: {error}")
        return 1

    # Figures of each gate, and of the registers without one by unit
    rows = []
    for gate in sorted(gates):
        registers = below(gate)
        updated = {cycle for register in registers for cycle in changes.get(register, [])}
        toggles = sum(len(changes.get(register, [])) for register in registers)
        kind, role = role_of(gate)
        rows.append({"gate": gate, "unit": kind, "role": role, "flops": len(registers), "duty": duty[gate],
                     "open": open_cycles[gate] / cycles, "need": len(updated) / cycles,
                     "toggles": toggles, "others": len(behind[gate][2])})
    by_unit = defaultdict(list)
    for register in ungated:
        by_unit[role_of(register)[0]].append(register)
    for kind, registers in sorted(by_unit.items()):
        updated = {cycle for register in registers for cycle in changes.get(register, [])}
        rows.append({"gate": f"({kind}, no gate)", "unit": kind, "role": "no gate", "flops": len(registers),
                     "duty": 1.0, "open": 1.0, "need": len(updated) / cycles,
                     "toggles": sum(len(changes.get(register, [])) for register in registers), "others": 0})

    # Write every gate
    gate_table = os.path.join(args.out, "gates.tsv")
    with open(gate_table, "w") as text:
        text.write("gate\tunit\tflops\tena_duty\topen_share\tupdate_share\tupdates_per_flop_cycle\t"
                   "updates_per_flop_clock\tother_loads\n")
        for row in rows:
            per_flop = row["toggles"] / (row["flops"] * cycles) if row["flops"] else 0.0
            per_clock = per_flop / row["open"] if row["open"] else 0.0
            text.write(f"{row['gate']}\t{row['unit']}\t{row['flops']}\t{row['duty']:.4f}\t{row['open']:.4f}\t"
                       f"{row['need']:.4f}\t{per_flop:.4f}\t{per_clock:.4f}\t{row['others']}\n")
    print(f"gate-duty: every gate in {gate_table}", flush=True)

    # Gates by role within each unit
    groups = defaultdict(list)
    for row in rows:
        groups[(row["unit"], row["role"])].append(row)
    table = []
    for (kind, role), members in sorted(groups.items()):
        flops = sum(row["flops"] for row in members)
        weight = flops or len(members)
        mean = lambda key: sum(row[key] * (row["flops"] or 1) for row in members) / weight  # noqa: E731
        toggles = sum(row["toggles"] for row in members)
        clocks = sum(row["flops"] * row["open"] for row in members) * cycles
        table.append([kind, role, str(len(members)), str(flops), f"{mean('duty'):.3f}", f"{mean('open'):.3f}",
                      f"{mean('need'):.3f}", f"{toggles / (flops * cycles):.4f}" if flops else "-",
                      f"{toggles / clocks:.3f}" if clocks else "-", str(sum(row["others"] for row in members))])
    print(f"\nGates by unit and role over {cycles} cycles; shares are weighted by flops\n")
    print(rst_table(["unit", "gate", "gates", "flops", "enable duty", "open share", "update share",
                     "updates/flop/cycle", "updates/flop clock", "other loads"], table))

    # Units
    units = defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)
    summary = []
    for kind, members in sorted(units.items()):
        flops = sum(row["flops"] for row in members)
        if not flops:
            continue
        free = sum(row["flops"] for row in members if row["role"] == "no gate")
        weighted = lambda key: sum(row[key] * row["flops"] for row in members) / flops  # noqa: E731
        toggles = sum(row["toggles"] for row in members)
        clocks = sum(row["flops"] * row["open"] for row in members) * cycles
        summary.append([kind, str(flops), str(free), f"{weighted('duty'):.3f}", f"{weighted('open'):.3f}",
                        f"{weighted('need'):.3f}", f"{toggles / (flops * cycles):.4f}",
                        f"{toggles / clocks:.3f}" if clocks else "-"])
    print("\nFlops by unit; shares are weighted by flops, and a flop without a gate counts as always open\n")
    print(rst_table(["unit", "flops", "no gate", "enable duty", "open share", "update share", "updates/flop/cycle",
                     "updates/flop clock"], summary))

    # Hold the trace to the sign-off's activity, whose enable duty must match the trace's open cycles
    worst = max((row for row in rows if row["role"] != "no gate"), key=lambda row: abs(row["open"] - row["duty"]))
    gap = abs(worst["open"] - worst["duty"])
    print(f"\ngate-duty: largest gap between the trace's open share and the sign-off's enable duty: "
          f"{worst['gate']}, {worst['open']:.4f} against {worst['duty']:.4f}")
    if gap > DUTY_GAP:
        print(f"FAIL gate-duty: the trace is not the sign-off's workload run, {worst['gate']} is open in "
              f"{worst['open']:.4f} of the cycles against an enable duty of {worst['duty']:.4f} (gap above {DUTY_GAP})")
        return 1
    print(f"PASS gate-duty: {len(gates)} gates and {len(reached)} registers over {cycles} cycles of the workload")
    return 0


if __name__ == "__main__":
    sys.exit(main())
