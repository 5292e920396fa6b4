#!/usr/bin/env python3
# Slack through the ECO's nets, before and after
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = {"func": ["constraints/grade_func.sdc"], "shift": ["constraints/shift.sdc"]}


def write_table(path, comment, header, rows):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as table:
        table.write(f".. {comment}\n\n")
        table.write(rule + "\n" + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        table.write(rule + "\n")
        for row in rows:
            table.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        table.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="final folder of the release before the ECO")
    parser.add_argument("--after", required=True, help="final folder of the ECO")
    parser.add_argument("--nets-file", required=True, help="touched nets that the ECO wrote")
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--liberty-ff", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--nets-table", help="table of the touched nets with their pins and wire lengths")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the touched nets, leaving out tie nets
    entries = [line.split() for line in open(args.nets_file) if line.strip() and not line.startswith("#")]
    if args.nets_table:
        write_table(args.nets_table, "Written by scripts/eco_paths.py from the nets that the ECO wrote",
                    ["net", "pins before", "pins after", "wire before (um)", "wire after (um)"], entries)
    nets = [entry[0] for entry in entries]
    nets = [name for name in nets if not name.endswith("_tie0")]
    print(f"eco-paths: {len(nets)} nets from {args.nets_file}", flush=True)

    # Time each release in each mode, setup at SS and hold at FF, one corner a session
    runs = []
    for release, folder in (("before", args.before), ("after", args.after)):
        for mode, sdc in MODES.items():
            for corner, libraries in (("SS", args.liberty_ss), ("FF", args.liberty_ff)):
                runs.append((release, mode, corner, folder, sdc, libraries))

    def run(entry):
        release, mode, corner, folder, sdc, libraries = entry
        name = f"{release}_{mode}_{corner}"
        environment = dict(os.environ, LIB_FILES=" ".join(libraries), NETLIST=os.path.join(folder, "caqueta_dsp.v"),
                           SPEF_FILE=os.path.join(folder, "caqueta_dsp.spef"), SDC_FILES=" ".join(sdc),
                           NETS=" ".join(nets), CORNER=corner, OUT=os.path.join(args.out, f"{name}.txt"))
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/eco_paths.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        print(f"eco-paths: {name} exit {result.returncode}", flush=True)
        return name, result.returncode

    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(run, runs))
    failed = [name for name, code in results if code != 0]
    if failed:
        print(f"eco-paths: {', '.join(failed)} did not run, see the logs in {args.out}")
        return 1

    # Join the slacks into one table
    slacks = {}
    for release, mode, corner, *_ in runs:
        for line in open(os.path.join(args.out, f"{release}_{mode}_{corner}.txt")):
            name, setup, hold = line.split()
            slacks[(name, release, mode, corner)] = setup if corner == "SS" else hold
    columns = [(mode, corner) for mode in MODES for corner in ("SS", "FF")]
    header = ["net"] + [f"{mode} {'setup SS' if corner == 'SS' else 'hold FF'}" for mode, corner in columns]
    rows = []
    for name in nets:
        cells = [name]
        for mode, corner in columns:
            before = slacks[(name, "before", mode, corner)]
            after = slacks[(name, "after", mode, corner)]
            cells.append(f"{before} / {after}" if before != "absent" else f"new / {after}")
        rows.append(cells)
    write_table(args.table, "Written by scripts/eco_paths.py: worst slack in ps through each net, release 1.2 / release 1.3",
                header, rows)
    timed = [float(value) for key, value in slacks.items() if key[1] == "after" and value not in ("absent", "untimed")]
    if not timed:
        print("eco-paths: no path through the nets was timed")
        return 1
    print(f"eco-paths: {len(nets)} nets in both modes, worst slack through them after the ECO {min(timed):.1f} ps, "
          f"table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
