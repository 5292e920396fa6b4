#!/usr/bin/env python3
# Standard-cell power of a layout stage on the workload
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

WRAPPER = "tests/power_window_tb.sv"
CLOCK_GATE_MODEL = "tests/icg_cell.sv"
SCOPE = "power_window_tb/bench/dut"
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")

FIGURE_LINE = re.compile(r"^FIGURE (\w+) ([-\d.]+)$")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+"
                        r"([-\d.eE+]+)\s+([-\d.eE+]+)")
UNANNOTATED_LINE = re.compile(r"^unannotated\s+(\d+)$")


def run(step, words, cwd, log, timeout, env=None):
    print(f"stage-power: {step}, log in {log}", flush=True)
    result = subprocess.run(words, cwd=cwd, capture_output=True, text=True, timeout=timeout, env=env)
    with open(log, "w") as text:
        text.write(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Report the standard-cell power of a stage netlist over the "
                                                 "workload run and its load and idle windows.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="estimated parasitics of the stage")
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--label", default="stage")
    parser.add_argument("--limit-mw", type=float, help="bound on the standard-cell power over the whole run in mW")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in [args.netlist, args.spef, args.cells] + args.liberty:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing {path}")

        # List the netlist, its models and the testbench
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

        # Run the workload once for its length
        log = os.path.join(args.out, "workload.log")
        result = run("simulating the workload", simulator + plusargs, root, log, args.timeout)
        lines = [line.strip() for line in result.stdout.splitlines()]
        if result.returncode != 0 or "BENCH PASS" not in lines:
            raise RuntimeError(f"the workload run on the netlist did not pass (log {log})")
        figures = {match.group(1): float(match.group(2)) for line in lines if (match := FIGURE_LINE.match(line))}
        # The whole run is the sign-off's: every cycle of the workload from time zero
        windows = {"whole": (0.0, figures["cycles"] * period),
                   "load": (figures["load_start_ns"], figures["load_end_ns"]),
                   "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}

        # Record each window
        for name, (start, end) in windows.items():
            activity = os.path.join(args.out, f"{name}.vcd")
            log = os.path.join(args.out, f"{name}_window.log")
            extra = [f"+window_start_ns={start}", f"+window_end_ns={end}", f"+activity={activity}"]
            result = run(f"recording the {name} window, {start:.2f} to {end:.2f} ns", simulator + plusargs + extra,
                         root, log, args.timeout)
            if result.returncode != 0 or "POWERWINDOW DONE" not in result.stdout:
                raise RuntimeError(f"the {name} window was not recorded (log {log})")

        # Report the windows side by side
        sessions = {}
        for name in windows:
            environment = dict(os.environ, LIB_FILES=" ".join(args.liberty), NETLIST=os.path.abspath(args.netlist),
                               SDC_FILE=os.path.join(root, args.sdc), SPEF_FILE=os.path.abspath(args.spef),
                               ACTIVITY_SCOPE=SCOPE, ACTIVITY_FILE=os.path.join(args.out, f"{name}.vcd"))
            log = open(os.path.join(args.out, f"{name}_power.log"), "w")
            print(f"stage-power: power of the {name} window, log in {log.name}", flush=True)
            sessions[name] = (subprocess.Popen([*shlex.split(args.sta), "-no_init", "-no_splash", "-exit",
                                                os.path.join(root, "scripts/window_power.tcl")],
                                               cwd=root, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
        power = {}
        for name, (process, log) in sessions.items():
            process.wait(timeout=args.timeout)
            log.close()
            with open(log.name) as text:
                report = text.read().splitlines()
            groups = {match.group(1): float(match.group(5)) for line in report if (match := GROUP_LINE.match(line.strip()))}
            unannotated = [int(match.group(1)) for line in report if (match := UNANNOTATED_LINE.match(line.strip()))]
            if process.returncode != 0 or set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
                raise RuntimeError(f"no power report for the {name} window (log {log.name})")
            if not unannotated or unannotated[0] != 0:
                raise RuntimeError(f"the {name} window leaves pins without activity (log {log.name})")
            power[name] = groups
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL stage-power: {error}")
        return 1

    # Print the groups of each window
    print(f"stage-power: {args.label}, standard cells in mW, estimated parasitics")
    print(f"{'window':8s} {'clock':>8s} {'sequential':>11s} {'combinational':>14s} {'total':>8s}")
    for name, groups in power.items():
        total = sum(groups[group] for group in STANDARD_GROUPS)
        print(f"{name:8s} {1e3 * groups['Clock']:8.3f} {1e3 * groups['Sequential']:11.3f} "
              f"{1e3 * groups['Combinational']:14.3f} {1e3 * total:8.3f}")
    whole = sum(power["whole"][group] for group in STANDARD_GROUPS)
    idle = sum(power["idle"][group] for group in STANDARD_GROUPS)
    figure = (f"{args.label} {1e3 * whole:.3f} mW over the workload, {1e3 * idle:.3f} mW in idle, an estimate "
              f"from the stage's wires and a random start")
    if args.limit_mw is not None and 1e3 * whole > args.limit_mw:
        print(f"FAIL stage-power: above the bound of {args.limit_mw:.3f} mW: {figure}")
        return 1
    print(f"PASS stage-power: {figure}" + ("" if args.limit_mw is None else f" (bound {args.limit_mw:.3f} mW)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
