#!/usr/bin/env python3
# Send completion at the end of a transfer list
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter

from rtl_sources import patched_copy, read_design, source_files

TESTBENCH = "tests/send_complete_tb.sv"

CASE_LINE = re.compile(r"^SENDDONE CASE (\d+) first=(\d+) delay=(\d+) ready=(\S+) forward=(-?\d+) request=(-?\d+) "
                       r"reply=(-?\d+) last=(-?\d+) order=(\S+) busy=([01]) final=([01]) (PASS|MISS)(?: (.+))?$")
HOLD_LINE = re.compile(r"^SENDDONE HOLD (\d+) first=(\d+) from=(last|header) hold=(\d+) start=(\d+) low=(-?\d+) "
                       r"left=(-?\d+) order=(\S+) final=([01]) (PASS|MISS)(?: (.+))?$")
SUMMARY_LINE = re.compile(r"^SENDDONE SUMMARY cases=(\d+) missed=(\d+) checked=(\d+) cycles=(\d+)$")
SWEEP_LENGTHS = (1, 3, 6)
SWEEP_DELAYS = range(25)
START_MARGIN = 6
HOLD_SWEEP = {(first, where, hold, start) for first in SWEEP_LENGTHS for where in ("last", "header")
              for hold in (9, 14, 20) for start in (2, hold - START_MARGIN)}


def run_design(command, label, files, period_ns, out, timeout):
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as text:
        text.write("\n".join(files) + "\n")
    words = shlex.split(command.replace("{files}", file_list)) + [f"+period_ns={period_ns}"]
    print(f"send-complete: {label}: {' '.join(words)}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(words, cwd=out, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no end after {timeout} s"
    seconds = time.monotonic() - start
    log_path = os.path.join(out, "sim.log")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)

    # Read every line of the bench
    cases, summary = [], None
    for line in result.stdout.splitlines():
        line = line.strip()
        if line.startswith("send-complete:"):
            print("  " + line)
        if not line.startswith("SENDDONE"):
            continue
        if match := CASE_LINE.match(line):
            cases.append({"number": int(match.group(1)), "first": int(match.group(2)), "delay": int(match.group(3)),
                          "ready": match.group(4), "verdict": match.group(12), "misses": match.group(13) or "",
                          "line": line})
        elif match := HOLD_LINE.match(line):
            cases.append({"number": int(match.group(1)), "first": int(match.group(2)), "ready": "hold",
                          "hold": (int(match.group(2)), match.group(3), int(match.group(4)), int(match.group(5))),
                          "verdict": match.group(10), "misses": match.group(11) or "", "line": line})
        elif match := SUMMARY_LINE.match(line):
            summary = [int(value) for value in match.groups()]
        else:
            return None, f"a bench line does not parse (log {log_path}): {line}"
    if summary is None:
        return None, f"the simulation ended without its summary (exit {result.returncode}, log {log_path})"

    # Hold the summary to the case lines
    count, missed, checked, cycles = summary
    missed_lines = [case for case in cases if case["verdict"] == "MISS"]
    if count == 0 or count != len(cases) or [case["number"] for case in cases] != list(range(1, count + 1)):
        return None, f"the summary gives {count} cases, the log holds {len(cases)} case lines"
    if missed != len(missed_lines):
        return None, f"the summary gives {missed} missed cases, the log {len(missed_lines)}"
    if (missed == 0) != (result.returncode == 0):
        return None, f"the simulator exit {result.returncode} disagrees with {missed} missed cases"
    sweep = {(case["first"], case["delay"]) for case in cases if case["ready"] == "high"}
    absent = [(first, delay) for first in SWEEP_LENGTHS for delay in SWEEP_DELAYS if (first, delay) not in sweep]
    if absent:
        return None, f"{len(absent)} cases of the sweep did not run, first {absent[0]}"
    held = [case for case in cases if case["ready"] == "hold"]
    hold_runs = Counter(case["hold"] for case in held)
    if set(hold_runs) != HOLD_SWEEP or max(hold_runs.values()) != 1:
        absent = sorted(HOLD_SWEEP - set(hold_runs))
        return None, f"the held-word cases do not match their sweep, {len(absent)} absent, {len(held)} run"
    if checked == 0:
        return None, "no status reply left before the last result word, so bit 1 was never judged"
    return {"cases": cases, "missed": missed_lines, "checked": checked, "held": held, "cycles": cycles,
            "seconds": seconds}, None


def main():
    parser = argparse.ArgumentParser(description="Run the send completion bench on the RTL of one or more trees.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--root", default=".", help="project root, with the bench, the models and the configuration")
    parser.add_argument("--rtl-root", help="folder that the descriptions' paths count from, by default the root")
    parser.add_argument("--config", default="signoff/caqueta_dsp.toml",
                        help="sign-off configuration with the macro models")
    parser.add_argument("--design", nargs="+", default=["design.json"],
                        help="design descriptions, each as PATH or LABEL=PATH")
    parser.add_argument("--out", required=True, help="folder for the file lists and the logs")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    rtl_root = os.path.abspath(args.rtl_root or args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Name the runs
    runs = []
    for item in args.design:
        label, _, path = item.rpartition("=")
        runs.append((label or os.path.dirname(path) or "rtl", path))

    total, failures = 0, []
    for label, path in runs:
        run_out = os.path.join(out, re.sub(r"[^\w.-]+", "_", label))
        os.makedirs(run_out, exist_ok=True)
        design_path = os.path.join(rtl_root, path)
        try:
            sources = patched_copy(rtl_root, args.patch, run_out) if args.patch else rtl_root
            files = source_files(root, args.config, sources, [TESTBENCH], design_path)
            period_ns = read_design(rtl_root, path)["clocks"][0]["period_ns"]
        except (OSError, RuntimeError, KeyError, IndexError, ValueError) as error:
            print(f"FAIL send-complete: {label}: {error}")
            return 1
        print(f"send-complete: {label}: {len(files)} source files from {design_path}"
              f"{' with ' + os.path.basename(args.patch) if args.patch else ''}, clock {period_ns} ns", flush=True)

        run, error = run_design(args.simulator, label, files, period_ns, run_out, args.timeout)
        if error:
            print(f"FAIL send-complete: {label}: {error}")
            return 1
        total += len(run["cases"])
        held_missed = sum(case["verdict"] == "MISS" for case in run["held"])
        print(f"send-complete: {label}: {len(run['cases'])} cases, {len(run['missed'])} missed, {run['checked']} with "
              f"the reply before the last result word, {len(run['held'])} with the last result word held "
              f"({held_missed} missed), {run['cycles']} cycles in {run['seconds']:.1f} s", flush=True)
        for case in run["missed"][:5]:
            print("  " + case["line"])
        if run["missed"]:
            reasons = Counter(reason for case in run["missed"] for reason in case["misses"].split("; "))
            listed = ", ".join(f"{reason} in {count}" for reason, count in reasons.most_common())
            failures.append(f"{label}: {len(run['missed'])} of {len(run['cases'])} cases missed ({listed})")

    # Judge
    if failures:
        print(f"FAIL send-complete: {'; '.join(failures)}")
        return 1
    print(f"PASS send-complete: {total} cases on {len(runs)} trees, every reply before the last result word busy, "
          f"every start while the last result word waited ignored and every final reply idle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
