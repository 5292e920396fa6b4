#!/usr/bin/env python3
# Liberty models against the flat timing
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

TOLERANCE_PS = 10.0
CORNERS = ("SS", "TT", "FF")
TOP = "caqueta_dsp"
HARNESS = "caqueta_dsp_harness"

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
PIN_CAPACITANCE = re.compile(r"^(\s*)(rise_|fall_)capacitance\s*:\s*([-\d.eE]+)\s*;")
CAPACITANCE_RANGE = re.compile(r"^\s*(rise_|fall_)capacitance_range\s*\(\s*([-\d.eE]+)\s*,\s*([-\d.eE]+)\s*\)\s*;")
MODEL_PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n', re.M)
MODEL_CAPACITANCE = re.compile(r"capacitance : [-\d.eE]+;")


# Write a netlist that holds the model as its only cell, with the block's ports
def write_harness(netlist, path):
    with open(netlist) as text:
        body = text.read()
    start = body.index(f"module {TOP} ")
    end = body.index("endmodule", start)
    ports = PORT_DECLARATION.findall(body[start:end])
    if not ports:
        raise ValueError(f"no ports found in {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module {HARNESS} ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip()} {name};".replace("  ", " ").replace("( ", "(")
              for direction, width, name in ports]
    lines.append(f"  {TOP} u_model (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return len(names)


# Copy each Liberty file with every pin capacitance at the low end of its range
# The early analysis loads pins with that end, so a model written from the copies carries early delays.
def write_early_cells(libraries, folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            lines = text.read().split("\n")
        last, changed = {}, 0
        for index, line in enumerate(lines):
            found = PIN_CAPACITANCE.match(line)
            if found:
                last[found.group(2)] = index
            found = CAPACITANCE_RANGE.match(line)
            if found and found.group(1) in last:
                target = last.pop(found.group(1))
                indent = PIN_CAPACITANCE.match(lines[target]).group(1)
                lines[target] = f"{indent}{found.group(1)}capacitance : {found.group(2)};"
                lines[index] = ""
                changed += 1
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as text:
            text.write("\n".join(lines))
        copies.append((copy, changed))
    return copies


def model_pins(text):
    pins = {}
    for found in MODEL_PIN.finditer(text):
        depth, end = 1, found.end()
        while depth:
            depth += (text[end] == "{") - (text[end] == "}")
            end += 1
        pins[found.group(1)] = (found.start(), end)
    return pins


# Make the early model: the late model with the early pin loads and clock-to-output arcs
# Setup and hold constraints stay those of the late model, which already pairs early and late paths.
def write_early_model(late_path, early_path, path, library):
    with open(late_path) as text:
        late = text.read()
    with open(early_path) as text:
        early = text.read()
    late_pins, early_pins = model_pins(late), model_pins(early)
    if set(late_pins) != set(early_pins):
        raise ValueError(f"{late_path} and {early_path} list different pins")
    pieces, done, outputs = [], 0, 0
    for name, (start, end) in sorted(late_pins.items(), key=lambda item: item[1][0]):
        body = late[start:end]
        other = early[early_pins[name][0]:early_pins[name][1]]
        load = MODEL_CAPACITANCE.search(other)
        if load:
            body = MODEL_CAPACITANCE.sub(load.group(0), body, count=1)
        if "timing_type : rising_edge;" in body:
            if "timing_type : rising_edge;" not in other:
                raise ValueError(f"{early_path}: no clock-to-output arc at {name}")
            body = body[:body.index("      timing() {")] + other[other.index("      timing() {"):]
            outputs += 1
        pieces += [late[done:start], body]
        done = end
    pieces.append(late[done:])
    text = "".join(pieces)
    header = re.match(r"library \((\w+)\)", text)
    if not header or outputs == 0:
        raise ValueError(f"{late_path}: no library header or no clock-to-output arc")
    with open(path, "w") as model:
        model.write(f"library ({library})" + text[header.end():])
    return outputs


def read_report(path):
    slacks = {}
    with open(path) as text:
        for line in text:
            port, check, value = line.rstrip("\n").split("\t")
            slacks[(port, check)] = None if value == "none" else float(value)
    return slacks


# Run the sessions, a few at a time
def run_sessions(args, root, sessions, out):
    waiting, running = list(sessions.items()), []
    while waiting or running:
        while waiting and len(running) < args.sessions:
            name, environment = waiting.pop(0)
            log = open(os.path.join(out, name.replace(" ", "_") + ".log"), "w")
            print(f"liberty-models: {name}, log in {log.name}", flush=True)
            words = [*shlex.split(args.sta), "-no_init", "-no_splash", "-exit", os.path.join(root, "scripts/port_timing.tcl")]
            running.append((name, log, subprocess.Popen(words, cwd=root, env=dict(os.environ, **environment),
                                                        stdout=log, stderr=subprocess.STDOUT)))
        name, log, process = running.pop(0)
        process.wait(timeout=args.timeout)
        log.close()
        if process.returncode != 0:
            raise RuntimeError(f"{name} exited with {process.returncode} (log {log.name})")


def main():
    parser = argparse.ArgumentParser(description="Write a Liberty model at each corner and hold its port timing "
                                                 "to the flat timing of the routed design.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner.lower()}", nargs="+", required=True, help=f"{corner} cells and macros")
    parser.add_argument("--sdc", default="scripts/liberty_models.sdc")
    parser.add_argument("--models", help="folder for the models; by default the output folder")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sessions", type=int, default=3, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    models = os.path.abspath(args.models or out)
    os.makedirs(out, exist_ok=True)
    os.makedirs(models, exist_ok=True)
    libraries = {corner: getattr(args, f"liberty_{corner.lower()}") for corner in CORNERS}

    try:
        for path in [args.netlist, args.spef, os.path.join(root, args.sdc)] + sum(libraries.values(), []):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing {path}")
        harness = os.path.join(out, "harness.v")
        count = write_harness(args.netlist, harness)
        print(f"liberty-models: harness with {count} port declarations in {harness}", flush=True)

        # Copy each corner's cells with their early pin loads
        early_cells = {}
        for corner in CORNERS:
            copies = write_early_cells(libraries[corner], os.path.join(out, "early_cells", corner))
            early_cells[corner] = [copy for copy, _ in copies]
            print(f"liberty-models: {corner}: {sum(changed for _, changed in copies)} pin capacitances "
                  f"set to the low end of their range in {len(copies)} Liberty copies", flush=True)

        # Write each corner's late and early models, then time the flat design and the models in the harness
        flat = {"NETLIST": os.path.abspath(args.netlist), "TOP": TOP, "SPEF_FILE": os.path.abspath(args.spef),
                "SDC_FILE": os.path.join(root, args.sdc)}
        writing, timing, models_at = {}, {}, {}
        for corner in CORNERS:
            cells = [os.path.abspath(path) for path in libraries[corner]]
            late = os.path.join(models, f"{TOP}_{corner.lower()}.lib")
            early = os.path.join(models, f"{TOP}_{corner.lower()}_early.lib")
            raw = os.path.join(out, f"early_arcs_{corner.lower()}.lib")
            models_at[corner] = (late, raw, early)
            writing[f"model writing at {corner}"] = dict(flat, LIB_FILES=" ".join(cells), MODEL_FILE=late,
                                                          MODEL_LIBRARY=f"{TOP}_{corner.lower()}")
            writing[f"early model writing at {corner}"] = dict(flat, LIB_FILES=" ".join(early_cells[corner]),
                                                                MODEL_FILE=raw,
                                                                MODEL_LIBRARY=f"{TOP}_{corner.lower()}_early")
            timing[f"flat timing at {corner}"] = dict(flat, LIB_FILES=" ".join(cells), MODEL_FILE="",
                                                      REPORT=os.path.join(out, f"flat_{corner}.tsv"))
            timing[f"model timing at {corner}"] = {"LIB_FILES": " ".join(cells), "MODEL_LATE": late,
                                                   "MODEL_EARLY": early, "NETLIST": harness,
                                                   "TOP": HARNESS, "SPEF_FILE": "", "MODEL_FILE": "",
                                                   "SDC_FILE": os.path.join(root, args.sdc),
                                                   "REPORT": os.path.join(out, f"model_{corner}.tsv")}
        run_sessions(args, root, writing, out)
        for corner in CORNERS:
            late, raw, early = models_at[corner]
            outputs = write_early_model(late, raw, early, f"{TOP}_{corner.lower()}_early")
            print(f"liberty-models: {corner}: early model with {outputs} early clock-to-output arcs in {early}",
                  flush=True)
        run_sessions(args, root, timing, out)

        # Compare port by port
        problems, worst = [], {}
        for corner in CORNERS:
            flat = read_report(os.path.join(out, f"flat_{corner}.tsv"))
            model = read_report(os.path.join(out, f"model_{corner}.tsv"))
            if set(flat) != set(model) or not flat:
                raise ValueError(f"{corner}: the flat design and the model list different ports")
            compared, largest, at = 0, 0.0, None
            for key in sorted(flat):
                expected = flat[key]
                seen = model[key]
                if (expected is None) != (seen is None):
                    problems.append(f"{corner} {key[0]} {key[1]}: "
                                    f"{'no path' if expected is None else 'a path'} flat, "
                                    f"{'no path' if seen is None else 'a path'} in the model")
                    continue
                if expected is None:
                    continue
                compared += 1
                difference = abs(seen - expected)
                if difference > largest:
                    largest, at = difference, f"{key[0]} {key[1]}"
                if difference > TOLERANCE_PS:
                    problems.append(f"{corner} {key[0]} {key[1]}: slack {seen:.1f} ps in the model, "
                                    f"{expected:.1f} ps flat")
            worst[corner] = largest
            print(f"liberty-models: {corner}: {compared} port checks, largest difference {largest:.1f} ps"
                  + (f" at {at}" if at else ""), flush=True)
            if compared == 0:
                problems.append(f"{corner}: no port has a timed path")
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL liberty-models: {error}")
        return 1

    figure = ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS)
    note = ("read each corner's late model with read_liberty -max and its early model with -min; "
            "SRAM arcs from typical-only views, so the figures are estimates")
    if problems:
        print(f"FAIL liberty-models: {len(problems)} port checks differ by more than {TOLERANCE_PS:.0f} ps "
              f"(largest {figure}): {'; '.join(problems[:5])}")
        return 1
    print(f"PASS liberty-models: largest difference between model and flat slack {figure} "
          f"(limit {TOLERANCE_PS:.0f} ps), models in {models}; {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
