#!/usr/bin/env python3
# Floorplan and scan target check
import argparse
import glob
import os
import re
import subprocess
import sys

GROUPS = ("settings", "pins", "floorplan", "placed")

# Edges and partners of the ports, as the specification's port table gives them
WEST = re.compile(r"^(w_data\[\d+\]|w_valid|w_sop|w_ready|chain_id_in\[\d+\]|scan_in\[\d+\])$")
EAST = re.compile(r"^(e_data\[\d+\]|e_valid|e_sop|e_ready|chain_id_out\[\d+\]|scan_out\[\d+\])$")
SOUTH = ("clk", "rst_n", "scan_en", "test_mode")
PARTNERS = {"w_data": "e_data", "w_valid": "e_valid", "w_sop": "e_sop", "w_ready": "e_ready",
            "chain_id_in": "chain_id_out", "scan_in": "scan_out"}
WIDTHS = {"w_data": 64, "w_valid": 1, "w_sop": 1, "w_ready": 1, "chain_id_in": 4, "scan_in": 8}
STREAM = re.compile(r"^(w_|e_|chain_id_)")

# Targets
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 1.3
ASPECT_TOLERANCE = 0.005
SCAN_CHAINS = 8
SLVT_SHARE_MAX = 0.35
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
SHORT_ROW_UM = 14.0
BANK_ORIENTS = {0: "FN", 1: "N", 2: "FN", 3: "N"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, group, item, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {group}: {item}" + (f" ({detail})" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {group}: {item}" + (f": {detail}" if detail else ""))
        return ok


def port_names():
    names = []
    for west, width in WIDTHS.items():
        east = PARTNERS[west]
        if width == 1:
            names += [west, east]
        else:
            names += [f"{west}[{k}]" for k in range(width)] + [f"{east}[{k}]" for k in range(width)]
    return names + list(SOUTH)


def partner_of(west):
    match = re.match(r"^(\w+?)(\[\d+\])?$", west)
    base, index = match.group(1), match.group(2) or ""
    return PARTNERS.get(base, "?") + index if base in PARTNERS else None


def read_pin_order(path):
    sections = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "edge":
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: an edge line needs an edge and two fractions")
                sections.append({"edge": words[1], "start": float(words[2]), "end": float(words[3]), "lines": []})
            elif not sections:
                raise ValueError(f"{path}:{number}: pin before the first edge line")
            else:
                sections[-1]["lines"].append((number, words))
    return sections


def pin_positions(sections):
    """Fraction along the edge for each pin, as the pin script spreads them."""
    placed = {}
    for section in sections:
        count = len(section["lines"])
        for index, (number, words) in enumerate(section["lines"]):
            fraction = section["start"] + (index + 0.5) * (section["end"] - section["start"]) / count
            if section["edge"] == "west" and len(words) == 2:
                placed[words[0]] = ("west", fraction, number)
                placed[words[1]] = ("east", fraction, number)
            else:
                placed[words[0]] = (section["edge"], fraction, number)
    return placed


def check_pins(report, path):
    group = "pins"
    try:
        sections = read_pin_order(path)
    except (OSError, ValueError) as error:
        report.check(group, "pin-order file read", False, str(error))
        return None
    report.check(group, "pin-order file read", True, path)

    # Check the edges and the pairing of each line
    wrong = []
    for section in sections:
        edge = section["edge"]
        if edge not in ("west", "south") or not 0.0 <= section["start"] <= section["end"] <= 1.0:
            wrong.append(f"edge line '{edge} {section['start']} {section['end']}' is not a west or south span")
        for number, words in section["lines"]:
            if edge == "west":
                if len(words) != 2:
                    wrong.append(f"line {number}: a west line names a west pin and its east partner")
                    continue
                west, east = words
                if not WEST.match(west):
                    side = "east" if EAST.match(west) else "south or no"
                    wrong.append(f"line {number}: {west} is placed on the west edge, the specification puts it on the {side} edge")
                if not EAST.match(east):
                    side = "west" if WEST.match(east) else "south or no"
                    wrong.append(f"line {number}: {east} is placed on the east edge, the specification puts it on the {side} edge")
                elif WEST.match(west) and partner_of(west) != east:
                    wrong.append(f"line {number}: {east} is not the partner of {west}")
            elif edge == "south":
                if len(words) != 1 or words[0] not in SOUTH:
                    wrong.append(f"line {number}: {' '.join(words)} is placed on the south edge, the specification does not put it there")
    report.check(group, "pin sides and partners per the specification", not wrong, "; ".join(wrong))

    # Check that every port appears once
    listed = []
    for section in sections:
        for _, words in section["lines"]:
            listed += words
    missing = sorted(set(port_names()) - set(listed))
    extra = sorted(set(listed) - set(port_names()))
    twice = sorted({name for name in listed if listed.count(name) > 1})
    report.check(group, "every port listed once", not (missing or extra or twice),
                 f"missing {missing[:6]}, unknown {extra[:6]}, twice {twice[:6]}")

    # Check the scan bands and the clock
    placed = pin_positions(sections)
    heights = [placed.get(f"scan_in[{k}]", (None, -1.0))[1] for k in range(SCAN_CHAINS)]
    report.check(group, "scan pins rise from chain 0 to chain 7", heights == sorted(heights) and len(set(heights)) == SCAN_CHAINS,
                 f"heights {heights}")
    clock = placed.get("clk", ("none", 0.0))
    report.check(group, "clk at the south centre", clock[0] == "south" and abs(clock[1] - 0.5) < 0.01,
                 f"{clock[0]} edge at {clock[1]:.3f}")
    return placed


def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, cwd=os.path.dirname(os.path.abspath(config)))
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.strip()
    if result.returncode != 0 or set(values) != set(names):
        raise RuntimeError(f"the flow's make did not print the settings: {result.stderr.strip()[-300:]}")
    return values


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def check_settings(report, config):
    group = "settings"
    names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "CORE_UTILIZATION_TARGET",
             "OUTLINE_ASPECT", "SCAN_CHAINS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PDN_TCL"]
    try:
        values = flow_settings(config, names)
    except (OSError, RuntimeError) as error:
        report.check(group, "flow settings read", False, str(error))
        return None
    report.check(group, "flow settings read", True, config)
    low, high = layer_number(values["MIN_ROUTING_LAYER"]), layer_number(values["MAX_ROUTING_LAYER"])
    clock_low = layer_number(values["MIN_CLK_ROUTING_LAYER"])
    report.check(group, "signal layers within M1 to M7",
                 low is not None and high is not None and clock_low is not None and 1 <= low <= clock_low <= high == 7,
                 f"signals {values['MIN_ROUTING_LAYER']} to {values['MAX_ROUTING_LAYER']}, clock from {values['MIN_CLK_ROUTING_LAYER']}")
    report.check(group, "starting utilization 54%", values["CORE_UTILIZATION_TARGET"] == "54", values["CORE_UTILIZATION_TARGET"])
    report.check(group, "aspect 1.3", values["OUTLINE_ASPECT"] == "1.3", values["OUTLINE_ASPECT"])
    report.check(group, "eight scan chains", values["SCAN_CHAINS"] == str(SCAN_CHAINS), values["SCAN_CHAINS"])
    try:
        halo = (float(values["MACRO_ROWS_HALO_X"]), float(values["MACRO_ROWS_HALO_Y"]))
    except ValueError:
        halo = (0.0, 0.0)
    report.check(group, "macro halos set", min(halo) > 0.0, f"{halo[0]} x {halo[1]} um")
    grid = ""
    if os.path.exists(values["PDN_TCL"]):
        with open(values["PDN_TCL"]) as text:
            grid = text.read()
    pins = re.findall(r"define_pdn_grid\s+[^\n]*-pins\s+\{?\s*(M\d+)", grid)
    report.check(group, "supply pins on M9 straps", pins == [SUPPLY_PIN_LAYER], f"pins on {pins}")
    return {"halo": halo}


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    """The parts of a DEF that the checks need, in database units."""
    with open(path) as text:
        content = text.read()
    design = {"units": 1000, "components": {}, "pins": {}, "rows": [], "nets": {}}
    design["units"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    design["die"] = tuple(int(value) for value in box.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", content, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append({"site": site, "x": int(x), "y": int(y), "count": int(count_x), "step": int(step_x)})

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", content, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][words[1].replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "places": [(int(x), int(y)) for x, y in places],
        }
    for statement in section("NETS").split(";"):
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        design["nets"][head[1]] = connections
    return design


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2)] = match.group(1)
    return cells


def find_macros(design):
    macros = {}
    for name, component in design["components"].items():
        plain = name.replace("\\", "")
        bank = re.search(r"(?:^|[./])u_bank([0-3])(?:[./]|$)", plain)
        if component["master"] == "fakeram_256x64" and bank:
            macros[f"bank{bank.group(1)}"] = component
        elif component["master"] == "fakeram7_128x64" and re.search(r"(?:^|[./])u_mop_list(?:[./]|$)", plain):
            macros["mop_list"] = component
        elif component["master"] == "fakeram7_256x32" and re.search(r"(?:^|[./])u_xfer_list(?:[./]|$)", plain):
            macros["xfer_list"] = component
    return macros


def macro_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def core_box(design):
    boxes = [(row["x"], row["y"], row["x"] + row["count"] * row["step"]) for row in design["rows"]]
    height = design["row_height"]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[1] for b in boxes) + height)


def check_floorplan(report, floorplan_def, netlist, sizes, classes, settings):
    group = "floorplan"
    try:
        design = read_def(floorplan_def)
        cells = netlist_cells(netlist)
    except (OSError, AttributeError) as error:
        report.check(group, "floorplan and netlist read", False, str(error))
        return None
    report.check(group, "floorplan and netlist read", True, f"{floorplan_def}, {len(cells)} cells in {netlist}")
    units = design["units"]
    site_name = design["rows"][0]["site"] if design["rows"] else None
    if site_name not in sizes:
        report.check(group, "rows on a known site", False, f"site {site_name}")
        return None
    site_width, row_height = (round(value * units) for value in sizes[site_name])
    design["row_height"] = row_height
    core = core_box(design)
    die = design["die"]
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    # Outline
    aspect = die_height / die_width
    report.check(group, "aspect 1.3", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um, height over width {aspect:.4f}")
    unknown = sorted({master for master in cells.values() if master not in sizes})
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in cells.values() if m in sizes and classes.get(m) != "BLOCK")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in cells.values() if classes.get(m) == "BLOCK")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check(group, "starting utilization 54%", not unknown and abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros over {core_area:.1f} um2 of core is {utilization:.2f}%"
                 + (f", cells without LEF {unknown[:4]}" if unknown else ""))

    # Macros: orientation, edges, order and grid
    macros = find_macros(design)
    report.check(group, "six SRAMs found by master and name", len(macros) == 6, f"found {sorted(macros)}")
    if len(macros) != 6 or any(m["location"] is None for m in macros.values()):
        return design
    boxes = {name: macro_box(component, sizes, units) for name, component in macros.items()}
    orients = {name: component["orient"] for name, component in macros.items()}
    expected = {f"bank{k}": orient for k, orient in BANK_ORIENTS.items()}
    expected.update({"mop_list": "N", "xfer_list": "FN"})
    wrong = [f"{name} {orients[name]} for {orient}" for name, orient in expected.items() if orients[name] != orient]
    report.check(group, "macro orientations (banks 0 and 2 MY, banks 1 and 3 R0, mop_list R0, xfer_list MY)", not wrong, "; ".join(wrong))
    # An SRAM may stand up to seven rows off a core edge, because its M4 pins must lie on the M4 tracks,
    # whose pitch meets the rows only every eight rows.
    track_rows = 8 * row_height
    flush = []
    for k in range(4):
        if core[3] - boxes[f"bank{k}"][3] >= track_rows:
            flush.append(f"bank{k} top {(core[3] - boxes[f'bank{k}'][3]) / units:.3f} um below the core")
    if boxes["bank0"][0] - core[0] >= site_width:
        flush.append("bank0 not at the west core edge")
    if core[2] - boxes["bank3"][2] >= site_width:
        flush.append("bank3 not at the east core edge")
    if boxes["xfer_list"][0] - core[0] >= site_width or boxes["xfer_list"][1] - core[1] >= track_rows:
        flush.append("xfer_list not in the south-west corner")
    if core[2] - boxes["mop_list"][2] >= site_width or boxes["mop_list"][1] - core[1] >= track_rows:
        flush.append("mop_list not in the south-east corner")
    report.check(group, "macros flush with the core edges", not flush, "; ".join(flush))
    order = [boxes[f"bank{k}"][0] for k in range(4)]
    channels = ((boxes["bank1"][0] - boxes["bank0"][2]) / units, (boxes["bank3"][0] - boxes["bank2"][2]) / units)
    back = (boxes["bank2"][0] - boxes["bank1"][2]) / units
    report.check(group, "banks west to east with a crossbar channel in each pair",
                 order == sorted(order) and min(channels) > 0.0 and 0.072 <= back < 0.072 + site_width / units,
                 f"channels {channels[0]:.3f} and {channels[1]:.3f} um, banks 1 and 2 {back:.3f} um apart")
    illegal = [f"{name} outside the die" for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    names = sorted(boxes)
    illegal += [f"{a} overlaps {b}" for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(group, "macros inside the die and apart", not illegal, "; ".join(illegal))
    off_grid = [name for name, box in boxes.items() if (box[0] - core[0]) % site_width or (box[1] - core[1]) % row_height]
    report.check(group, "macros on the placement grid", not off_grid, f"off the grid: {off_grid}")

    # Keep-outs: no row within the halo, and no short row
    halo_x, halo_y = (round(value * units) for value in settings["halo"]) if settings else (0, 0)
    inside = []
    for row in design["rows"]:
        x0, y0, x1, y1 = row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height
        for name, box in boxes.items():
            if x0 < box[2] + halo_x and x1 > box[0] - halo_x and y0 < box[3] + halo_y and y1 > box[1] - halo_y:
                inside.append(f"row at y = {y0 / units:.3f} um beside {name}")
    report.check(group, "rows keep out of every macro halo", settings is not None and not inside, "; ".join(inside[:4]))
    short = [f"row at ({row['x'] / units:.2f}, {row['y'] / units:.2f}) um, {row['count'] * row['step'] / units:.2f} um long"
             for row in design["rows"] if row["count"] * row["step"] / units < SHORT_ROW_UM]
    report.check(group, f"no row shorter than {SHORT_ROW_UM:.0f} um", not short, "; ".join(short[:4]))
    design["macro_boxes"] = boxes
    design["core"] = core
    return design


def trace_chain(design, start_net, end_pin, masters):
    """Scan flip-flops in order from a scan input net to a scan output pin, through buffers and inverters."""
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin in ("QN", "Y", "Q"):
                output_net[(instance, pin)] = net
    chain, net, seen = [], start_net, set()
    while net is not None and len(chain) <= len(masters):
        frontier, found, ends = [net], [], False
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin.replace("\\", "") == end_pin:
                    ends = True
                master = masters.get(instance, "")
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(instance)
                elif pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                    next_net = output_net.get((instance, "Y"))
                    if next_net:
                        frontier.append(next_net)
        if len(found) == 1:
            chain.append(found[0])
            net = output_net.get((found[0], "QN"))
        elif not found and ends:
            return chain, True
        else:
            return chain, False
    return chain, False


def check_placed(report, placed_def, sizes, placed_pins, floorplan):
    group = "placed"
    try:
        design = read_def(placed_def)
    except (OSError, AttributeError) as error:
        report.check(group, "placed design read", False, str(error))
        return
    report.check(group, "placed design read", True, placed_def)
    units = design["units"]
    die = design["die"]
    masters = {name: component["master"] for name, component in design["components"].items()}

    # Pin sides, partners and layers
    wrong, uneven = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            wrong.append(f"{name} not placed")
            continue
        x, y = pin["places"][0]
        side = "west" if x <= die[0] + units else "east" if x >= die[2] - units else "south" if y <= die[1] + units else "north"
        listed = placed_pins.get(name, ("none",))[0] if placed_pins else "none"
        if side != listed:
            wrong.append(f"{name} on the {side} edge, the pin-order file says {listed}")
        if any(layer_number(layer) is None or layer_number(layer) > 7 for layer in pin["layers"]):
            wrong.append(f"{name} on {pin['layers']}")
        if WEST.match(name):
            east = design["pins"].get(partner_of(name))
            if not east or not east["places"] or east["places"][0][1] != y:
                uneven.append(name)
    report.check(group, "pins on the edges of the pin-order file, on M7 or below", placed_pins is not None and not wrong, "; ".join(wrong[:6]))
    report.check(group, "west pins level with their east partners", not uneven, f"not level: {uneven[:6]}")
    supply = [layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]]
    report.check(group, "supply pins only on M9", bool(supply) and set(supply) == {SUPPLY_PIN_LAYER}, f"layers {sorted(set(supply))}")

    # Stream pins level with the crossbar band under the bank row
    if not (floorplan and "macro_boxes" in floorplan):
        report.check(group, "stream pins and keep-outs against the macros", False, "the floorplan group found no macros")
    else:
        bank_bottom = min(floorplan["macro_boxes"][f"bank{k}"][1] for k in range(4))
        middle = (die[1] + die[3]) / 2
        outside = [name for name, pin in design["pins"].items()
                   if STREAM.match(name) and pin["places"] and pin["use"] == "SIGNAL"
                   and not middle <= pin["places"][0][1] <= bank_bottom]
        report.check(group, "stream pins between the die middle and the bank row", not outside, f"outside: {outside[:6]}")

    # Keep-outs around the macros
    if floorplan and "macro_boxes" in floorplan:
        intruders = []
        boxes = floorplan["macro_boxes"]
        for name, component in design["components"].items():
            master = component["master"]
            if master not in sizes or component["location"] is None or master.startswith("fakeram"):
                continue
            width, height = (round(v * units) for v in sizes[master])
            x, y = component["location"]
            for macro, box in boxes.items():
                if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                    intruders.append(f"{name} on {macro}")
        report.check(group, "no cell on a macro", not intruders, "; ".join(intruders[:4]))

    # Scan chains
    flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    lengths, broken, covered, off_band = [], [], set(), []
    for k in range(SCAN_CHAINS):
        start_net = None
        for net, connections in design["nets"].items():
            if ("PIN", f"scan_in[{k}]") in [(i, p.replace("\\", "")) for i, p in connections]:
                start_net = net
        chain, complete = trace_chain(design, start_net, f"scan_out[{k}]", masters) if start_net else ([], False)
        lengths.append(len(chain))
        covered.update(chain)
        if not complete:
            broken.append(f"chain {k} stops after {len(chain)} flip-flops")
        heights = [design["components"][name]["location"][1] for name in chain if design["components"][name]["location"]]
        pin = design["pins"].get(f"scan_in[{k}]")
        if heights and pin and pin["places"] and not min(heights) <= pin["places"][0][1] <= max(heights):
            off_band.append(f"scan_in[{k}] at y = {pin['places'][0][1] / units:.2f} um, band {min(heights) / units:.2f} to {max(heights) / units:.2f} um")
    report.check(group, f"{SCAN_CHAINS} chains from scan_in to scan_out", not broken, "; ".join(broken))
    report.check(group, "every scan flip-flop in one chain, chains even within one",
                 flops and len(covered) == len(flops) and max(lengths) - min(lengths) <= 1,
                 f"{len(covered)} of {len(flops)} flip-flops, lengths {lengths}")

    report.check(group, "scan pins at the height of their band", not off_band, "; ".join(off_band))

    # Threshold mix
    standard = [master for master in masters.values() if re.search(r"_ASAP7_75t_(L|R|SL)$", master)]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    share = slvt / len(standard) if standard else 1.0
    report.check(group, "SLVT at most 35% of cells", share <= SLVT_SHARE_MAX, f"{slvt} of {len(standard)} cells, {100 * share:.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan, pins and scan chains to their targets.")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--pins", required=True, help="pin-order file")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--floorplan", help="DEF of the floorplan")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups: " + ", ".join(GROUPS))
    args = parser.parse_args()
    groups = args.only.split(",")
    report = Report()
    if set(groups) - set(GROUPS):
        sys.exit(f"check_floorplan: unknown group in {args.only}")
    print(f"check_floorplan: groups {', '.join(groups)}")

    settings = check_settings(report, args.config) if "settings" in groups else None
    placed_pins = check_pins(report, args.pins) if "pins" in groups else None
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7_tech_*.lef")) + glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
                  + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")])
    floorplan = None
    if "floorplan" in groups or "placed" in groups:
        try:
            sizes, classes = read_lef_sizes(lefs)
        except OSError as error:
            report.check("floorplan", "LEF read", False, str(error))
            sizes, classes = {}, {}
        for lef in lefs:
            with open(lef) as text:
                for match in re.finditer(r"^SITE\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S | re.M):
                    sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if "floorplan" in groups:
        if not (args.floorplan and args.netlist):
            report.check("floorplan", "inputs given", False, "--floorplan and --netlist are needed")
        else:
            floorplan = check_floorplan(report, args.floorplan, args.netlist, sizes, classes, settings)
    if "placed" in groups:
        if not args.placed:
            report.check("placed", "inputs given", False, "--placed is needed")
        else:
            check_placed(report, args.placed, sizes, placed_pins, floorplan)

    total = report.passed + report.failed
    print(f"check_floorplan: {report.failed} of {total} checks failed" if report.failed else f"check_floorplan: all {total} checks met")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
