#!/usr/bin/env python3
# Half-file owner checks on the RTL
import argparse
import os
import re
import shlex
import subprocess
import sys

from rtl_sources import patched_copy, read_design, source_files

WRAPPER = "tests/owner_check_tb.sv"

FAIL_LINE = re.compile(r"^OWNER FAIL test=\S+: (.*)$")
CHECKED_LINE = re.compile(r"^OWNER CHECKED operand_reads=(\d+) result_writes=(\d+) load_writes=(\d+) "
                          r"store_reads=(\d+)$")
KINDS = ("operand reads", "result writes", "load writes", "store reads")


# Run one bench entry and read the owner lines
def run_entry(command, file_list, plusargs, root, log_path, timeout):
    words = shlex.split(command.replace("{files}", file_list)) + plusargs
    try:
        result = subprocess.run(words, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no end after {timeout} s"
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)

    lines = [line.strip() for line in result.stdout.splitlines()]
    for line in lines:
        if match := FAIL_LINE.match(line):
            return None, match.group(1)
    counts = None
    for line in lines:
        if match := CHECKED_LINE.match(line):
            counts = [int(value) for value in match.groups()]
    if counts is None:
        return None, f"the run ended without its count of checked accesses (exit {result.returncode}, log {log_path})"
    if "BENCH PASS" not in lines or result.returncode != 0:
        return None, f"the testbench did not pass (exit {result.returncode}, log {log_path})"
    if not any(counts):
        return None, "no register-bank access was checked, so the probes did not bind"
    return counts, None


def main():
    parser = argparse.ArgumentParser(description="Run the bench entries on the RTL with probes that check every "
                                                 "register-bank access against the half-file owners.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--config", default="signoff/caqueta_dsp.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the runs")
    parser.add_argument("--only", nargs="+", help="run only the entries of these tests")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        design = read_design(root)
        rtl_root = patched_copy(root, args.patch, out) if args.patch else root
        files = source_files(root, args.config, rtl_root, [*design["bench"]["files"], WRAPPER])
        entries = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, RuntimeError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL owner-checks: {error}")
        return 1

    # Pick the bench entries
    if args.only:
        entries = [entry for entry in entries if any(f"+test={name}" in shlex.split(entry) for name in args.only)]
    if not entries:
        print("FAIL owner-checks: no bench entry to run")
        return 1

    # Write the file list
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as text:
        text.write("\n".join(files) + "\n")
    print(f"owner-checks: {len(files)} source files{' from the patched copy' if args.patch else ''}, "
          f"{len(entries)} bench entries", flush=True)

    # Run each entry
    totals = [0] * len(KINDS)
    for entry in entries:
        name = entry.replace("+", "").replace(" ", "_").replace("=", "-")
        log_path = os.path.join(out, f"{name}.log")
        counts, error = run_entry(args.simulator, file_list, shlex.split(entry) + [f"+period_ns={period}"], root,
                                  log_path, args.timeout)
        if error:
            print(f"FAIL owner-checks: {entry}: {error}")
            return 1
        totals = [total + count for total, count in zip(totals, counts)]
        print(f"owner-checks: {entry}: " + ", ".join(f"{count} {kind}" for count, kind in zip(counts, KINDS)),
              flush=True)

    # Judge
    checked = ", ".join(f"{total} {kind}" for total, kind in zip(totals, KINDS))
    if not all(totals):
        print(f"FAIL owner-checks: some kinds of access were never checked ({checked})")
        return 1
    print(f"PASS owner-checks: {len(entries)} runs, {checked}, each by the side that owns its half file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
