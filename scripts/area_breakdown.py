#!/usr/bin/env python3
# Cell area by unit and kind
import argparse
import re
import sys
from collections import defaultdict

HALO_UM = 2.16

# Units by instance-name prefix, first match wins
UNITS = (
    (r"g_lane\[(\d+)\]\.", "g_lane[{}]"),
    (r"g_channel\[\d+\]\.", "g_channel[*]"),
    (r"u_xbar\.", "u_xbar"),
    (r"u_link\.", "u_link"),
    (r"u_mop_queue\.", "u_mop_queue"),
    (r"u_xfer_queue\.", "u_xfer_queue"),
    (r"u_result_reader\.", "u_result_reader"),
    (r"u_csr\.", "u_csr"),
    (r"u_bank\d+\.", "u_bank*"),
    (r"u_(mop|xfer)_list\.", "u_mop_list, u_xfer_list"),
    (r"u_(control|memory)_root_gate\.", "root gates"),
    (r"u_reset_sync\.|reset_stage\$|[a-z]+_rst_n(\[\d+\])?\$", "reset pipeline"),
    (r"_\d+_(_\d+)?$", "top-level logic"),
    (r"clk(buf|load)_\w+$", "clock tree"),
    (r"(rebuffer|load_slew|split|wire|max_length|input|output)\d+$|scan_(in|out)\d+_buffer$", "repair buffers"),
    (r"remap\d+$", "logic rebuilt by repair"),
    (r"hold\d+$", "hold buffers"),
    (r"spare_c\d+_\w+$", "spares"),
    (r"TAP_TAPCELL_ROW_[\d_]+$|PHY_EDGE_ROW_\w+$", "taps and end caps"),
    (r"FILLER_\d+_\d+$", "fill"),
)
UNIT_PATTERNS = [(re.compile(pattern), name) for pattern, name in UNITS]

# Kinds of the cells that the flow adds, by their unit, each with the masters it may use
FLOW_KINDS = {
    "clock tree": r"(BUF|INV|CKINV)\w*",
    "repair buffers": r"(BUF|INV|CKINV|HB)\w*",
    "logic rebuilt by repair": r"(?!(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP))\w+",
    "hold buffers": r"(BUF|INV|CKINV|HB)\w*",
    "spares": r"\w+",
    "taps and end caps": r"TAPCELL\w*",
    "fill": r"(FILLER|DECAP)\w*",
}
FLOW_MASTERS = {kind: re.compile(pattern + r"_ASAP7_75t_(R|L|SL)$") for kind, pattern in FLOW_KINDS.items()}

# Kinds of the design's own cells, by master
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
NOT_DESIGN = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KINDS = ("logic", "flip-flops and latches", "clock tree", "repair buffers", "logic rebuilt by repair",
         "hold buffers", "spares", "taps and end caps")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class AreaError(Exception):
    pass


# Read the cell sizes and the sites
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        with open(path) as text:
            macro = site = None
            definitions = False
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and macro is None and not line.rstrip().endswith(";"):
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and macro is not None and not macro["class"]:
                    macro["class"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if macro is not None and words[1] == macro["name"]:
                        macro = None
                    elif words[1] == site:
                        site = None
    unsized = sorted(name for name, macro in masters.items() if macro["size"] is None)
    if unsized:
        raise AreaError(f"no SIZE for {', '.join(unsized[:4])} in the LEFs")
    return masters, sites


# Read the die, rows and components
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": []}
    statement = []
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": int(words[7]) * int(words[9]), "step": int(words[11])})
                elif words[0] == "COMPONENTS":
                    section = "components"
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise AreaError(f"{path}: cannot read component '{' '.join(statement[:6])}'")
            placement = PLACEMENT.search(" ".join(statement))
            design["components"].append({
                "name": statement[1].replace("\\", ""), "master": statement[2],
                "location": (int(placement.group(1)), int(placement.group(2))) if placement else None,
                "orient": placement.group(3) if placement else None})
            statement = []
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise AreaError(f"{path}: no UNITS, DIEAREA or ROW")
    if section is None:
        raise AreaError(f"{path}: no COMPONENTS")
    if len(design["components"]) != expected:
        raise AreaError(f"{path}: {len(design['components'])} components read, {expected} declared")
    return design


def unit_of(name):
    for index, (pattern, unit) in enumerate(UNIT_PATTERNS):
        match = pattern.match(name)
        if match:
            return index, unit.format(*match.groups()[:1])
    return None


def kind_of(unit, master):
    if unit in FLOW_MASTERS:
        return unit if FLOW_MASTERS[unit].match(master) else None
    if NOT_DESIGN.match(master):
        return None
    if CLOCK_GATE.match(master):
        return "clock tree"
    if SEQUENTIAL.match(master):
        return "flip-flops and latches"
    return "logic"


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


# Sum a union of rectangles on the grid of their edges
def union_area(boxes):
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def classify(design, masters):
    units = defaultdict(lambda: [0, 0.0])
    kinds = defaultdict(lambda: [0, 0.0])
    macros = []
    problems = []
    for component in design["components"]:
        name, master = component["name"], component["master"]
        if master not in masters:
            problems.append(f"{name}: master {master} is in no LEF")
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macros.append((component, width, height))
            continue
        unit = unit_of(name)
        kind = kind_of(unit[1], master) if unit else None
        if unit is None or kind is None:
            problems.append(f"{name} ({master}) matches no " + ("unit" if unit is None else f"kind in {unit[1]}"))
            continue
        for table, key in ((units, unit), (kinds, kind)):
            table[key][0] += 1
            table[key][1] += width * height
    if problems:
        raise AreaError(f"{len(problems)} of {len(design['components'])} instances not classified, "
                        f"first {'; '.join(problems[:3])}")
    return units, kinds, macros


def print_table(title, rows, total_area):
    print(f"\n{title:<28}{'cells':>8}{'um2':>11}{'share':>8}")
    for name, (count, area) in rows:
        print(f"{name:<28}{count:>8}{area:>11.1f}{100.0 * area / total_area:>7.1f}%")
    count = sum(count for _, (count, _) in rows)
    print(f"{'total':<28}{count:>8}{total_area:>11.1f}{100.0:>7.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Cell area of a layout by unit and kind, with its core.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="macro halo on every side, um")
    args = parser.parse_args()

    try:
        print(f"area-breakdown: reading {len(args.lef)} LEFs", flush=True)
        masters, sites = read_lefs(args.lef)
        print(f"area-breakdown: reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        print(f"area-breakdown: classifying {len(design['components'])} instances", flush=True)
        units, kinds, macros = classify(design, masters)
        if design["rows"][0]["site"] not in sites:
            raise AreaError(f"site {design['rows'][0]['site']} is in no LEF")
    except (OSError, ValueError, AreaError) as error:
        print(f"FAIL area-breakdown: {error}")
        return 1

    # Take the core from the rows
    dbu = design["units"]
    row_height = round(sites[design["rows"][0]["site"]][1] * dbu)
    core = (min(row["x"] for row in design["rows"]), min(row["y"] for row in design["rows"]),
            max(row["x"] + row["count"] * row["step"] for row in design["rows"]),
            max(row["y"] for row in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    row_area = sum(row["count"] * row["step"] * row_height for row in design["rows"]) / dbu / dbu
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu

    # Add the macros and their halos, clipped to the core
    halo = round(args.halo * dbu)
    macro_boxes, halo_boxes, macro_area = [], [], 0.0
    for component, width, height in macros:
        if component["location"] is None:
            print(f"FAIL area-breakdown: macro {component['name']} is not placed")
            return 1
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        macro_area += width * height
        macro_boxes.append(clip(box, core))
        halo_boxes.append(clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core))
    blocked_area = union_area(halo_boxes) / dbu / dbu
    halo_area = blocked_area - union_area(macro_boxes) / dbu / dbu
    free_area = core_area - blocked_area

    # Print both tables, fill apart
    fill = [unit for unit in units if unit[1] == "fill"]
    fill_count, fill_area = units.pop(fill[0]) if fill else (0, 0.0)
    kinds.pop("fill", None)
    cell_area = sum(area for _, area in units.values())
    print_table("unit", [(unit[1], units[unit]) for unit in sorted(units)], cell_area)
    print_table("kind", [(kind, kinds[kind]) for kind in KINDS if kind in kinds], cell_area)

    # Print the core
    print(f"\ndie                        {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, "
          f"{die_area:.1f} um2")
    print(f"core                       {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
          f"{core_area:.1f} um2")
    print(f"macros                     {len(macros)}, {macro_area:.1f} um2")
    print(f"halos ({args.halo:.2f} um)            {halo_area:.1f} um2 inside the core")
    print(f"free core                  {free_area:.1f} um2 ({row_area:.1f} um2 of rows)")
    print(f"cells in the free core     {100.0 * cell_area / free_area:.2f}%")
    print(f"fill                       {fill_count} instances, {fill_area:.1f} um2, not counted above")
    print(f"PASS area-breakdown: {sum(count for count, _ in units.values())} cells of {cell_area:.1f} um2 "
          f"in {free_area:.1f} um2 of free core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
