#!/usr/bin/env python3
# Boundary timing of four blocks in a row
import argparse
import os
import re
import shlex
import subprocess
import sys

from pin_order import read_partners

INSTANCES = 4
TOP = "caqueta_dsp"
ROW = "caqueta_row"
SHARED = ("clk", "rst_n", "scan_en", "test_mode")
GROUPS = {"w_data": "stream", "w_valid": "stream", "w_sop": "stream", "w_ready": "ready",
          "chain_id_in": "chain ID", "scan_in": "scan"}
MODES = ("func", "shift")
CHECKS = (("setup", "SS"), ("hold", "FF"))

SDC_COMMAND = re.compile(r"^(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate)\s")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
BIT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")


# Read the block's ports from its netlist
def read_ports(netlist):
    with open(netlist) as text:
        body = text.read()
    start = body.find(f"module {TOP} ")
    if start < 0:
        start = body.find(f"module {TOP}(")
    if start < 0:
        raise ValueError(f"{netlist}: no module {TOP}")
    end = body.index("endmodule", start)
    ports = {}
    for direction, high, low, name in PORT_DECLARATION.findall(body[start:end]):
        ports[name] = (direction, int(high) if high else None, int(low) if low else None)
    if not ports:
        raise ValueError(f"{netlist}: no port declarations in {TOP}")
    return ports


def base_name(bit):
    return BIT.match(bit).group(1)


def range_text(port):
    _, high, low = port
    return "" if high is None else f"[{high}:{low}] "


# Write the row: instance k drives the west pins of instance k + 1 through nets named after them
# The first instance's chain_id_in is the row's base ID, so the instances take that ID plus 0 to 3.
def write_row(ports, partners, path):
    pairs = {}
    for west, east in partners:
        pairs[base_name(west)] = base_name(east)
    unknown = sorted(set(ports) - set(SHARED) - set(pairs) - set(pairs.values()))
    if unknown:
        raise ValueError(f"ports {', '.join(unknown)} are neither shared nor in a west and east pair")
    for west, east in pairs.items():
        if west not in ports or east not in ports or west not in GROUPS:
            raise ValueError(f"the pair {west} and {east} is not in the netlist or in a path group")
        if ports[west][0] == ports[east][0] or range_text(ports[west]) != range_text(ports[east]):
            raise ValueError(f"{west} and {east} do not face each other")

    row_ports = list(SHARED) + list(pairs) + list(pairs.values())
    lines = [f"// Row of {INSTANCES} {TOP} blocks, written by scripts/row_timing.py",
             f"module {ROW} ({', '.join(row_ports)});"]
    lines += [f"  {ports[name][0]} {range_text(ports[name])}{name};" for name in row_ports]
    for index in range(1, INSTANCES):
        lines += [f"  wire {range_text(ports[west])}{west}_{index};" for west in pairs]
    for index in range(INSTANCES):
        connections = [f".{name}({name})" for name in SHARED]
        for west, east in pairs.items():
            connections.append(f".{west}({west if index == 0 else f'{west}_{index}'})")
            connections.append(f".{east}({east if index == INSTANCES - 1 else f'{west}_{index + 1}'})")
        lines.append(f"  {TOP} u_dsp{index} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


# List every boundary path, from the driving pin to the receiving one
def write_paths(ports, partners, path):
    count = 0
    with open(path, "w") as text:
        for index in range(INSTANCES - 1):
            for west, east in partners:
                group = GROUPS[base_name(west)]
                if ports[base_name(west)][0] == "input":
                    through, end = f"u_dsp{index}/{east}", f"u_dsp{index + 1}/{west}"
                else:
                    through, end = f"u_dsp{index + 1}/{west}", f"u_dsp{index}/{east}"
                text.write(f"{group}\t{index + 1}\t{through}\t{end}\n")
                count += 1
    return count


# Hold the row's clock, uncertainty, test controls and derates to the block's own constraints
# The block's SRAM derates name its SRAM cells, which the models hide, so derates on library cells are left out.
# The block's shift SDC holds scan_en at the loads of its buffer tree rather than at the port, so that its
# clock gates pass the clock in OpenSTA. The models hide those pins, and the row holds scan_en at the port.
def compare_constraints(row_sdc, block_sdc):
    commands = []
    for path in (row_sdc, block_sdc):
        with open(path) as text:
            lines = {" ".join(line.split()) for line in text}
        commands.append({line for line in lines
                         if SDC_COMMAND.match(line) and "$" not in line and "get_lib_cells" not in line})
    pin_cases = {line for line in commands[1] if line.startswith("set_case_analysis") and "[get_pins" in line}
    if pin_cases:
        commands[1] = (commands[1] - pin_cases) | {"set_case_analysis 1 [get_ports scan_en]"}
    if not commands[1]:
        raise ValueError(f"{block_sdc}: no clock, uncertainty, case analysis or derate")
    if commands[0] != commands[1]:
        differences = sorted(commands[0] ^ commands[1])
        raise ValueError(f"{row_sdc} and {block_sdc} differ in: {'; '.join(differences[:4])}")
    return len(commands[0])


def read_report(path, expected):
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            group, abutment, through, end, slack = fields
            rows.append((group, through, end, None if slack == "none" else float(slack)))
    if len(rows) != expected:
        raise ValueError(f"{path}: {len(rows)} paths, {expected} expected")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Time the boundary paths of four blocks in a row from their "
                                                 "Liberty models.")
    parser.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    parser.add_argument("--pins", required=True, help="pin-order file, for the west and east partners")
    for corner in ("ss", "ff"):
        parser.add_argument(f"--liberty-{corner}", required=True, help=f"late model at {corner.upper()}")
        parser.add_argument(f"--liberty-{corner}-early", required=True, help=f"early model at {corner.upper()}")
    parser.add_argument("--block-sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="the block's constraints of the func and shift modes")
    parser.add_argument("--row-sdc", nargs=2, metavar=("FUNC", "SHIFT"),
                        default=[f"scripts/row_{mode}.sdc" for mode in MODES],
                        help="the row's constraints of the func and shift modes, relative to the root")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sessions", type=int, default=2, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    models = {"SS": (args.liberty_ss, args.liberty_ss_early), "FF": (args.liberty_ff, args.liberty_ff_early)}
    row_sdc = {mode: os.path.join(root, path) for mode, path in zip(MODES, args.row_sdc)}

    try:
        model_files = [model for pair in models.values() for model in pair]
        for path in [args.netlist, args.pins, *args.block_sdc, *row_sdc.values(), *model_files]:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing {path}")

        # Check the row's constraints against the block's
        for mode, block_sdc in zip(MODES, args.block_sdc):
            count = compare_constraints(row_sdc[mode], block_sdc)
            print(f"row-timing: {mode}: clock, uncertainty, test controls and derates as in {block_sdc} "
                  f"({count} commands)", flush=True)

        # Write the row and its boundary paths
        ports = read_ports(args.netlist)
        partners = read_partners(args.pins)
        netlist = os.path.join(out, "row.v")
        write_row(ports, partners, netlist)
        paths = os.path.join(out, "boundary_paths.tsv")
        count = write_paths(ports, partners, paths)
        print(f"row-timing: {INSTANCES} instances in {netlist}, {count} boundary paths at "
              f"{INSTANCES - 1} abutments", flush=True)

        # Time each mode, setup at SS and hold at FF, a few sessions at a time
        sessions = []
        for mode in MODES:
            for check, corner in CHECKS:
                late, early = models[corner]
                name = f"{mode}_{check}_{corner}"
                environment = {"MODEL_LATE": os.path.abspath(late), "MODEL_EARLY": os.path.abspath(early),
                               "NETLIST": netlist, "TOP": ROW, "CHECK": check, "PATHS": paths,
                               "SDC_FILE": row_sdc[mode],
                               "REPORT": os.path.join(out, f"{name}.tsv")}
                sessions.append((name, environment))
        waiting, running = list(sessions), []
        while waiting or running:
            while waiting and len(running) < args.sessions:
                name, environment = waiting.pop(0)
                log = open(os.path.join(out, f"{name}.log"), "w")
                print(f"row-timing: {name.replace('_', ' ')}, log in {log.name}", flush=True)
                words = [*shlex.split(args.sta), "-no_init", "-no_splash", "-exit",
                         os.path.join(root, "scripts/row_timing.tcl")]
                running.append((name, log, subprocess.Popen(words, cwd=root, env=dict(os.environ, **environment),
                                                            stdout=log, stderr=subprocess.STDOUT)))
            name, log, process = running.pop(0)
            process.wait(timeout=args.timeout)
            log.close()
            if process.returncode != 0:
                raise RuntimeError(f"{name} exited with {process.returncode} (log {log.name})")

        # Find the worst slack of each group, mode and check
        worst, problems = {}, []
        for name, environment in sessions:
            mode, check, corner = name.split("_")
            for group, through, end, slack in read_report(environment["REPORT"], count):
                if slack is None:
                    problems.append(f"{group} {mode} {check} at {corner}: no timed path from {through} to {end}")
                    continue
                key = (group, mode, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, through, end)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL row-timing: {error}")
        return 1

    # Print the table
    print(f"row-timing: {'group':<9} {'mode':<6} {'setup at SS':>12} {'hold at FF':>12}", flush=True)
    for group in dict.fromkeys(GROUPS.values()):
        for mode in MODES:
            cells = []
            for check, corner in CHECKS:
                found = worst.get((group, mode, check))
                cells.append(f"{found[0]:.1f} ps" if found else "none")
                if found and found[0] < 0:
                    problems.append(f"{group} {mode} {check} at {corner} {found[0]:.1f} ps "
                                    f"from {found[1]} to {found[2]}")
            print(f"row-timing: {group:<9} {mode:<6} {cells[0]:>12} {cells[1]:>12}", flush=True)

    setup = min(found[0] for key, found in worst.items() if key[2] == "setup")
    hold = min(found[0] for key, found in worst.items() if key[2] == "hold")
    figure = f"worst boundary setup slack {setup:.1f} ps at SS, hold slack {hold:.1f} ps at FF"
    if problems:
        more = f" and {len(problems) - 6} more" if len(problems) > 6 else ""
        print(f"FAIL row-timing: {figure}: {'; '.join(problems[:6])}{more}")
        return 1
    print(f"PASS row-timing: {figure}, over {count} boundary paths in the func and shift modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
