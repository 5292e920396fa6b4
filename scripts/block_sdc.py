#!/usr/bin/env python3
# Block SDC for each mode
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
TOP = "caqueta_dsp"
PLAIN_WORD = re.compile(r"^[\w.\-/]+$")
PLAIN_PIN = re.compile(r"^[^\s{}\\]+$")


class SdcError(Exception):
    pass


# Run STA sessions of scripts/sdc_session.tcl, a few at a time
def run_sessions(sessions, root, out, sta, limit, timeout, label, base=None):
    base = os.environ if base is None else base
    waiting, running = list(sessions.items()), []
    while waiting or running:
        while waiting and len(running) < limit:
            name, environment = waiting.pop(0)
            if os.path.exists(environment["REPORT"]):
                os.remove(environment["REPORT"])
            log = open(os.path.join(out, name.replace(" ", "_") + ".log"), "w")
            print(f"{label}: {name}, log in {log.name}", flush=True)
            words = [*shlex.split(sta), "-no_init", "-no_splash", "-exit", os.path.join(root, "scripts/sdc_session.tcl")]
            running.append((name, log, subprocess.Popen(words, cwd=root, env=dict(base, **environment),
                                                        stdout=log, stderr=subprocess.STDOUT)))
        name, log, process = running.pop(0)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise SdcError(f"{name} did not finish in {timeout} s (log {log.name})")
        finally:
            log.close()
        if process.returncode != 0:
            raise SdcError(f"{name} exited with {process.returncode} (log {log.name})")


# Read the early and late latency of each register that the clock reaches
# A register that the clock does not reach in this mode has no arrival, and the mean leaves it out, as the
# project's SDC does in the same session.
def read_latencies(path):
    latencies, unclocked = {}, 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                early, late = float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                raise SdcError(f"{path} line {number} is not 'pin, early, late': {line.strip()}")
            if len(fields) != 3:
                raise SdcError(f"{path} line {number} is not 'pin, early, late': {line.strip()}")
            if math.isinf(early) and math.isinf(late):
                unclocked += 1
                continue
            if not all(math.isfinite(value) and abs(value) < 1e6 for value in (early, late)):
                raise SdcError(f"{path} line {number} has no usable clock arrival: {line.strip()}")
            latencies[fields[0]] = (early, late)
    if not latencies:
        raise SdcError(f"{path} lists no register that the clock reaches")
    return latencies, unclocked


# Read the pin that the project's port delays count from, with its early and late latency
def read_reference(path):
    with open(path) as text:
        lines = text.read().splitlines()
    fields = lines[0].split("\t") if len(lines) == 1 else []
    try:
        early, late = float(fields[1]), float(fields[2])
    except (IndexError, ValueError):
        raise SdcError(f"{path} is not one line of 'pin, early, late'")
    if len(fields) != 3 or not all(math.isfinite(value) and abs(value) < 1e6 for value in (early, late)):
        raise SdcError(f"{path} is not one line of 'pin, early, late' with a clock arrival")
    return fields[0], (early, late)


# Read the loads that a session held in place of a port, as port, value and pin, with "free" for a clock gate pin
def read_case_loads(path):
    moved = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("0", "1", "free") or not PLAIN_PIN.match(fields[2]):
                raise SdcError(f"{path} line {number} is not 'port, 0, 1 or free, pin': {line.strip()}")
            moved.setdefault(fields[0], []).append((fields[1], fields[2]))
    return moved


# Choose the register whose early and late latency lie nearest the project's reference pin at every corner
# Sign-off times each corner in a session of its own, and there the project's SDC counts from the register
# nearest that corner's mean, which need not be the same register at SS and FF. Its setup figures follow that
# pin's late arrival and its hold figures the early one. Registers with the same midpoint differ in the spread
# between the two by the gates and loads above them, so all four arrivals are matched, by name among equals.
def choose_reference(by_corner, references):
    pins = set(by_corner[CORNERS[0]])
    for corner in CORNERS[1:]:
        if set(by_corner[corner]) != pins:
            raise SdcError(f"{corner} and {CORNERS[0]} list different register clock pins")
    means = {corner: sum(sum(latency) / 2 for latency in latencies.values()) / len(latencies)
             for corner, latencies in by_corner.items()}

    def offset(corner, pin):
        return max((by_corner[corner][pin][side] - references[corner][1][side] for side in (0, 1)), key=abs)

    ranked = sorted((max(abs(offset(corner, pin)) for corner in CORNERS), pin) for pin in pins)
    pin = ranked[0][1]
    offsets = {corner: offset(corner, pin) for corner in CORNERS}
    return pin, means, offsets, len(pins)


# Name each mode's project SDC, constraints/MODE.sdc unless a MODE=PATH item names another
def project_sdcs(items, modes):
    named = {}
    for item in items or []:
        mode, _, path = item.partition("=")
        if not mode or not path:
            raise SdcError(f"--project-sdc takes MODE=PATH, not '{item}'")
        if mode in named:
            raise SdcError(f"--project-sdc names the {mode} SDC twice")
        if mode not in modes and mode not in MODES:
            raise SdcError(f"--project-sdc names an SDC of {mode}, which is no mode")
        named[mode] = path
    return {mode: named.get(mode, os.path.join("constraints", f"{mode}.sdc")) for mode in modes}


def quote(pattern):
    return pattern if PLAIN_WORD.match(pattern) else "{" + pattern + "}"


def format_words(words):
    parts = []
    for word in words:
        if "text" in word:
            parts.append(quote(word["text"]))
        elif word["kind"] in ("all_inputs", "all_outputs"):
            parts.append("[" + " ".join([word["kind"], *word["patterns"]]).strip() + "]")
        else:
            parts.append(f"[get_{word['kind']} {quote(' '.join(word['patterns']))}]")
    return " ".join(parts)


def ports_of(words):
    return [pattern for word in words if word.get("kind") == "ports" for pattern in word["patterns"]]


def text_after(words, flag):
    texts = [word.get("text") for word in words]
    return words[texts.index(flag) + 1] if flag in texts else None


# Sort the recorded commands into the groups of the block SDC
def group_commands(commands, reset_port):
    groups = {name: [] for name in ("clock", "case", "load", "limits", "budgets", "reset", "derate", "sram")}
    for entry in commands:
        command, words = entry["command"], entry["words"]
        line = f"{command} {format_words(words)}"
        if command in ("create_clock", "set_clock_uncertainty"):
            groups["clock"].append(line)
        elif command == "set_case_analysis":
            groups["case"].append((words[0]["text"], ports_of(words), line))
        elif command in ("set_driving_cell", "set_load"):
            groups["load"].append(line)
        elif command in ("set_max_transition", "set_max_fanout", "set_max_capacitance"):
            groups["limits"].append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            groups["reset" if ports_of(words) == [reset_port] else "budgets"].append(line)
        elif command in ("set_max_delay", "set_false_path"):
            source = text_after(words, "-from")
            if source is None or source.get("patterns") != [reset_port]:
                raise SdcError(f"no written reason for the exception '{line}'; add one to the writer")
            groups["reset"].append(line)
            if command == "set_max_delay":
                groups["bound"] = words[-1]["text"]
        elif command == "set_timing_derate":
            objects = [word for word in words if "kind" in word]
            if not objects:
                groups["derate"].append(line)
            elif all(word["kind"] == "lib_cells" and all("fakeram" in pattern for pattern in word["patterns"])
                     for word in objects):
                groups["sram"].append(line)
            else:
                raise SdcError(f"no written reason for the instance derate '{line}'; add one to the writer")
        else:
            raise SdcError(f"no place in the block SDC for '{line}'; add one to the writer")
    if "bound" not in groups:
        raise SdcError(f"the constraints give {reset_port} no set_max_delay")
    for name in ("clock", "case", "load", "budgets", "reset", "derate"):
        if not groups[name]:
            raise SdcError(f"the constraints have no {name} commands")
    return groups


def write_sdc(path, mode, project_sdc, groups, moved, reference, references, means, offsets, count, period):
    lines = [f"# {TOP} block constraints, {mode} mode",
             f"# Generated by scripts/block_sdc.py from {project_sdc} and the routed clock tree. Do not edit.",
             "# Times are in ps and capacitances in fF.",
             "",
             "set_units -time ps -capacitance fF",
             "",
             "# Core clock",
             *groups["clock"],
             "set_propagated_clock [get_clocks clk]",
             "",
             "# Test controls"]
    held = {}
    for value, ports, line in groups["case"]:
        held.setdefault(value, []).extend(ports)
    for value, ports in held.items():
        lines.append(f"# {' and '.join(ports)} {'is' if len(ports) == 1 else 'are'} held at {value} in every "
                     f"{mode} analysis.")
    for value, ports, line in groups["case"]:
        if not set(ports) & set(moved):
            lines.append(line)
            continue
        if len(ports) != 1:
            raise SdcError(f"'{line}' holds several ports, and the writer moves one port's value at a time")
        held = {}
        for held_value, pin in moved[ports[0]]:
            held.setdefault(held_value, []).append(pin)
        free = held.pop("free", [])
        gate_pins = " and ".join(sorted({pin.rsplit("/", 1)[-1] for pin in free}))
        reason = (f"{ports[0]} is held at {value} on the loads of its buffer tree, each at the value that it takes "
                  f"there, and not at the port, so that the {gate_pins} pins of the {len(free)} clock gates stay "
                  f"free. OpenSTA passes no rising clock edge through an ICG with a constant 1 on SE or ENA, and the "
                  f"registers behind the gates would have no clock. The gates' ENA checks, which a constant SE "
                  f"turns off, are timed.")
        lines += textwrap.wrap(reason, 110, initial_indent="# ", subsequent_indent="# ",
                               break_long_words=False, break_on_hyphens=False)
        for held_value, pins in sorted(held.items()):
            lines += [f"set_case_analysis {held_value} [get_pins {{", *[f"  {pin}" for pin in pins], "}]"]
    lines += ["", "# Neighbour's port buffer and pin load", *groups["load"]]
    if groups["limits"]:
        lines += ["", "# Design rule limits", *groups["limits"]]
    chosen = " and ".join(f"{references[corner][0]} at {corner} (mean {means[corner]:.1f} ps)" for corner in CORNERS)
    apart = " and ".join(f"{abs(offsets[corner]):.2f} ps at {corner}" for corner in CORNERS)
    reason = (f"Every port delay counts from the clock arrival at {reference}. Sign-off times each corner on its "
              f"own, and the block's constraints then count from the register nearest that corner's mean clock "
              f"latency over the {count} registers that the clock reaches in this mode, {chosen}. This pin's early "
              f"and late arrivals lie within {apart} of theirs. The pin's arrival follows the corner and the early "
              "or late analysis, so this one file gives the slack of the block's sign-off constraints at SS and FF "
              "alike, where a latency written as a number would hold for one corner and one analysis only.")
    lines += ["", "# Port budgets", *textwrap.wrap(reason, 110, initial_indent="# ", subsequent_indent="# ",
                                               break_long_words=False, break_on_hyphens=False),
              *groups["budgets"]]
    bound = f"{groups['bound']} ps" + (" (one period)" if float(groups["bound"]) == float(period) else "")
    lines += ["",
              "# Asynchronous reset",
              "# rst_n is asynchronous and has no timing against clk. Its wire to the synchronizer and the test bypass",
              f"# is bounded by {bound}, and its hold check is dropped.",
              *groups["reset"],
              "",
              "# On-chip variation",
              *groups["derate"]]
    if groups["sram"]:
        lines += ["# The SRAM macros have typical views only, so their arcs take twice the standard-cell derate.",
                  *groups["sram"]]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a standalone block SDC for each mode, with the port delays "
                                                 "counted from the register whose clock arrivals lie nearest those "
                                                 "of the project's own reference at every corner.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner.lower()}", nargs="+", required=True, help=f"{corner} cells and macros")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--project-sdc", nargs="+", metavar="MODE=PATH",
                        help="project SDC of a mode, relative to the root; by default constraints/MODE.sdc")
    parser.add_argument("--views", required=True, help="folder for caqueta_dsp_MODE.sdc")
    parser.add_argument("--out", required=True, help="folder for the session logs and latencies")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", default=".")
    parser.add_argument("--sessions", type=int, default=2, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    os.makedirs(args.views, exist_ok=True)
    libraries = {corner: [os.path.abspath(path) for path in getattr(args, f"liberty_{corner.lower()}")]
                 for corner in CORNERS}

    try:
        project = project_sdcs(args.project_sdc, args.modes)
        for path in [args.netlist, args.spef, *[os.path.join(root, sdc) for sdc in project.values()],
                     *sum(libraries.values(), [])]:
            if not os.path.isfile(path):
                raise SdcError(f"missing {path}")

        # Measure the clock arrival at every register, each mode and corner in a session of its own
        sessions = {}
        for mode in args.modes:
            for corner in CORNERS:
                sessions[f"{mode} at {corner}"] = {
                    "LIB_FILES": " ".join(libraries[corner]), "NETLIST": os.path.abspath(args.netlist),
                    "SPEF_FILE": os.path.abspath(args.spef), "SDC_FILE": os.path.join(root, project[mode]),
                    "SIGNOFF_MODE": mode, "MEASURE": "latency",
                    "REPORT": os.path.join(out, f"latency_{mode}_{corner}.tsv"),
                    "REFERENCE": os.path.join(out, f"reference_{mode}_{corner}.tsv"),
                    "CASE_LOADS": os.path.join(out, f"case_loads_{mode}_{corner}.tsv")}
                if os.path.exists(sessions[f"{mode} at {corner}"]["REFERENCE"]):
                    os.remove(sessions[f"{mode} at {corner}"]["REFERENCE"])
        run_sessions(sessions, root, out, args.sta, args.sessions, args.timeout, "views-sdc")

        for mode in args.modes:
            by_corner, unclocked, references = {}, {}, {}
            for corner in CORNERS:
                by_corner[corner], unclocked[corner] = read_latencies(os.path.join(out, f"latency_{mode}_{corner}.tsv"))
                references[corner] = read_reference(os.path.join(out, f"reference_{mode}_{corner}.tsv"))
            reference, means, offsets, count = choose_reference(by_corner, references)
            moved = {corner: read_case_loads(os.path.join(out, f"case_loads_{mode}_{corner}.tsv"))
                     for corner in CORNERS}
            if any(moved[corner] != moved[CORNERS[0]] for corner in CORNERS):
                raise SdcError(f"{mode}: the corners hold different loads in place of the ports")
            moved = moved[CORNERS[0]]
            for port, loads in moved.items():
                print(f"views-sdc: {mode}: {port} held at {sum(value != 'free' for value, _ in loads)} loads of its "
                      f"tree, {sum(value == 'free' for value, _ in loads)} clock gate pins left free", flush=True)
            print(f"views-sdc: {mode}: mean clock latency " +
                  ", ".join(f"{means[corner]:.2f} ps at {corner}" for corner in CORNERS) +
                  f" over {count} registers ({unclocked[CORNERS[0]]} more that the clock does not reach)", flush=True)
            print(f"views-sdc: {mode}: the project's SDC counts from " +
                  ", ".join(f"{references[corner][0]} at {corner}" for corner in CORNERS) +
                  f"; reference pin {reference}, " +
                  ", ".join(f"{offsets[corner]:+.3f} ps from it at {corner}" for corner in CORNERS), flush=True)

            # Evaluate the project's SDC in its mode, with the chosen pin as the mean clock arrival
            result = subprocess.run(["tclsh", os.path.join(root, "scripts/sdc_commands.tcl"),
                                     os.path.join(root, project[mode]), mode, reference],
                                    capture_output=True, text=True, timeout=args.timeout)
            if result.returncode != 0:
                raise SdcError(f"{project[mode]}: {result.stderr.strip().splitlines()[-1:]}")
            commands = json.loads(result.stdout)
            periods = [text_after(entry["words"], "-period") for entry in commands
                       if entry["command"] == "create_clock"]
            if len(periods) != 1:
                raise SdcError(f"{project[mode]} creates {len(periods)} clocks, and the writer takes exactly one")
            groups = group_commands(commands, "rst_n")
            path = os.path.join(args.views, f"{TOP}_{mode}.sdc")
            write_sdc(path, mode, project[mode], groups, moved, reference, references, means, offsets, count,
                      periods[0]["text"])
            print(f"views-sdc: {mode}: {len(commands)} commands from {project[mode]} in {path}", flush=True)
    except (OSError, ValueError, SdcError, subprocess.TimeoutExpired) as error:
        print(f"FAIL views-sdc: {error}")
        return 1

    print(f"PASS views-sdc: {len(args.modes)} block SDC files in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
