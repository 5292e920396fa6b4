#!/usr/bin/env python3
# Idle standard-cell power against full load
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

LIMIT_PCT = 15.0

WRAPPER = "tests/power_window_tb.sv"
CLOCK_GATE_MODEL = "tests/icg_cell.sv"
SCOPE = "power_window_tb/bench/dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")

FIGURE_LINE = re.compile(r"^FIGURE (\w+) ([-\d.]+)$")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+"
                        r"([-\d.eE+]+)\s+([-\d.eE+]+)")
UNANNOTATED_LINE = re.compile(r"^unannotated\s+(\d+)$")


def log_path(out, name):
    return os.path.join(out, f"{name}.log")


def run(step, words, cwd, log, timeout):
    print(f"idle-power: {step}, log in {log}", flush=True)
    result = subprocess.run(words, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    with open(log, "w") as text:
        text.write(result.stdout + result.stderr)
    return result


# Simulate the workload on the netlist, whole or recording one window
def simulate(args, root, file_list, plusargs, name, window=None):
    extra = []
    if window:
        start, end, activity = window
        extra = [f"+window_start_ns={start}", f"+window_end_ns={end}", f"+activity={activity}"]
    words = shlex.split(args.simulator.replace("{files}", file_list)) + plusargs + extra
    result = run(f"simulating {name}", words, root, log_path(args.out, name), args.timeout)
    if result.returncode != 0:
        raise RuntimeError(f"the {name} simulation exited with {result.returncode} (log {log_path(args.out, name)})")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Compare the standard-cell power of the workload's idle window "
                                                 "with its load window.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner, macros too")
    parser.add_argument("--spef", default="", help="parasitics of the netlist; without them the figures are estimates")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", default="signoff/caqueta_dsp.toml")
    parser.add_argument("--design", default="design.json", help="design description, whose paths count from the root")
    parser.add_argument("--windows", help="file of window figures that replace the workload run's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle-limit-mw", type=float, help="bound on the idle window's standard-cell power in mW, "
                                                               "held beside the share of full load")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.idle_limit_mw is not None and args.idle_limit_mw <= 0:
        parser.error("--idle-limit-mw must be above zero")

    root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in [args.netlist, args.cells] + args.liberty + ([args.spef] if args.spef else []):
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
            raise ValueError("design.json names no workload run")
        plusargs = shlex.split(workload[0]) + [f"+period_ns={design['clocks'][0]['period_ns']}"]

        # Run the whole workload and read its windows
        output = simulate(args, root, file_list, plusargs, "workload")
        lines = [line.strip() for line in output.splitlines()]
        if "BENCH PASS" not in lines:
            raise RuntimeError(f"the workload run on the netlist did not pass (log {log_path(args.out, 'workload')})")
        figures = {match.group(1): float(match.group(2)) for line in lines if (match := FIGURE_LINE.match(line))}
        if args.windows:
            with open(args.windows) as text:
                for line in text:
                    words = line.split()
                    if len(words) == 3 and words[0] == "FIGURE":
                        figures[words[1]] = figures[words[2]] if words[2] in figures else float(words[2])
            print(f"idle-power: windows replaced from {args.windows}", flush=True)
        for name, (start, end) in WINDOWS.items():
            if start not in figures or end not in figures or figures[end] <= figures[start]:
                raise ValueError(f"the workload run gives no {name} window")
            print(f"idle-power: {name} window {figures[start]:.3f} to {figures[end]:.3f} ns", flush=True)

        # Record each window
        for name, (start, end) in WINDOWS.items():
            activity = os.path.join(args.out, f"{name}.vcd")
            output = simulate(args, root, file_list, plusargs, f"{name}_window", (figures[start], figures[end], activity))
            if "POWERWINDOW DONE" not in output:
                raise RuntimeError(f"the {name} window was not recorded")

        # Report both windows side by side
        sessions = {}
        for name in WINDOWS:
            environment = dict(os.environ, LIB_FILES=" ".join(args.liberty), NETLIST=os.path.abspath(args.netlist),
                               SDC_FILE=os.path.join(root, args.sdc), SPEF_FILE=args.spef, ACTIVITY_SCOPE=SCOPE,
                               ACTIVITY_FILE=os.path.join(args.out, f"{name}.vcd"))
            log = open(log_path(args.out, f"{name}_power"), "w")
            print(f"idle-power: power of the {name} window, log in {log.name}", flush=True)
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
                raise RuntimeError(f"no power report for the {name} window (exit {process.returncode}, log {log.name})")
            if not unannotated or unannotated[0] != 0:
                raise RuntimeError(f"the {name} window leaves pins without activity (log {log.name})")
            power[name] = sum(groups[group] for group in STANDARD_GROUPS)
            print(f"idle-power: {name}: " + ", ".join(f"{group} {1e3 * groups[group]:.4f} mW" for group in groups)
                  + f"; standard cells {1e3 * power[name]:.4f} mW", flush=True)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL idle-power: {error}")
        return 1

    # Judge
    share = 100.0 * power["idle"] / power["load"] if power["load"] > 0 else float("inf")
    source = f"with {os.path.basename(args.spef)}" if args.spef else "without parasitics, an estimate"
    bound = "" if args.idle_limit_mw is None else f" (bound {args.idle_limit_mw:.3f} mW)"
    figure = (f"idle {1e3 * power['idle']:.3f} mW{bound} against {1e3 * power['load']:.3f} mW at full load, "
              f"{share:.1f}% (limit {LIMIT_PCT:.0f}%), standard cells of {os.path.basename(args.netlist)} {source}")
    if args.idle_limit_mw is not None and 1e3 * power["idle"] > args.idle_limit_mw:
        print(f"FAIL idle-power: above the idle bound of {args.idle_limit_mw:.3f} mW: {figure}")
        return 1
    if share > LIMIT_PCT:
        print(f"FAIL idle-power: {figure}")
        return 1
    print(f"PASS idle-power: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
