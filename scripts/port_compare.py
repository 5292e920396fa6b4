#!/usr/bin/env python3
# Output ports of two trees, cycle for cycle
import argparse
import concurrent.futures
import glob
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys

from rtl_sources import read_design, source_files

CHECK = "port-compare"
TRACE = "tests/port_trace.sv"
PORTS = [("e_data", 64), ("e_valid", 1), ("e_sop", 1), ("w_ready", 1), ("chain_id_out", 4), ("scan_out", 8)]
ERROR_LINE = re.compile(r"^(ERROR|FATAL)\b|: error: |BENCH FAIL|assertion failed", re.IGNORECASE)

# Benches beside the locked one: name, top, file in the tree's tests folder, plusargs, pass line, instances
OTHER_BENCHES = [
    ("row bench", "caqueta_dsp_row_tb", "caqueta_dsp_row_tb.sv", [], r"^PASS row-bench:", 4),
    ("mask bench", "caqueta_dsp_mask_tb", "caqueta_dsp_mask_tb.sv", ["+test=mask", "{period}"], r"^BENCH PASS$", 1),
    ("masked row bench", "caqueta_dsp_mask_row_tb", "caqueta_dsp_mask_row_tb.sv", [], r"^PASS mask-row-bench:", 4),
]


class Run:
    def __init__(self, name, top, bench, plusargs, pass_line, instances):
        self.name = name
        self.top = top
        self.bench = bench
        self.plusargs = plusargs
        self.pass_line = re.compile(pass_line)
        self.instances = instances
        self.folder = re.sub(r"[^A-Za-z0-9_.-]+", "_", name).strip("_")


# List the runs of a tree: the locked entries, then the row and mask benches
def tree_runs(design, tree):
    bench = design["bench"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = []
    for entry in bench["plusargs"]:
        words = shlex.split(entry)
        name = ",".join(word.lstrip("+") for word in words)
        runs.append(Run(name, bench["top"], bench["files"], words + [period], r"^BENCH PASS$", 1))
    for name, top, file_name, plusargs, pass_line, instances in OTHER_BENCHES:
        words = [period if word == "{period}" else word for word in plusargs]
        runs.append(Run(name, top, [f"{tree}/tests/{file_name}"], words, pass_line, instances))
    return runs


# Copy a tree's RTL and apply a patch to the copy
def patched_rtl(root, tree, patch, out):
    copy = os.path.join(out, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(root, tree, "rtl"), os.path.join(copy, "rtl"))
    result = subprocess.run(["patch", "-p1", "--batch", "-d", copy, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply to {tree}: {(result.stdout + result.stderr).strip()}")
    print(f"{CHECK}: {patch} applied to a copy of {tree}/rtl", flush=True)
    return copy


# Write the file list of one bench on one tree
def file_list(root, config, design_path, rtl_copy, tree, benches, path):
    files = source_files(root, config, root, [*benches, TRACE], design_path)
    if rtl_copy:
        prefix = os.path.join(root, tree, "rtl") + os.sep
        files = [os.path.join(rtl_copy, "rtl", name[len(prefix):]) if name.startswith(prefix) else name
                 for name in files]
    with open(path, "w") as text:
        text.write("\n".join(files) + "\n")
    return path


# Run one bench on one tree and collect its traces, or say why the run failed
def run_bench(command, files, run, root, folder, timeout, checkers):
    os.makedirs(folder, exist_ok=True)
    for old in glob.glob(os.path.join(folder, "*.trace")):
        os.remove(old)
    prefix = os.path.join(folder, "port")
    words = shlex.split(command.replace("{top}", run.top).replace("{files}", files))
    words += run.plusargs + [f"+port_trace={prefix}"]
    log_path = os.path.join(folder, "run.log")
    try:
        result = subprocess.run(words, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no end after {timeout} s"
    except OSError as error:
        return None, f"the simulator does not start: {error}"
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)

    lines = [line.rstrip() for line in (result.stdout + result.stderr).splitlines()]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    printed = [line for line in result.stdout.splitlines() if line.strip()]
    if errors:
        return None, f"{errors[0].strip()} (log {log_path})"

    # Let the checkers' closing lines follow the pass line, where there are checkers
    passes = [index for index, line in enumerate(printed) if run.pass_line.search(line)]
    last = passes[-1] if passes else -1
    if result.returncode != 0 or last < 0 or (last != len(printed) - 1 and not checkers):
        return None, f"the run did not end in its pass line (exit {result.returncode}, log {log_path})"

    traces = {}
    for path in glob.glob(prefix + ".*.trace"):
        instance = path[len(prefix) + 1:-len(".trace")].removesuffix(".u_port_trace")
        traces[instance] = path
    if len(traces) != run.instances:
        return None, f"{len(traces)} port traces, where the bench has {run.instances} instances of the block"
    return traces, None


# Name the bits that differ between two trace lines
def differences(before, after, labels):
    named = []
    for index, (port, width) in enumerate(PORTS):
        first, second = before[index + 2], after[index + 2]
        if first == second:
            continue
        if width == 1:
            named.append(f"{port} is {second} in {labels[1]} and {first} in {labels[0]}")
            continue
        bits = [width - 1 - position for position in range(width) if first[position] != second[position]]
        for bit in bits[:4]:
            position = width - 1 - bit
            named.append(f"{port}[{bit}] is {second[position]} in {labels[1]} and {first[position]} in {labels[0]}")
        if len(bits) > 4:
            named.append(f"{len(bits) - 4} more bits of {port} differ")
    return ", ".join(named)


# Tell whether a trace line holds a cycle, a time and every port at its width
def readable(fields):
    return (len(fields) == len(PORTS) + 2 and fields[0].isdigit()
            and all(len(value) == width for value, (_, width) in zip(fields[2:], PORTS)))


# Compare two traces line by line and give the first difference
def compare_traces(before_path, after_path, labels):
    with open(before_path) as before, open(after_path) as after:
        cycles = 0
        for before_line, after_line in itertools.zip_longest(before, after):
            if before_line is None or after_line is None:
                shorter = labels[1] if after_line is None else labels[0]
                return cycles, f"the {shorter} trace ends after cycle {cycles}"
            first, second = before_line.split(), after_line.split()
            if not readable(first) or not readable(second):
                return cycles, f"unreadable trace line at cycle {cycles + 1}"
            if first[:2] != second[:2]:
                return cycles, f"the traces lose step at cycle {cycles + 1} ({first[1]} ns against {second[1]} ns)"
            if first != second:
                return cycles, f"cycle {first[0]} ({first[1]} ns): {differences(first, second, labels)}"
            cycles += 1
    if cycles == 0:
        return cycles, "the traces are empty"
    return cycles, None


def main():
    parser = argparse.ArgumentParser(description="Run the locked bench entries, the row bench and the mask "
                                                 "benches on two trees and compare every output port of the "
                                                 "block at every rising clock edge.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--config", default="signoff/caqueta_dsp_lp.toml",
                        help="sign-off configuration with the macro models")
    parser.add_argument("--before", required=True, help="reference tree, relative to the root")
    parser.add_argument("--after", required=True, help="tree under check, relative to the root")
    parser.add_argument("--before-label", default="release 1.3")
    parser.add_argument("--after-label", default="release 1.4")
    parser.add_argument("--patch", help="patch applied to a copy of the checked tree's RTL")
    parser.add_argument("--checkers", nargs="*", default=[],
                        help="bench-side checker files compiled into every run of the checked tree")
    parser.add_argument("--only", nargs="+", help="run only these runs, by name (test=workload, row bench, ...)")
    parser.add_argument("--out", required=True, help="folder for the file lists, logs and traces")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    labels = (args.before_label, args.after_label)
    jobs_at_once = max(1, min(args.jobs, 4))
    trees = (args.before.rstrip("/"), args.after.rstrip("/"))

    # Read both trees and write the file lists
    try:
        designs = [read_design(root, f"{tree}/design.json") for tree in trees]
        if designs[0]["bench"]["plusargs"] != designs[1]["bench"]["plusargs"]:
            raise RuntimeError("the two trees' locked bench entries differ")
        if len(designs[1]["bench"]["plusargs"]) != 12:
            raise RuntimeError(f"{len(designs[1]['bench']['plusargs'])} locked bench entries, where there are 12")
        missing = [name for name in args.checkers if not os.path.isfile(os.path.join(root, name))]
        if missing:
            raise FileNotFoundError("missing checker files: " + ", ".join(missing))
        rtl_copy = patched_rtl(root, trees[1], args.patch, out) if args.patch else None
        runs = [tree_runs(design, tree) for design, tree in zip(designs, trees)]
        if args.only:
            unknown = sorted(set(args.only) - {run.name for run in runs[1]})
            if unknown:
                raise RuntimeError("no run named " + ", ".join(unknown))
            runs = [[run for run in tree_list if run.name in args.only] for tree_list in runs]
        if not runs[1]:
            raise RuntimeError("no run to compare")
        jobs = []
        for side, (design, tree) in enumerate(zip(designs, trees)):
            extra = args.checkers if side == 1 else []
            for run in runs[side]:
                folder = os.path.join(out, ("before", "after")[side], run.folder)
                os.makedirs(folder, exist_ok=True)
                files = file_list(root, args.config, f"{tree}/design.json", rtl_copy if side == 1 else None, tree,
                                  [*run.bench, *extra], os.path.join(folder, "files.f"))
                jobs.append((side, run, files, folder))
    except (OSError, RuntimeError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    print(f"{CHECK}: {len(runs[1])} runs on {trees[0]} ({labels[0]}) and {trees[1]} ({labels[1]}"
          f"{', patched' if args.patch else ''}), {jobs_at_once} at a time", flush=True)
    if args.checkers:
        print(f"{CHECK}: checkers in every {labels[1]} run: {' '.join(args.checkers)}", flush=True)

    # Run both trees
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs_at_once) as pool:
        futures = {pool.submit(run_bench, args.simulator, files, run, root, folder, args.timeout,
                               side == 1 and bool(args.checkers)): (side, run)
                   for side, run, files, folder in jobs}
        for future in concurrent.futures.as_completed(futures):
            side, run = futures[future]
            results[(side, run.name)] = future.result()
            traces, error = results[(side, run.name)]
            state = f"failed: {error}" if error else f"passed, {len(traces)} traces"
            print(f"{CHECK}: {labels[side]} {run.name} {state}", flush=True)

    # Compare the traces run by run
    failures = []
    cycles_total = 0
    instances_total = 0
    for run in runs[1]:
        before, before_error = results[(0, run.name)]
        after, after_error = results[(1, run.name)]
        if before_error or after_error:
            for label, error in zip(labels, (before_error, after_error)):
                if error:
                    failures.append(f"{run.name} on {label}: {error}")
            print(f"{CHECK}: {run.name}: not compared, since a run failed", flush=True)
            continue
        if sorted(before) != sorted(after):
            failures.append(f"{run.name}: the trees give traces of different instances")
            continue
        for instance in sorted(before):
            where = run.name if run.instances == 1 else f"{run.name} {instance}"
            cycles, difference = compare_traces(before[instance], after[instance], labels)
            if difference:
                failures.append(f"{where}: {difference}")
                print(f"{CHECK}: {where}: {difference}", flush=True)
                break
            cycles_total += cycles
            instances_total += 1
            print(f"{CHECK}: {where}: {cycles} cycles equal", flush=True)

    # Judge
    if failures:
        for failure in failures:
            print(f"FAIL {CHECK}: {failure}")
        return 1
    print(f"PASS {CHECK}: {len(runs[1])} runs, {instances_total} traces and {cycles_total} cycles, every output port "
          f"of {labels[1]} equal to {labels[0]} in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
