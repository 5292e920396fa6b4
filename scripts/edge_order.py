#!/usr/bin/env python3
# Pin order on each edge of two abstracts
import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")


# Read the outline and the centre of each signal pin's first shape
def read_lef(path):
    size = None
    pins = {}
    supplies = set()
    pin = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if pin not in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} has no shape")
                pin = None
            elif pin and words[0] == "RECT" and pin not in pins:
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4]]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                pins[pin] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
    for name in supplies:
        pins.pop(name, None)
    if size is None or not pins:
        raise ValueError(f"{path}: no outline or no signal pins")
    return size, pins


# Sort the pins onto the edges, south to north and west to east
def edge_order(size, pins, path):
    width, height = size
    edges = {edge: [] for edge in EDGES}
    for name, (x, y) in pins.items():
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            raise ValueError(f"{path}: pin {name} at {x:.3f} {y:.3f} um lies on no edge")
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Hold the pin order on each edge of an abstract to a reference's.")
    parser.add_argument("--reference", required=True, help="abstract whose order is kept")
    parser.add_argument("--lef", required=True, help="abstract to check")
    args = parser.parse_args()

    orders = []
    for path in (args.reference, args.lef):
        print(f"edge-order: reading {path}", flush=True)
        try:
            size, pins = read_lef(path)
            orders.append(edge_order(size, pins, path))
        except (OSError, ValueError) as error:
            print(f"FAIL edge-order: {error}")
            return 1
        print(f"edge-order: {size[0]:.3f} x {size[1]:.3f} um, " +
              ", ".join(f"{len(orders[-1][edge])} {edge}" for edge in EDGES), flush=True)

    # Compare edge by edge
    problems = []
    for edge in EDGES:
        reference, checked = orders[0][edge], orders[1][edge]
        if reference != checked:
            first = next((index for index, pair in enumerate(zip(reference, checked)) if pair[0] != pair[1]),
                         min(len(reference), len(checked)))
            expected = reference[first] if first < len(reference) else "nothing"
            found = checked[first] if first < len(checked) else "nothing"
            problems.append(f"{edge} edge differs at place {first + 1}: {found} where the reference has {expected}")
    if problems:
        print(f"FAIL edge-order: {'; '.join(problems)}")
        return 1
    counts = sum(len(orders[1][edge]) for edge in EDGES)
    print(f"PASS edge-order: all {counts} pins in the reference's order on every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
