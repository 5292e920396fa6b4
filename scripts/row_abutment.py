#!/usr/bin/env python3
# Abutment of four blocks in a row
import argparse
import re
import sys

from pin_order import read_partners

INSTANCES = 4
SUPPLY_USES = ("POWER", "GROUND")


# Remove comments and quoted strings, whose semicolons would split statements
def plain_text(path):
    with open(path) as text:
        body = text.read()
    body = re.sub(r'"[^"]*"', '""', body)
    return re.sub(r"#[^\n]*", "", body)


def blocks(text, keyword):
    pattern = re.compile(rf"^[ \t]*{keyword}[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
    return {match.group(1): match.group(2) for match in pattern.finditer(text)}


def statements(body):
    return [part.split() for part in body.split(";") if part.split()]


def database_units(text, path):
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise ValueError(f"{path}: no DATABASE MICRONS")
    return int(match.group(1))


# Read the layers of the technology LEF
def read_technology(path):
    text = plain_text(path)
    layers = {}
    for name, body in blocks(text, "LAYER").items():
        spacing = [float(words[1]) for words in statements(body) if words[0] == "SPACING" and len(words) == 2]
        layers[name] = {"spacing": spacing[0] if spacing else 0.0}
    if not layers:
        raise ValueError(f"{path}: no layers")
    return database_units(text, path), layers


# Read the shapes of a LEF port or obstruction, in database units
def read_shapes(body, units, where):
    shapes, layer = [], None
    for words in statements(body):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(numbers) != 4:
                raise ValueError(f"{where}: cannot read '{' '.join(words)}'")
            x1, y1, x2, y2 = (round(float(number) * units) for number in numbers)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] not in ("CLASS", "WIDTH"):
            raise ValueError(f"{where}: cannot read '{' '.join(words)}'")
    return shapes


# Read the block abstract
def read_block(path, name, tech_units):
    text = plain_text(path)
    units = database_units(text, path) if "DATABASE" in text else tech_units
    macros = blocks(text, "MACRO")
    if name not in macros:
        raise ValueError(f"{path}: no MACRO {name} (found {', '.join(macros) or 'none'})")
    body = macros[name]
    block = {"units": units, "pins": {}, "obstructions": [], "origin": (0, 0)}

    obstruction = re.search(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", body, re.M | re.S)
    if obstruction:
        block["obstructions"] = read_shapes(obstruction.group(1), units, f"{path}: OBS")
    for pin, pin_body in blocks(body, "PIN").items():
        ports = re.findall(r"^[ \t]*PORT[ \t]*$(.*?)^[ \t]*END[ \t]*$", pin_body, re.M | re.S)
        rest = re.sub(r"^[ \t]*PORT[ \t]*$.*?^[ \t]*END[ \t]*$", "", pin_body, flags=re.M | re.S)
        use = "SIGNAL"
        for words in statements(rest):
            if words[0] == "USE":
                use = words[1]
        shapes = [shape for port in ports for shape in read_shapes(port, units, f"{path}: PIN {pin}")]
        if not shapes:
            raise ValueError(f"{path}: PIN {pin} has no shapes")
        block["pins"][pin] = {"use": use, "shapes": shapes}

    nested = r"^[ \t]*(PIN[ \t]+(\S+)[ \t]*$.*?^[ \t]*END[ \t]+\2|OBS[ \t]*$.*?^[ \t]*END)[ \t]*$"
    header = re.sub(nested, "", body, flags=re.M | re.S)
    for words in statements(header):
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            block["width"] = round(float(words[1]) * units)
            block["height"] = round(float(words[3]) * units)
        elif words[0] == "ORIGIN":
            block["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif words[0] == "CLASS":
            block["class"] = " ".join(words[1:])
    if "width" not in block:
        raise ValueError(f"{path}: MACRO {name} has no SIZE")
    return block


def microns(value, units):
    return f"{value / units:.3f}"


# Place one instance: every shape moved by the origin of instance k and the macro's own origin
def placed_shapes(block, index):
    offset_x = index * block["width"] + block["origin"][0]
    offset_y = block["origin"][1]
    shapes = []
    for name, pin in block["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            shapes.append({"kind": "pin", "name": name, "use": pin["use"], "layer": layer,
                           "box": (x1 + offset_x, y1 + offset_y, x2 + offset_x, y2 + offset_y)})
    for layer, x1, y1, x2, y2 in block["obstructions"]:
        shapes.append({"kind": "obstruction", "name": "OBS", "use": None, "layer": layer,
                       "box": (x1 + offset_x, y1 + offset_y, x2 + offset_x, y2 + offset_y)})
    return shapes


def describe(shape, instance, units):
    x1, y1, x2, y2 = shape["box"]
    what = shape["name"] if shape["kind"] == "pin" else "obstruction"
    return f"{what} of {instance} on {shape['layer']} at y {microns(y1, units)}-{microns(y2, units)}"


def check_abutment(block, layers, partners, index, units):
    edge = (index + 1) * block["width"]
    west_instance, east_instance = f"u_dsp{index}", f"u_dsp{index + 1}"
    spacing = {name: round(layer["spacing"] * units) for name, layer in layers.items()}

    # Collect the shapes within spacing of the shared edge on either side
    west_side = [shape for shape in placed_shapes(block, index)
                 if edge - shape["box"][2] < max(spacing[shape["layer"]], 1)]
    east_side = [shape for shape in placed_shapes(block, index + 1)
                 if shape["box"][0] - edge < max(spacing[shape["layer"]], 1)]

    # Match each west pin of the east instance with the east partner of the west instance
    problems, matched, faces = [], set(), {}
    for west, east in partners:
        sources = [shape for shape in west_side
                   if shape["kind"] == "pin" and shape["name"] == east and shape["box"][2] == edge]
        sinks = [shape for shape in east_side
                 if shape["kind"] == "pin" and shape["name"] == west and shape["box"][0] == edge]
        meet = [(source, sink) for source in sources for sink in sinks if source["layer"] == sink["layer"]
                and min(source["box"][3], sink["box"][3]) > max(source["box"][1], sink["box"][1])]
        if meet:
            matched.add((east, west))
            for source, sink in meet:
                faces.setdefault(east, []).append((sink["layer"], sink["box"][1], sink["box"][3]))
                faces.setdefault(west, []).append((source["layer"], source["box"][1], source["box"][3]))
            continue
        seen = ", ".join(describe(shape, west_instance, units) for shape in sources) or f"{east} not at the edge"
        found = ", ".join(describe(shape, east_instance, units) for shape in sinks) or f"{west} not at the edge"
        problems.append(f"{east} of {west_instance} does not meet {west} of {east_instance} ({seen}; {found})")

    # A pin may touch the neighbour's obstruction only where its partner covers it
    def covered(shape):
        low, high = shape["box"][1], shape["box"][3]
        spans = sorted((start, end) for layer, start, end in faces.get(shape["name"], []) if layer == shape["layer"])
        for start, end in spans:
            if start <= low:
                low = max(low, end)
        return low >= high

    # Look for any other pair of shapes closer than the layer's spacing across the edge
    collisions = []
    for source in west_side:
        for sink in east_side:
            if source["layer"] != sink["layer"]:
                continue
            gap_x = sink["box"][0] - source["box"][2]
            gap_y = max(sink["box"][1] - source["box"][3], source["box"][1] - sink["box"][3])
            limit = spacing[source["layer"]]
            near = gap_x < limit and gap_y < limit if limit else gap_x <= 0 and gap_y < 0
            if not near:
                continue
            if source["kind"] == "obstruction" and sink["kind"] == "obstruction":
                continue
            if (source["name"], sink["name"]) in matched:
                continue
            if source["kind"] == "pin" and sink["kind"] == "pin" and source["name"] == sink["name"] \
                    and source["use"] in SUPPLY_USES:
                continue
            if source["kind"] != sink["kind"]:
                pin = source if source["kind"] == "pin" else sink
                if covered(pin):
                    continue
            collisions.append(f"{describe(source, west_instance, units)} against "
                              f"{describe(sink, east_instance, units)}")

    print(f"row-abutment: abutment {index + 1}, {west_instance} east edge to {east_instance} west edge "
          f"at x = {microns(edge, units)} um: {len(matched)} of {len(partners)} pin pairs meet, "
          f"{len(collisions)} collisions", flush=True)
    return matched, problems + [f"collision: {text}" for text in collisions]


def main():
    parser = argparse.ArgumentParser(description="Place four abstracts west to east and check every abutment.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pins", required=True, help="pin-order file, for the west and east partners")
    parser.add_argument("--top", default="caqueta_dsp")
    args = parser.parse_args()

    try:
        print(f"row-abutment: reading {args.tech_lef}, {args.lef} and {args.pins}", flush=True)
        tech_units, layers = read_technology(args.tech_lef)
        block = read_block(args.lef, args.top, tech_units)
        partners = read_partners(args.pins)
        units = block["units"]
        if units != tech_units:
            raise ValueError(f"{args.lef} has {units} database units per um, the technology {tech_units}")
        used = {shape[0] for pin in block["pins"].values() for shape in pin["shapes"]}
        unknown = sorted(used.union(shape[0] for shape in block["obstructions"]) - set(layers))
        if unknown:
            raise ValueError(f"{args.lef}: layers {', '.join(unknown)} are not in the technology")
        missing = sorted(name for pair in partners for name in pair if name not in block["pins"])
        if missing:
            raise ValueError(f"{args.lef}: no pins {', '.join(missing[:8])}")
        print(f"row-abutment: {args.top} is {microns(block['width'], units)} x {microns(block['height'], units)} um "
              f"({block.get('class', 'no class')}), {len(block['pins'])} pins, "
              f"{len(block['obstructions'])} obstruction shapes, {len(partners)} west pins with an east partner",
              flush=True)

        # Keep every shape inside the outline, or it reaches into the neighbour
        problems = []
        for name, pin in list(block["pins"].items()) + [("obstruction", {"shapes": block["obstructions"]})]:
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                x1, x2 = x1 + block["origin"][0], x2 + block["origin"][0]
                y1, y2 = y1 + block["origin"][1], y2 + block["origin"][1]
                if x1 < 0 or y1 < 0 or x2 > block["width"] or y2 > block["height"]:
                    problems.append(f"{name} on {layer} reaches outside the outline")

        total = 0
        for index in range(INSTANCES - 1):
            matched, found = check_abutment(block, layers, partners, index, units)
            total += len(matched)
            problems += found
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL row-abutment: {error}")
        return 1

    pairs = len(partners) * (INSTANCES - 1)
    if problems:
        more = f" and {len(problems) - 6} more" if len(problems) > 6 else ""
        print(f"FAIL row-abutment: {total} of {pairs} pin pairs meet at {INSTANCES - 1} abutments: "
              f"{'; '.join(problems[:6])}{more}")
        return 1
    print(f"PASS row-abutment: {total} of {pairs} pin pairs meet at {INSTANCES - 1} abutments of {INSTANCES} "
          f"instances, on the same layer and with no other pin or obstruction across the shared edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
