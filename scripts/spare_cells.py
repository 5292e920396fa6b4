#!/usr/bin/env python3
# Spare cell clusters of a layout
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

LIMIT_PCT = 0.8
MOSTLY_COVERED = 0.5
ROW_NAMES = ["north", "upper", "lower", "south"]
COLUMN_NAMES = ["west", "middle", "east"]
KINDS = ["inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "ao22", "sdff"]

SPARE = re.compile(r"^spare_c(\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$")
TIE_NET = re.compile(r"^spare_.*_tie0$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\w+_ASAP7_75t_(L|R|SL)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# Read the cell sizes and pin directions
def read_lefs(paths):
    cells, sites = {}, {}
    for path in paths:
        with open(path) as text:
            cell = pin = site = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"name": words[1], "class": "", "size": None, "inputs": set(), "outputs": set()}
                    cells[words[1]] = cell
                elif words[0] == "SITE" and cell is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if cell is not None:
                        cell["size"] = size
                    elif site:
                        sites[site] = size
                elif cell is not None and words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif cell is not None and words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            if pin["direction"] == "INPUT":
                                cell["inputs"].add(pin["name"])
                            elif pin["direction"] in ("OUTPUT", "INOUT"):
                                cell["outputs"].add(pin["name"])
                        pin = None
                    elif cell is not None and words[1] == cell["name"]:
                        cell = None
                    elif site is not None and words[1] == site:
                        site = None
    return cells, sites


# Split a DEF section into statements that start with a dash
def statements(text, section):
    start = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        raise ValueError(f"no {section} section")
    body = text[start.end():end.start()]
    found = [entry.strip() for entry in re.split(r"(?:^|\n)\s*-\s+", body) if entry.strip()]
    if len(found) != int(start.group(1)):
        raise ValueError(f"read {len(found)} {section} where the section declares {start.group(1)}")
    return found


def read_def(path):
    with open(path) as text:
        body = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", body, re.M)
    if not units:
        raise ValueError("no UNITS line")
    dbu = int(units.group(1))
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)))
            for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", body, re.M)]
    if not rows:
        raise ValueError("no ROW lines")
    components = {}
    for entry in statements(body, "COMPONENTS"):
        words = entry.split()
        place = PLACEMENT.search(entry)
        components[words[0]] = (words[1], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
    nets = {}
    for entry in statements(body, "NETS"):
        name = entry.split()[0]
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[name] = CONNECTION.findall(head)
    return dbu, rows, components, nets


# Share of a box that the macros cover, from their outlines
def covered_share(box, macros):
    x0, y0, x1, y1 = box
    area = 0.0
    for mx0, my0, mx1, my1 in macros:
        width = min(x1, mx1) - max(x0, mx0)
        height = min(y1, my1) - max(y0, my0)
        if width > 0 and height > 0:
            area += width * height
    return area / ((x1 - x0) * (y1 - y0))


def write_tables(path, source, by_kind, masters, tiles, clusters_by_tile, cells_by_tile, total):
    lines = [f".. Written by scripts/spare_cells.py from {source}", ""]
    lines += ["=======  ====================  =====", "kind     cell                  count",
              "=======  ====================  ====="]
    for kind in KINDS + ["tielo"]:
        lines.append(f"{kind:<7}  {masters.get(kind, '-'):<20}  {by_kind.get(kind, 0):>5}")
    lines += ["=======  ====================  =====", ""]
    lines += ["=============  ============  ========  ===========", "region         macro cover   clusters  spare cells",
              "=============  ============  ========  ==========="]
    for name, _, share in tiles:
        lines.append(f"{name:<13}  {100 * share:>11.0f}%  {clusters_by_tile[name]:>8}  {cells_by_tile[name]:>11}")
    lines += [f"{'core':<13}  {'':>12}  {sum(clusters_by_tile.values()):>8}  {total:>11}",
              "=============  ============  ========  ==========="]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


# Write the tables with the used spares beside those left
def write_used_tables(path, source, used_list, by_kind, used_by_kind, masters, tiles, clusters_by_tile,
                      cells_by_tile, used_by_tile):
    lines = [f".. Written by scripts/spare_cells.py from {source} and {used_list}", ""]
    lines += ["=======  ====================  =====  ====  ====", "kind     cell                  count  used  left",
              "=======  ====================  =====  ====  ===="]
    for kind in KINDS + ["tielo"]:
        count, taken = by_kind.get(kind, 0), used_by_kind.get(kind, 0)
        lines.append(f"{kind:<7}  {masters.get(kind, '-'):<20}  {count:>5}  {taken:>4}  {count - taken:>4}")
    lines += ["=======  ====================  =====  ====  ====", ""]
    lines += ["=============  ============  ========  ====  ====", "region         macro cover   clusters  used  left",
              "=============  ============  ========  ====  ===="]
    for name, _, share in tiles:
        lines.append(f"{name:<13}  {100 * share:>11.0f}%  {clusters_by_tile[name]:>8}  {used_by_tile[name]:>4}  "
                     f"{cells_by_tile[name]:>4}")
    lines += [f"{'core':<13}  {'':>12}  {sum(clusters_by_tile.values()):>8}  {sum(used_by_tile.values()):>4}  "
              f"{sum(cells_by_tile.values()):>4}",
              "=============  ============  ========  ====  ===="]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


# Read the list of used spares
def read_used_spares(path, components):
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError(f"{path} line {number}: expected cell, master and role, found {line.strip()!r}")
            name, master, role = words
            if not SPARE.match(name):
                raise ValueError(f"{path} line {number}: {name} is not a spare name")
            if name in used:
                raise ValueError(f"{path} line {number}: {name} is listed twice")
            if name not in components:
                raise ValueError(f"used spare {name} is not in the layout")
            if components[name][0] != master:
                raise ValueError(f"used spare {name} is {components[name][0]} in the layout, not {master}")
            used[name] = (master, role)
    return used


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a layout by kind and region.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--columns", type=int, default=3)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--table", help="file for the tables in reStructuredText")
    parser.add_argument("--used-spares", help="spares taken by a metal fix, which count as working cells")
    args = parser.parse_args()
    if args.columns != len(COLUMN_NAMES) or args.rows != len(ROW_NAMES):
        column_names = [f"column {k + 1}" for k in range(args.columns)]
        row_names = [f"row {k + 1}" for k in range(args.rows)]
    else:
        column_names, row_names = COLUMN_NAMES, ROW_NAMES

    try:
        print(f"spare-cells: reading {len(args.lef)} LEF files and {args.def_file}", flush=True)
        cells, sites = read_lefs(args.lef)
        dbu, rows, components, nets = read_def(args.def_file)
        missing = sorted({master for master, _ in components.values() if master not in cells})
        if missing:
            raise ValueError(f"{len(missing)} cells have no LEF, such as {missing[0]}")
        used = read_used_spares(args.used_spares, components) if args.used_spares else {}
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL spare-cells: {error}")
        return 1

    # Find the core from the rows
    row_height = round(sites[rows[0][0]][1] * dbu) if rows[0][0] in sites else None
    if row_height is None:
        print(f"FAIL spare-cells: no size for site {rows[0][0]}")
        return 1
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + row_height)

    # Outline of a placed instance
    def box(name):
        master, place = components[name]
        width, height = (round(value * dbu) for value in cells[master]["size"])
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # Sort the instances
    problems = []
    unplaced = sorted(name for name, (_, place) in components.items() if place is None)
    if unplaced:
        problems.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    placed = {name for name, (_, place) in components.items() if place is not None}
    macros = [box(name) for name in placed if cells[components[name][0]]["class"].startswith("BLOCK")]
    spares, logic = {}, 0
    for name, (master, _) in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                problems.append(f"{name} has the spare prefix but not a spare name")
                continue
            spares[name] = (int(match.group(1)), match.group(2) or match.group(3), master)
        elif cells[master]["class"] == "CORE" and not NOT_LOGIC.match(master):
            logic += 1
    by_kind = Counter(kind for _, kind, _ in spares.values())
    masters = {}
    for _, kind, master in spares.values():
        masters.setdefault(kind, master)
    spare_count = sum(count for kind, count in by_kind.items() if kind != "tielo")
    clusters = sorted({cluster for cluster, _, _ in spares.values()})
    print(f"spare-cells: {logic} logic cells, {spare_count} spare cells and {by_kind['tielo']} tie cells "
          f"in {len(clusters)} clusters", flush=True)

    # Move the used spares to the logic cells
    used_by_kind = Counter(spares[name][1] for name in used)
    if args.used_spares:
        logic += sum(1 for name in used if not NOT_LOGIC.match(used[name][0]))
        spare_count -= sum(count for kind, count in used_by_kind.items() if kind != "tielo")
        print(f"spare-cells: {len(used)} spares used in {args.used_spares}, {spare_count} spare cells left, "
              f"{logic} logic cells with the used ones", flush=True)

    # Count by kind
    print("spare-cells: spares by kind" + (", all, used and left" if args.used_spares else ""))
    for kind in KINDS + ["tielo"]:
        count = by_kind.get(kind, 0)
        line = f"  {kind:<6} {masters.get(kind, '-'):<22} {count:>5}"
        if args.used_spares:
            line += f" {used_by_kind.get(kind, 0):>5} {count - used_by_kind.get(kind, 0):>5}"
        print(line)
    unknown = sorted(set(by_kind) - set(KINDS) - {"tielo"})
    if unknown:
        problems.append(f"unknown spare kinds {', '.join(unknown)}")

    # Count by region, a cluster at the mean of its cells
    tiles = []
    width, height = core[2] - core[0], core[3] - core[1]
    for row in range(args.rows):
        for column in range(args.columns):
            tile = (core[0] + column * width / args.columns, core[3] - (row + 1) * height / args.rows,
                    core[0] + (column + 1) * width / args.columns, core[3] - row * height / args.rows)
            tiles.append((f"{row_names[row]} {column_names[column]}", tile, covered_share(tile, macros)))

    def tile_of(x, y):
        column = min(args.columns - 1, max(0, int((x - core[0]) * args.columns / width)))
        row = min(args.rows - 1, max(0, int((core[3] - y) * args.rows / height)))
        return tiles[row * args.columns + column][0]

    centres = defaultdict(list)
    cells_by_tile, used_by_tile = Counter(), Counter()
    for name, (cluster, kind, _) in spares.items():
        if name not in placed:
            continue
        x0, y0, x1, y1 = box(name)
        centres[cluster].append(((x0 + x1) / 2, (y0 + y1) / 2))
        if name in used:
            used_by_tile[tile_of((x0 + x1) / 2, (y0 + y1) / 2)] += 1
        elif kind != "tielo":
            cells_by_tile[tile_of((x0 + x1) / 2, (y0 + y1) / 2)] += 1
    clusters_by_tile = Counter()
    spread = 0.0
    for cluster, points in centres.items():
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        clusters_by_tile[tile_of(mean_x, mean_y)] += 1
        spread = max(spread, max(math.hypot(x - mean_x, y - mean_y) for x, y in points))
    print(f"spare-cells: spares by region, {args.columns} columns by {args.rows} rows of "
          f"{width / args.columns / dbu:.1f} by {height / args.rows / dbu:.1f} um")
    for name, _, share in tiles:
        print(f"  {name:<14} macros {100 * share:>3.0f}%  clusters {clusters_by_tile[name]:>3}  "
              f"spare cells {cells_by_tile[name]:>4}" + (f"  used {used_by_tile[name]:>3}" if args.used_spares else ""))
    if centres:
        print(f"spare-cells: every cell lies within {spread / dbu:.1f} um of its cluster's mean", flush=True)
    empty = [name for name, _, share in tiles if share <= MOSTLY_COVERED and clusters_by_tile[name] == 0]
    if empty and spares:
        problems.append(f"{len(empty)} regions not mostly under macros have no cluster: {', '.join(empty)}")

    # Check the connections of every spare
    # A spare input must sit on a net of the prefix that a tie cell alone drives, and no output may
    # drive anything, so that a metal fix can take each cell as it is.
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance][pin] = net

    def tied(net):
        if not net.startswith("spare_"):
            return False
        drivers = [(instance, pin) for instance, pin in nets[net]
                   if instance == "PIN" or (instance in components and pin in cells[components[instance][0]]["outputs"])]
        return len(drivers) == 1 and drivers[0][0] != "PIN" and TIE_CELL.match(components[drivers[0][0]][0]) is not None

    untied, driving = [], []
    for name, (_, kind, master) in sorted(spares.items()):
        if kind == "tielo" or name in used:
            continue
        for pin in sorted(cells[master]["inputs"]):
            net = pins_of[name].get(pin)
            if net is None or not tied(net):
                untied.append(f"{name}/{pin}" + (f" on {net}" if net else " unconnected"))
        for pin in sorted(cells[master]["outputs"]):
            if pin in pins_of[name]:
                driving.append(f"{name}/{pin} on {pins_of[name][pin]}")
    if untied:
        problems.append(f"{len(untied)} spare inputs are not on a tie net of the prefix, such as {untied[0]}")
    if driving:
        problems.append(f"{len(driving)} spare outputs are connected, such as {driving[0]}")

    # Check that every used spare has left its tie net
    still_tied = []
    for name in sorted(used):
        for pin in sorted(cells[used[name][0]]["inputs"]):
            net = pins_of[name].get(pin)
            if net is None or TIE_NET.match(net):
                still_tied.append(f"{name}/{pin}" + (f" on {net}" if net else " unconnected"))
                print(f"spare-cells: used spare {still_tied[-1]}", flush=True)
    if still_tied:
        problems.append(f"{len(still_tied)} inputs of used spares are unconnected or on a spare tie net, "
                        f"such as {still_tied[0]}")

    # Judge the count
    share = 100.0 * spare_count / logic if logic else 0.0
    if not spares:
        problems.insert(0, f"no spare cells in {args.def_file}")
    elif share < LIMIT_PCT:
        left = " left" if args.used_spares else ""
        problems.insert(0, f"{spare_count} spare cells{left} are {share:.2f}% of {logic} logic cells, under {LIMIT_PCT}%")
    if args.table and args.used_spares:
        write_used_tables(args.table, args.def_file, args.used_spares, by_kind, used_by_kind, masters, tiles,
                          clusters_by_tile, cells_by_tile, used_by_tile)
        print(f"spare-cells: tables in {args.table}")
    elif args.table:
        write_tables(args.table, args.def_file, by_kind, masters, tiles, clusters_by_tile, cells_by_tile, spare_count)
        print(f"spare-cells: tables in {args.table}")
    if problems:
        print(f"FAIL spare-cells: {'; '.join(problems)}")
        return 1
    if args.used_spares:
        print(f"PASS spare-cells: {spare_count} spare cells left and {len(used)} used in {len(clusters)} clusters, "
              f"{share:.2f}% of {logic} logic cells (limit {LIMIT_PCT}%), every region not mostly under macros has "
              f"a cluster, every input of a spare left tied and every output open, every input of a used spare "
              f"off the tie nets")
        return 0
    print(f"PASS spare-cells: {spare_count} spare cells in {len(clusters)} clusters, {share:.2f}% of {logic} logic "
          f"cells (limit {LIMIT_PCT}%), every region not mostly under macros has a cluster, every input tied "
          f"and every output open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
