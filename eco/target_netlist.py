#!/usr/bin/env python3
# ECO target netlist
import argparse
import re
import sys

INSTANCE = re.compile(r"(?ms)^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$\[\].]*)[ \t]*\((.*?)\);")
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip()


# Read the instances of a flat netlist: name, master, pins and the span of the statement
def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = {"master": master, "pins": pins, "span": match.span(), "written": name}
    if not instances:
        raise NetlistError("no instances found")
    return instances


def drivers_of(instances):
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
    return drivers


# Follow a net back through buffers and inverter pairs to a flip-flop output or a port
def trace_back(net, instances, drivers, ports):
    start, inverted = net, False
    while True:
        if net in ports:
            kind, source = "port", net
            break
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver and is no port")
        name, pin = drivers[net]
        master = instances[name]["master"]
        if master.startswith(("BUF", "INV", "CKINV")):
            inverted ^= not master.startswith("BUF")
            net = instances[name]["pins"]["A"]
            continue
        if SCAN_FLOP.match(master) and pin == "QN":
            kind, source = "flop", name
            break
        raise NetlistError(f"net {net} is driven by {name} ({master}), which is neither a buffer nor a scan flip-flop")
    if inverted:
        raise NetlistError(f"net {start} reaches {source} through an odd number of inverters")
    return kind, source


def port_bits(text, directions=("input", "output")):
    bits = set()
    for direction, width, names in re.findall(r"(?m)^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        if direction not in directions:
            continue
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits


def format_instance(master, name, pins):
    escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "
    lines = ",\n".join(f"    .{pin}({net} )" if net.startswith("\\") else f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {master} {escaped} (\n{lines}\n  );"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed start layout")
    parser.add_argument("--synthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both netlists
    print(f"target netlist: reading {args.routed}", flush=True)
    routed_text = open(args.routed).read()
    routed = read_instances(routed_text)
    routed_ports = port_bits(routed_text)
    routed_inputs = port_bits(routed_text, ("input",))
    routed_drivers = drivers_of(routed)
    print(f"target netlist: reading {args.synthesized}", flush=True)
    text = open(args.synthesized).read()
    synthesized = read_instances(text)
    ports = port_bits(text)
    if ports != routed_ports:
        raise NetlistError(f"the two netlists have different ports: {sorted(ports ^ routed_ports)[:8]}")

    # Find each chain link of the start layout
    links, scan_outputs = {}, {}
    for name, instance in routed.items():
        if not SCAN_FLOP.match(instance["master"]):
            continue
        kind, source = trace_back(instance["pins"]["SI"], routed, routed_drivers, routed_inputs)
        links[name] = (kind, source)
        kind, enable = trace_back(instance["pins"]["SE"], routed, routed_drivers, routed_inputs)
        if (kind, enable) != ("port", "scan_en"):
            raise NetlistError(f"SE of {name} comes from {enable}, not from scan_en")
    for port in sorted(ports):
        if port.startswith("scan_out["):
            kind, source = trace_back(port, routed, routed_drivers, routed_inputs)
            if kind != "flop":
                raise NetlistError(f"{port} is not driven by a scan flip-flop")
            scan_outputs[port] = source
    print(f"target netlist: {len(links)} scan flip-flops and {len(scan_outputs)} chain ends in the start layout",
          flush=True)

    # Give each flip-flop of the patched netlist its start master and chain link
    edits = {}
    for name, (kind, source) in links.items():
        instance = synthesized.get(name)
        if instance is None:
            raise NetlistError(f"scan flip-flop {name} of the start layout is not in the patched netlist")
        if not PLAIN_FLOP.match(instance["master"]):
            raise NetlistError(f"{name} is {instance['master']} in the patched netlist")
        if kind == "flop":
            scan_input = synthesized[source]["pins"]["QN"]
        else:
            scan_input = source
        pins = dict(instance["pins"])
        pins["SE"] = "scan_en"
        pins["SI"] = scan_input
        edits[name] = format_instance(routed[name]["master"], instance["written"], pins)

    # Drive each scan output from its chain end
    port_drivers = drivers_of(synthesized)
    for port, source in scan_outputs.items():
        name, pin = port_drivers[port]
        instance = synthesized[name]
        if not instance["master"].startswith("BUF"):
            raise NetlistError(f"{port} is driven by {name} ({instance['master']}), not by a buffer")
        pins = dict(instance["pins"])
        pins["A"] = synthesized[source]["pins"]["QN"]
        edits[name] = format_instance(instance["master"], instance["written"], pins)

    new_flops = sorted(name for name, instance in synthesized.items()
                       if PLAIN_FLOP.match(instance["master"]) and name not in links)
    print(f"target netlist: {len(new_flops)} flip-flops outside the chains: {', '.join(new_flops[:6])}", flush=True)

    # Write the netlist with the edited statements
    pieces, position = [], 0
    for name in sorted(edits, key=lambda key: synthesized[key]["span"][0]):
        start, end = synthesized[name]["span"]
        pieces.append(text[position:start])
        pieces.append(edits[name])
        position = end
    pieces.append(text[position:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"target netlist: {len(edits)} statements changed, written to {args.out}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"target netlist: {error}", file=sys.stderr)
        sys.exit(1)
