#!/usr/bin/env python3
# Digest of a signed-off layout
import argparse
import gzip
import hashlib
import multiprocessing
import os
import re
import sys
import time
from collections import Counter

import klayout.db as kdb

# Base layers of the ASAP7 GDS, by layer number, as the kit's KLayout layer properties name them
# Every datatype of these numbers counts. BOUNDARY is a marker, not a mask, but it holds the outline of every
# placed cell.
BASE_LAYERS = {
    1: "well",
    2: "fin",
    3: "P_SUB",
    7: "Gate",
    8: "Dummy",
    10: "GCut",
    11: "Active",
    12: "Nselect",
    13: "Pselect",
    16: "LIG",
    17: "LISD",
    18: "V0",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    100: "BOUNDARY",
    110: "SRAMVT",
}
DATATYPES = {0: "", 2: "label", 3: "net", 4: "blockage", 251: "pin"}

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
MAX_THREADS = 4
SHOWN = 10


def say(text):
    print(f"layout-digest: {text}", flush=True)


def project_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def layer_name(layer, datatype):
    name = BASE_LAYERS.get(layer, f"layer {layer}")
    kind = DATATYPES.get(datatype, f"datatype {datatype}")
    return f"{name} {kind}".strip()


# Read the class of every macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "-"}
                elif name and words[0] == "CLASS" and masters[name]["class"] == "-":
                    masters[name]["class"] = "_".join(words[1:]).rstrip(" ;_")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# Read the outline and every component of a DEF as one line a cell
def read_def(path):
    with open(path) as text:
        body = text.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", body, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", body, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", body, re.M | re.S)
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", body, re.M)
    end = re.search(r"^END COMPONENTS\b", body, re.M)
    if not (design and units and die and start and end):
        raise ValueError(f"{path} lacks one of DESIGN, UNITS, DIEAREA or COMPONENTS")
    entries = [entry.strip() for entry in re.split(r"(?:^|\n)\s*-\s+", body[start.end():end.start()]) if entry.strip()]
    if len(entries) != int(start.group(1)):
        raise ValueError(f"read {len(entries)} components where {path} declares {start.group(1)}")
    cells = {}
    for entry in entries:
        words = entry.split()
        place = PLACEMENT.search(entry)
        if len(words) < 2 or not place:
            raise ValueError(f"cannot read the component {words[0] if words else entry!r}")
        if place.group(1) == "UNPLACED":
            where = "- - -"
        else:
            where = f"{place.group(2)} {place.group(3)} {place.group(4)}"
        if words[0] in cells:
            raise ValueError(f"component {words[0]} appears twice")
        cells[words[0]] = f"{words[1]} {where}"
    outline = " ".join(die.group(1).split())
    return {"design": design.group(1), "units": units.group(1), "die": outline, "cells": cells}


def cell_list(cells):
    return "".join(f"{name} {cells[name]}\n" for name in sorted(cells))


# Flatten and merge one layer of the top cell, then hash the sorted merged polygons
# Workers share the layout of the parent through fork, so the GDS is read once.
LAYOUT = {}


def layer_digest(index):
    layout, top = LAYOUT["layout"], LAYOUT["top"]
    started = time.time()
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    polygons = sorted(polygon.to_s() for polygon in region.each())
    texts = sorted(text.to_s() for text in kdb.Texts(top.begin_shapes_rec(index)).each())
    digest = hashlib.sha256()
    for line in polygons + texts:
        digest.update(line.encode())
        digest.update(b"\n")
    info = layout.get_info(index)
    return {"layer": f"{info.layer}/{info.datatype}", "polygons": len(polygons), "texts": len(texts),
            "area": region.area(), "sha256": digest.hexdigest(), "seconds": time.time() - started}


def read_gds(path, design):
    if not os.path.isfile(path):
        raise OSError(f"missing {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ValueError(f"top cells of {path} are {', '.join(tops) or 'none'}, where only {design} is expected")
    return layout, layout.cell(design)


def base_indexes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


def gds_digest(path, design, threads):
    started = time.time()
    layout, top = read_gds(path, design)
    found = base_indexes(layout)
    say(f"{path}: {layout.cells()} cells, {len(found)} base layers, database unit {layout.dbu} um, "
        f"read in {time.time() - started:.0f} s")
    LAYOUT.update(layout=layout, top=top)
    context = multiprocessing.get_context("fork")
    with context.Pool(min(threads, MAX_THREADS)) as pool:
        results = {}
        for result in pool.imap_unordered(layer_digest, [found[key] for key in sorted(found)]):
            layer, datatype = (int(value) for value in result["layer"].split("/"))
            results[(layer, datatype)] = result
            say(f"  {layer_name(layer, datatype):<16} {result['layer']:>7}  {result['polygons']:>8} polygons  "
                f"{result['area'] * layout.dbu ** 2:>12.4f} um2  {result['texts']:>6} texts  "
                f"{result['seconds']:>5.1f} s")
    say(f"{path}: base layers flattened and merged in {time.time() - started:.0f} s")
    return layout.dbu, results


# Digest text
def write_digest(args):
    masters = read_lefs(args.lef)
    say(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    missing = sorted({line.split()[0] for line in layout["cells"].values()} - set(masters))
    if missing:
        raise ValueError(f"{len(missing)} masters have no LEF, such as {missing[0]}")
    listing = cell_list(layout["cells"]).encode()
    by_master = Counter(line.split()[0] for line in layout["cells"].values())
    fill = sum(count for master, count in by_master.items() if FILL.match(master))
    say(f"{len(layout['cells'])} cells, {fill} of them fill, {len(by_master)} masters")
    dbu, layers = gds_digest(args.gds, layout["design"], args.threads)

    # Write the cell list beside the digest, with a fixed time stamp so that equal lists give equal bytes
    cells_path = re.sub(r"\.txt$", "", args.digest) + ".cells.gz"
    with open(cells_path, "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", compresslevel=9, fileobj=raw, mtime=0) as packed:
            packed.write(listing)
    lines = [
        f"# Layout digest of {layout['design']}, generated by scripts/layout_digest.py",
        f"# from {project_path(args.def_file)} and {project_path(args.gds)}",
        "# The cell list holds one line a cell, sorted by name: name, master, x and y in DEF units, orientation.",
        f"design {layout['design']}",
        f"def_units {layout['units']}",
        f"die_area {layout['die']}",
        f"cells {len(layout['cells'])}",
        f"fill_cells {fill}",
        f"cell_list {os.path.basename(cells_path)}",
        f"cell_list_sha256 {hashlib.sha256(listing).hexdigest()}",
        f"gds_dbu {dbu}",
        "",
        "# master, LEF class, count",
    ]
    lines += [f"master {master} {masters[master]['class']} {by_master[master]}" for master in sorted(by_master)]
    lines += ["", "# layer/datatype, merged polygons, texts, area in dbu2, hash of sorted merged polygons and texts"]
    for layer, datatype in sorted(layers):
        result = layers[(layer, datatype)]
        lines.append(f"layer {layer}/{datatype} {result['polygons']} {result['texts']} {result['area']} "
                     f"{result['sha256']}  # {layer_name(layer, datatype)}")
    with open(args.digest, "w") as text:
        text.write("\n".join(lines) + "\n")
    size = os.path.getsize(args.digest) + os.path.getsize(cells_path)
    say(f"wrote {args.digest} and {cells_path}, {size / 1e6:.2f} MB")
    verdict = f"{len(layout['cells'])} cells and {len(layers)} base layers written to {args.digest}"
    return 0, f"PASS layout-digest: {verdict}"


def read_digest(path):
    digest = {"masters": {}, "layers": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "master" and len(words) == 4:
                digest["masters"][words[1]] = int(words[3])
            elif words[0] == "layer" and len(words) == 6:
                layer, datatype = (int(value) for value in words[1].split("/"))
                digest["layers"][(layer, datatype)] = {"polygons": int(words[2]), "texts": int(words[3]),
                                                       "area": int(words[4]), "sha256": words[5]}
            elif words[0] == "die_area":
                digest["die_area"] = " ".join(words[1:])
            elif len(words) == 2 and words[0] in ("design", "def_units", "cells", "fill_cells", "cell_list",
                                                  "cell_list_sha256", "gds_dbu"):
                digest[words[0]] = words[1]
            else:
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
    needed = ["design", "def_units", "die_area", "cells", "cell_list", "cell_list_sha256", "gds_dbu"]
    absent = [key for key in needed if key not in digest]
    if absent or not digest["layers"]:
        raise ValueError(f"{path} lacks {', '.join(absent) or 'base layers'}")
    cells_path = os.path.join(os.path.dirname(path), digest["cell_list"])
    with gzip.open(cells_path, "rb") as packed:
        listing = packed.read()
    if hashlib.sha256(listing).hexdigest() != digest["cell_list_sha256"]:
        raise ValueError(f"{cells_path} does not match the hash that {path} gives for it")
    cells = {}
    for line in listing.decode().splitlines():
        name, rest = line.split(" ", 1)
        cells[name] = rest
    if len(cells) != int(digest["cells"]):
        raise ValueError(f"{cells_path} holds {len(cells)} cells where {path} gives {digest['cells']}")
    digest["cell_lines"] = cells
    return digest


# Compare a layout with a digest
def compare_digest(args):
    say(f"reading {args.digest}")
    digest = read_digest(args.digest)
    masters = read_lefs(args.lef)
    say(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    problems = []
    for key, found in (("design", layout["design"]), ("def_units", layout["units"]), ("die_area", layout["die"])):
        if found != digest[key]:
            problems.append(f"{key} is {found}, where the digest gives {digest[key]}")
    missing_lef = sorted({line.split()[0] for line in layout["cells"].values()} - set(masters))
    if missing_lef:
        problems.append(f"{len(missing_lef)} masters have no LEF, such as {missing_lef[0]}")

    # Compare the cells
    expected, found = digest["cell_lines"], layout["cells"]
    removed = sorted(set(expected) - set(found))
    added = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    differing = removed + added + changed
    fill = [name for name in differing
            if FILL.match(expected.get(name, found.get(name))) or FILL.match(found.get(name, expected.get(name)))]
    say(f"{len(found)} cells in the DEF, {len(expected)} in the digest: {len(removed)} missing, {len(added)} added, "
        f"{len(changed)} changed, {len(fill)} of these fill")
    for label, names in (("missing", removed), ("added", added), ("changed", changed)):
        for name in names[:SHOWN]:
            say(f"  {label:<8} {name:<28} digest: {expected.get(name, '-'):<40} DEF: {found.get(name, '-')}")
        if len(names) > SHOWN:
            say(f"  ... and {len(names) - SHOWN} more {label}")
    counts = Counter(line.split()[0] for line in found.values())
    for master in sorted(set(counts) | set(digest["masters"])):
        if counts[master] != digest["masters"].get(master, 0):
            say(f"  master {master:<24} digest {digest['masters'].get(master, 0):>6}  DEF {counts[master]:>6}")
    if differing:
        others = [name for name in differing if name not in set(fill)]
        kinds = [f"{len(names)} of them {kind} such as {names[0]}" for kind, names in (("fill cells", fill),
                                                                                     ("other cells", others)) if names]
        problems.append(f"{len(differing)} of {len(expected)} cells differ ({len(removed)} missing, {len(added)} "
                        f"added, {len(changed)} changed), {', '.join(kinds)}")

    # Compare the base layers
    dbu, layers = gds_digest(args.gds, layout["design"], args.threads)
    if f"{dbu}" != digest["gds_dbu"]:
        problems.append(f"GDS database unit {dbu} um, where the digest gives {digest['gds_dbu']}")
    differ = []
    for key in sorted(set(layers) | set(digest["layers"])):
        old, new = digest["layers"].get(key), layers.get(key)
        name = f"{layer_name(*key)} {key[0]}/{key[1]}"
        if old is None or new is None:
            differ.append(name)
            say(f"  {name} is {'new' if old is None else 'missing'} in {args.gds}")
        elif old["sha256"] != new["sha256"]:
            differ.append(name)
            say(f"  {name} differs: {old['polygons']} polygons of {old['area'] * dbu ** 2:.4f} um2 and "
                f"{old['texts']} texts in the digest, {new['polygons']} of {new['area'] * dbu ** 2:.4f} um2 and "
                f"{new['texts']} in the GDS")
    say(f"{len(layers)} base layers in the GDS, {len(digest['layers'])} in the digest, {len(differ)} differ")
    if differ:
        problems.append(f"base layers differ: {', '.join(differ)}")

    if problems:
        return 1, f"FAIL layout-digest: {args.def_file} and {args.gds} against {args.digest}: {'; '.join(problems)}"
    return 0, f"PASS layout-digest: {len(found)} cells and {len(layers)} base layers match {args.digest}"


def main():
    parser = argparse.ArgumentParser(description="Write or check the digest of a layout's cells and base layers.")
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with fill")
    parser.add_argument("--gds", required=True, help="merged GDS of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--digest", required=True, help="digest text, with the cell list beside it")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    args = parser.parse_args()

    started = time.time()
    try:
        status, verdict = write_digest(args) if args.action == "write" else compare_digest(args)
    except (OSError, ValueError, RuntimeError, EOFError) as error:
        status, verdict = 1, f"FAIL layout-digest: {error}"
    say(f"done in {time.time() - started:.0f} s")
    print(verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
