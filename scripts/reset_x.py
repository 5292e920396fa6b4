#!/usr/bin/env python3
# Unknown outputs after reset
import argparse
import os
import re
import shlex
import subprocess
import sys

from rtl_sources import patched_copy, source_files

TESTBENCH = "tests/reset_x_tb.sv"

OUTPUT_LINE = re.compile(r"^RESETX OUTPUT (\S+) unknown=(\d+) first=(\d+)$")
TRAFFIC_LINE = re.compile(r"^RESETX TRAFFIC west=(\d+) east=(\d+) left=(\d+) results=(\d+)/\d+ "
                          r"status=(\d+)/(\d+) forwarded=(\d+)/(\d+)$")
SUMMARY_LINE = re.compile(r"^RESETX SUMMARY cycles=(\d+) from=(\d+) unknown=(\d+)$")


def run_seed(command, file_list, seed, out, timeout):
    log_path = os.path.join(out, f"seed{seed}.log")
    words = shlex.split(command.replace("{files}", file_list)) + [f"+seed={seed}"]
    print(f"reset-x: seed {seed}: {' '.join(words)}", flush=True)
    try:
        result = subprocess.run(words, cwd=out, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no end after {timeout} s"
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)

    outputs, traffic, summary = {}, None, None
    for line in result.stdout.splitlines():
        line = line.strip()
        if line.startswith("unknown ") or line.startswith("reset-x:"):
            print("  " + line)
        if match := OUTPUT_LINE.match(line):
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := TRAFFIC_LINE.match(line):
            traffic = [int(value) for value in match.groups()]
        elif match := SUMMARY_LINE.match(line):
            summary = [int(value) for value in match.groups()]
    if summary is None or traffic is None or len(outputs) != 5:
        return None, f"the simulation ended without its summary (exit {result.returncode}, log {log_path})"
    cycles, start, unknown = summary
    if (unknown == 0) != (result.returncode == 0):
        return None, f"the simulator exit {result.returncode} disagrees with {unknown} unknown samples"
    return {"cycles": cycles, "from": start, "unknown": unknown, "outputs": outputs, "traffic": traffic}, None


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL in four states and look for control outputs "
                                                 "that are unknown after reset.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--config", default="signoff/caqueta_dsp.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--design", default="design.json", help="design description, whose paths count from the root")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        rtl_root = patched_copy(root, args.patch, out) if args.patch else root
        files = source_files(root, args.config, rtl_root, [TESTBENCH], args.design)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"FAIL reset-x: {error}")
        return 1

    # Write the file list
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as text:
        text.write("\n".join(files) + "\n")
    print(f"reset-x: {len(files)} source files{' from the patched copy' if args.patch else ''}", flush=True)

    # Run each seed
    totals = {}
    unknown, cycles, start = 0, 0, None
    for seed in args.seeds:
        run, error = run_seed(args.simulator, file_list, seed, out, args.timeout)
        if error:
            print(f"FAIL reset-x: seed {seed}: {error}")
            return 1
        west, east, left, results, status, status_sent, forwarded, forwarded_sent = run["traffic"]
        print(f"reset-x: seed {seed}: {run['unknown']} unknown samples in {run['cycles']} cycles; {west} words in, "
              f"{east} out, {results} result, {status} of {status_sent} status and {forwarded} of {forwarded_sent} "
              f"forwarded packets", flush=True)
        if left or results == 0 or status == 0 or forwarded == 0:
            print(f"FAIL reset-x: seed {seed}: the traffic did not run ({left} words left, {results} results, "
                  f"{status} status replies, {forwarded} forwarded packets)")
            return 1
        unknown += run["unknown"]
        cycles += run["cycles"]
        start = run["from"]
        for name, (count, first) in run["outputs"].items():
            if count:
                known = totals.get(name, (0, first))
                totals[name] = (known[0] + count, min(known[1], first))

    # Judge
    scope = f"{cycles} cycles in {len(args.seeds)} runs, from cycle {start} after rst_n fell"
    if unknown:
        listed = ", ".join(f"{name} {count} times from cycle {first}" for name, (count, first) in sorted(totals.items()))
        print(f"FAIL reset-x: {unknown} unknown control output samples in {scope}: {listed}")
        return 1
    print(f"PASS reset-x: 0 unknown control output samples in {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
