#!/usr/bin/env python3
# Outline against the starting utilization and aspect
import argparse
import re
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


# Read the exported settings of flow files, the later file winning
def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as text:
            for line in text:
                match = pattern.match(line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan report to the starting utilization and aspect.")
    parser.add_argument("report", help="outline report of the floorplan step")
    parser.add_argument("--settings", nargs="+", help="flow settings that give the part's own utilization, "
                        "aspect and frozen die, in the order that make reads them")
    args = parser.parse_args()

    print(f"outline: reading {args.report}", flush=True)
    try:
        values = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL outline: {error}")
        return 1

    # Take the targets from the part's settings where given
    utilization_target = UTILIZATION_PCT
    aspect_target = ASPECT
    frozen = None
    if args.settings:
        try:
            settings = read_settings(args.settings)
            utilization_target = float(settings["CORE_UTILIZATION_TARGET"])
            aspect_target = float(settings["OUTLINE_ASPECT"])
            frozen = (float(settings["OUTLINE_WIDTH"]), float(settings["OUTLINE_HEIGHT"]))
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL outline: cannot read the utilization, aspect and frozen die from the settings: {error!r}")
            return 1
        print(f"outline: settings give {utilization_target:g}% and aspect {aspect_target:g}, "
              f"die frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um", flush=True)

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
    if abs(utilization - utilization_target) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"utilization {utilization:.2f}%, target {utilization_target:g}% "
                        f"+- {UTILIZATION_TOLERANCE_PCT}")
    if abs(aspect - aspect_target) > aspect_target * ASPECT_TOLERANCE:
        problems.append(f"aspect {aspect:.4f}, target {aspect_target} +- {100 * ASPECT_TOLERANCE:.1f}%")
    if frozen and (abs(values["die_width_um"] - frozen[0]) > 0.0005 or abs(values["die_height_um"] - frozen[1]) > 0.0005):
        problems.append(f"die {values['die_width_um']:.3f} x {values['die_height_um']:.3f} um, "
                        f"frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")

    figure = f"starting utilization {utilization:.2f}%, height over width {aspect:.4f}"
    if problems:
        print(f"FAIL outline: {figure}: {'; '.join(problems)}")
        return 1
    print(f"PASS outline: {figure}, targets {utilization_target:g}% and {aspect_target}"
          + (f", die as frozen" if frozen else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
