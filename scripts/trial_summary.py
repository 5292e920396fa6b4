#!/usr/bin/env python3
# Trial outline figures at global route
import argparse
import os
import re
import sys

REPORTS = "orfs/reports/asap7/caqueta_dsp/base"
LOGS = "orfs/logs/asap7/caqueta_dsp/base"
CONGESTION = ("congestion_post_recover_power.rpt", "congestion_post_repair_timing.rpt",
              "congestion_post_repair_design.rpt", "congestion.rpt")
HALO_UM = 2.16


def read_pairs(path):
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values.setdefault(words[0], words[1:])
    return values


def read_overflow(path):
    boxes = []
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")
    usage = re.compile(r"capacity:(\d+) usage:(\d+)")
    tracks = 0
    with open(path) as text:
        for line in text:
            if "capacity:" in line:
                match = usage.search(line)
                if not match:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                tracks += max(0, int(match.group(2)) - int(match.group(1)))
            elif "bbox" in line:
                match = pattern.search(line)
                if not match:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes, tracks


def find(pattern, paths, what):
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.search(pattern, line)
                if match:
                    return match
    raise ValueError(f"{', '.join(paths)}: no {what}")


def summarize(build):
    reports = os.path.join(build, REPORTS)
    logs = os.path.join(build, LOGS)
    figures = {}

    # Read the outline and the placement density
    outline = read_pairs(os.path.join(reports, "outline.txt"))
    for key in ("die_width_um", "die_height_um", "die_area_um2", "utilization_pct", "aspect"):
        figures[key] = float(outline[key][0])
    density = os.path.join(reports, "place_density.txt")
    if os.path.isfile(density):
        placement = read_pairs(density)
        figures["placement_utilization_pct"] = float(placement["placement_utilization_pct"][0])
        figures["place_density"] = float(placement["place_density"][0])

    # Find the crossbar band between the lane strips and the bank row's halo
    lane = find(r"Fences: lane0 at \S+ (\S+) \S+ (\S+) um", [os.path.join(logs, name) for name in ("3_3_place_gp.log", "2_1_floorplan.log")], "lane strip")
    bank = find(r"Macros: u_bank0\S* \S+ at \S+ (\S+)", [os.path.join(logs, "2_2_floorplan_macro.log")], "bank row")
    band = (float(lane.group(2)), float(bank.group(1)) - HALO_UM)
    figures["crossbar_band_um"] = f"{band[0]:.2f}-{band[1]:.2f}"

    # Read timing, the clock and the area at global route
    summary = read_pairs(os.path.join(reports, "5_1_grt_summary.txt"))
    figures["setup_ss_ps"] = float(summary["setup_wns_slow_ps"][0])
    figures["hold_ss_ps"] = float(summary["hold_wns_slow_ps"][0])
    figures["setup_ff_ps"] = float(summary["setup_wns_fast_ps"][0])
    figures["hold_ff_ps"] = float(summary["hold_wns_fast_ps"][0])
    figures["insertion_ss_ps"] = float(summary["clock_latency_slow_ps"][2])
    figures["skew_ss_ps"] = float(summary["clock_spread_slow_ps"][0])
    figures["cells"] = int(summary["cells"][0])
    figures["cell_area_um2"] = float(summary["cell_area_um2"][0])
    figures["grt_utilization_pct"] = float(summary["utilization_pct"][0])

    # Count the overflow that global routing left, and where
    report = next((os.path.join(reports, name) for name in CONGESTION if os.path.isfile(os.path.join(reports, name))),
                  None)
    if report is None:
        raise ValueError(f"{reports}: no congestion report")
    boxes, tracks = read_overflow(report)
    figures["overflow_cells"] = len(boxes)
    figures["overflow_tracks"] = tracks
    places = {"queue band": (float("-inf"), float(lane.group(1))), "lane band": (float(lane.group(1)), band[0]),
              "crossbar band": band, "bank row": (band[1], float("inf"))}
    for place, (low, high) in places.items():
        figures[f"overflow_{place.replace(' ', '_')}"] = sum(1 for box in boxes if box[3] > low and box[1] < high)
    figures["congestion_report"] = os.path.basename(report)

    # Refuse reports left from an earlier run of a stage
    order = [os.path.join(reports, "outline.txt"), os.path.join(logs, "3_3_place_gp.log"), report,
             os.path.join(reports, "5_1_grt_summary.txt")]
    for earlier, later in zip(order, order[1:]):
        if os.path.getmtime(later) < os.path.getmtime(earlier):
            raise ValueError(f"{later} is older than {earlier}, so it is left from an earlier run")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Figures of a trial outline at global route, and its judgement.")
    parser.add_argument("build", nargs="+", help="flow build folders, the first being the reference")
    parser.add_argument("--judge", action="store_true", help="judge every folder after the first against it")
    args = parser.parse_args()

    rows = []
    for build in args.build:
        print(f"trial-summary: reading {build}", flush=True)
        try:
            rows.append((build, summarize(build)))
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL trial-summary: {build}: {error!r}")
            return 1
    keys = list(rows[-1][1].keys())
    for key in keys:
        print(f"{key:28s}" + "".join(f"{str(figures.get(key, '-')):>16s}" for _, figures in rows))
    if not args.judge:
        return 0

    # Judge each trial against the reference's overflow and the timing bounds
    reference = rows[0][1]
    failed = 0
    for build, figures in rows[1:]:
        problems = []
        if figures["overflow_cells"] > reference["overflow_cells"]:
            problems.append(f"{figures['overflow_cells']} overflowing routing cells against {reference['overflow_cells']}")
        if figures["overflow_crossbar_band"]:
            problems.append(f"{figures['overflow_crossbar_band']} of them in the crossbar band")
        if figures["setup_ss_ps"] < 0 or figures["hold_ff_ps"] < 0:
            problems.append(f"setup {figures['setup_ss_ps']} ps at SS, hold {figures['hold_ff_ps']} ps at FF")
        name = os.path.basename(build.rstrip("/"))
        if problems:
            failed += 1
            print(f"FAIL trial {name}: {'; '.join(problems)}")
        else:
            print(f"PASS trial {name}: die {figures['die_area_um2']} um2, {figures['overflow_cells']} overflowing "
                  f"cells, setup {figures['setup_ss_ps']} ps at SS, hold {figures['hold_ff_ps']} ps at FF")
        if figures["overflow_bank_row"]:
            print(f"NOTE trial {name}: {figures['overflow_bank_row']} overflowing cells in the bank row, at the SRAMs' "
                  f"pin edges, which the detailed route must clear")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
