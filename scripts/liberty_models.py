#!/usr/bin/env python3
# Liberty models against the flat timing
import argparse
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

        # Write each corner's model, then time the flat design and the model in the harness
        flat = {"NETLIST": os.path.abspath(args.netlist), "TOP": TOP, "SPEF_FILE": os.path.abspath(args.spef),
                "SDC_FILE": os.path.join(root, args.sdc)}
        writing, timing = {}, {}
        for corner in CORNERS:
            cells = [os.path.abspath(path) for path in libraries[corner]]
            model = os.path.join(models, f"{TOP}_{corner.lower()}.lib")
            writing[f"model writing at {corner}"] = dict(flat, LIB_FILES=" ".join(cells), MODEL_FILE=model,
                                                          MODEL_LIBRARY=f"{TOP}_{corner.lower()}")
            timing[f"flat timing at {corner}"] = dict(flat, LIB_FILES=" ".join(cells), MODEL_FILE="",
                                                      REPORT=os.path.join(out, f"flat_{corner}.tsv"))
            timing[f"model timing at {corner}"] = {"LIB_FILES": " ".join(cells + [model]), "NETLIST": harness,
                                                   "TOP": HARNESS, "SPEF_FILE": "", "MODEL_FILE": "",
                                                   "SDC_FILE": os.path.join(root, args.sdc),
                                                   "REPORT": os.path.join(out, f"model_{corner}.tsv")}
        run_sessions(args, root, writing, out)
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
    note = "SRAM arcs from typical-only views, so the figures are estimates"
    if problems:
        print(f"FAIL liberty-models: {len(problems)} port checks differ by more than {TOLERANCE_PS:.0f} ps "
              f"(largest {figure}): {'; '.join(problems[:5])}")
        return 1
    print(f"PASS liberty-models: largest difference between model and flat slack {figure} "
          f"(limit {TOLERANCE_PS:.0f} ps), models in {models}; {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
