#!/usr/bin/env python3
# Outline against the starting utilization and aspect
import argparse
import sys

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 1.3
ASPECT_TOLERANCE = 0.005

FIELDS = ("die_width_um", "die_height_um", "core_area_um2", "cell_area_um2", "macro_area_um2", "utilization_pct", "aspect")


def read_report(path):
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values[words[0]] = float(words[1])
    missing = [name for name in FIELDS if name not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan report to the starting utilization and aspect.")
    parser.add_argument("report", help="outline report of the floorplan step")
    args = parser.parse_args()

    print(f"outline: reading {args.report}", flush=True)
    try:
        values = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL outline: {error}")
        return 1

    # Recompute both figures from the sizes, and hold the report to them
    aspect = values["die_height_um"] / values["die_width_um"]
    utilization = 100.0 * (values["cell_area_um2"] + values["macro_area_um2"]) / values["core_area_um2"]
    print(f"outline: die {values['die_width_um']:.3f} x {values['die_height_um']:.3f} um, "
          f"{values['cell_area_um2']:.1f} um2 of cells and {values['macro_area_um2']:.1f} um2 of macros "
          f"in {values['core_area_um2']:.1f} um2 of core", flush=True)
    problems = []
    if abs(aspect - values["aspect"]) > 0.001 or abs(utilization - values["utilization_pct"]) > 0.05:
        problems.append(f"the report's own figures ({values['utilization_pct']}%, {values['aspect']}) "
                        f"differ from its sizes")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"utilization {utilization:.2f}%, target {UTILIZATION_PCT:.0f}% "
                        f"+- {UTILIZATION_TOLERANCE_PCT}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        problems.append(f"aspect {aspect:.4f}, target {ASPECT} +- {100 * ASPECT_TOLERANCE:.1f}%")

    figure = f"starting utilization {utilization:.2f}%, height over width {aspect:.4f}"
    if problems:
        print(f"FAIL outline: {figure}: {'; '.join(problems)}")
        return 1
    print(f"PASS outline: {figure}, targets {UTILIZATION_PCT:.0f}% and {ASPECT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
