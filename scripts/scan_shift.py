#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

TESTBENCH = "tests/scan_shift_tb.sv"
CLOCK_GATE_MODEL = "tests/icg_cell.sv"
CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HBxp\w+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(L|R|SL)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(L|R|SL)$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-F]+$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-FxXzZ]{2})$")
DONE_LINE = re.compile(r"^SCANSHIFT DONE cycles=(\d+)$")


def read_netlist(path):
    with open(path) as text:
        body = text.read()
    instances = {}
    sinks = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            sinks.setdefault(net, []).append((name, pin))
    if not instances:
        raise ValueError(f"no cell instances found in {path}")
    return body, instances, sinks


# Read the input and output pins of each cell model
def read_cell_pins(path):
    with open(path) as text:
        body = text.read()
    pins = {}
    for name, module in MODULE.findall(body):
        pins[name] = {direction: {pin for kind, pin in PORT.findall(module) if kind == direction}
                      for direction in ("input", "output")}
    if not pins:
        raise ValueError(f"no cell models found in {path}")
    return pins


# Tell whether a net is a constant, or is driven by tie cells and nothing else
def tied(net, instances, sinks, cell_pins, input_ports):
    if CONSTANT.match(net):
        return True
    if net.lstrip("\\").split("[")[0] in input_ports:
        return False
    drivers = []
    for name, pin in sinks.get(net, []):
        master = instances[name][0]
        if master not in cell_pins:
            return False
        if pin in cell_pins[master]["output"]:
            drivers.append(master)
    return bool(drivers) and all(TIE_CELL.match(master) for master in drivers)


# Find the scan inputs and output ports reached from a net through buffers and inverters
def reach(net, instances, sinks):
    found, frontier, seen = [], [(net, 0)], {net}
    while frontier:
        current, parity = frontier.pop()
        port = re.match(r"^scan_out\[(\d+)\]$", current)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for name, pin in sinks.get(current, []):
            master, connections = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = connections.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
    return found


# Follow one chain from scan_in[k] to scan_out[k]
def trace_chain(chain, instances, sinks):
    net, parity, stages, seen = f"scan_in[{chain}]", 0, [], set()
    while True:
        targets = reach(net, instances, sinks)
        if len(targets) != 1:
            listed = ", ".join(f"{kind} {target}" for kind, target, _ in targets) or "nothing"
            return stages, parity, f"chain {chain} leads to {listed} after {len(stages)} flip-flops"
        kind, target, step = targets[0]
        parity ^= step
        if kind == "port":
            if target != chain:
                return stages, parity, f"chain {chain} ends at scan_out[{target}]"
            return stages, parity, None
        if target in seen:
            return stages, parity, f"chain {chain} loops at {target}"
        seen.add(target)
        stages.append(target)
        parity ^= 1
        net = instances[target][1].get("QN")
        if net is None:
            return stages, parity, f"chain {chain}: {target} has no QN net"


# Apply a recorded fault to a copy of the netlist
def apply_fault(body, instances, chains, fault, path):
    chain, stage = fault["chain"], fault["stage"]
    name = chains[chain][stage]
    master, connections = instances[name]
    start = body.index(f"{master} {name} ")
    if "rename_to" in fault:
        new = fault["rename_to"]
        with open(path, "w") as text:
            text.write(body[:start] + f"{master} {new} " + body[start + len(f"{master} {name} "):])
        print(f"scan-shift: renamed stage {stage} of chain {chain}, counted from 0, from {name} to {new}", flush=True)
        return
    old, new = connections["SI"], connections[fault["connect_scan_input_to"]]
    end = body.index(");", start)
    block = body[start:end]
    replacement = f".SI({new} )" if new.startswith("\\") else f".SI({new})"
    patched = re.sub(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", lambda _: replacement, block)
    if patched == block:
        raise ValueError(f"could not reconnect the scan input of {name}")
    with open(path, "w") as text:
        text.write(body[:start] + patched + body[end:])
    print(f"scan-shift: broke chain {chain} at stage {stage}, counted from 0 ({name}): SI now on {new}", flush=True)


# Find the delay and inversion that explain a chain's output
def measure(inputs, outputs, shortest_overlap):
    for delay in range(1, len(inputs) - shortest_overlap):
        sent = inputs[:len(inputs) - delay]
        seen = outputs[delay:]
        if seen == sent:
            return delay, 0
        if seen == sent.translate(str.maketrans("01", "10")):
            return delay, 1
    return None


# Read the list of used spares
def read_used_spares(path, instances):
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError(f"{path} line {number}: expected cell, master and role, found {line.strip()!r}")
            name, master, role = words
            if not name.startswith("spare_"):
                raise ValueError(f"{path} line {number}: {name} is not a spare name")
            if name in used:
                raise ValueError(f"{path} line {number}: {name} is listed twice")
            if name not in instances:
                raise ValueError(f"used spare {name} is not in the netlist")
            if instances[name][0] != master:
                raise ValueError(f"used spare {name} is {instances[name][0]} in the netlist, not {master}")
            used[name] = (master, role)
    return used


def run(step, words, cwd, log_path, timeout):
    print(f"scan-shift: {step}, log in {log_path}", flush=True)
    result = subprocess.run(words, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise RuntimeError(f"{words[0]} exited with {result.returncode} (log {log_path}):\n{tail}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through each.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--config", default="signoff/caqueta_dsp.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="a recorded fault to put into a copy of the netlist first")
    parser.add_argument("--used-spares", help="spares taken by a metal fix, which count as working cells")
    parser.add_argument("--cycles", type=int, default=0, help="shift cycles, by default three times the longest chain")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.abspath(args.netlist)

    try:
        # Trace the chains
        print(f"scan-shift: reading {netlist}", flush=True)
        body, instances, sinks = read_netlist(netlist)
        flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
        print(f"scan-shift: {len(instances)} cells, {len(flops)} scan flip-flops", flush=True)
        if args.fault:
            with open(args.fault) as text:
                fault = json.load(text)
            chains = [trace_chain(k, instances, sinks)[0] for k in range(CHAINS)]
            netlist = os.path.join(out, "faulty.v")
            apply_fault(body, instances, chains, fault, netlist)
            body, instances, sinks = read_netlist(netlist)
            flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
        used = {}
        if args.used_spares:
            used = read_used_spares(args.used_spares, instances)
            used_flops = sorted(name for name in used if SCAN_FLOP.match(used[name][0]))
            print(f"scan-shift: {len(used)} spares used in {args.used_spares}, {len(used_flops)} of them "
                  f"scan flip-flops that must be in a chain", flush=True)

        traced, problems, chain_of = [], [], {}
        for chain in range(CHAINS):
            stages, parity, problem = trace_chain(chain, instances, sinks)
            traced.append((len(stages), parity) if problem is None else None)
            print(f"scan-shift: " + (problem or f"chain {chain}: {len(stages)} flip-flops, "
                                             f"{'inverting' if parity else 'not inverting'}"), flush=True)
            chain_of.update((name, chain) for name in stages)
            if problem:
                problems.append(problem)
            else:
                chained = set(stages)
                flops = [name for name in flops if name not in chained]

        # Check the used spare flip-flops
        for name in sorted(used):
            if not SCAN_FLOP.match(used[name][0]):
                continue
            if name in chain_of:
                print(f"scan-shift: used spare {name} sits in chain {chain_of[name]}", flush=True)
            else:
                problems.append(f"used spare {name} is a working flip-flop in no chain")

        # Leave out the spare flip-flops
        # A flip-flop of the spare prefix is left out only when it is in no chain and every input is tied, so
        # that a working flip-flop can never pass under a spare name.
        cell_pins = read_cell_pins(os.path.abspath(args.cells))
        input_ports = {name.lstrip("\\") for kind, name in PORT.findall(body) if kind in ("input", "inout")}
        spares = 0
        for name, (master, connections) in sorted(instances.items()):
            if not SCAN_FLOP.match(master) or not name.lstrip("\\").startswith("spare_") or name in used:
                continue
            if master not in cell_pins:
                raise ValueError(f"no cell model for {master} of {name}")
            untied = [pin for pin in sorted(cell_pins[master]["input"])
                      if pin not in connections or not tied(connections[pin], instances, sinks, cell_pins, input_ports)]
            if name in chain_of:
                problems.append(f"{name} has the spare prefix but sits in chain {chain_of[name]}")
            elif untied:
                net = connections.get(untied[0])
                problems.append(f"{name} has the spare prefix but its {untied[0]} is "
                                + (f"on {net}, which is not tied" if net else "unconnected"))
            else:
                spares += 1
                flops = [flop for flop in flops if flop != name]
        print(f"scan-shift: {spares} spare flip-flops with every input tied left out", flush=True)
        if not problems and flops:
            problems.append(f"{len(flops)} scan flip-flops in no chain, such as {flops[0]}")

        # Build and run the simulation
        with open(os.path.join(root, args.config), "rb") as text:
            config = tomllib.load(text)
        models = [os.path.join(root, name) for macro in config.get("macro", []) for name in macro.get("model", [])]
        sources = [netlist, os.path.abspath(args.cells), os.path.join(root, CLOCK_GATE_MODEL)] + models
        sources.append(os.path.join(root, TESTBENCH))
        lengths = [length for length, _ in filter(None, traced)]
        longest = max(lengths) if lengths else len(instances) // CHAINS // 4
        cycles = args.cycles or 3 * longest + 100
        build = os.path.join(out, "obj")
        run("building the simulation", [*shlex.split(args.verilator), "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                                         "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                                         "-j", str(args.threads), "--Mdir", build, "-o", "scan_shift", *sources],
            out, os.path.join(out, "build.log"), args.timeout)
        output = run(f"shifting {cycles} cycles", [os.path.join(build, "scan_shift"), f"+cycles={cycles}", "+seed=1"],
                     out, os.path.join(out, "sim.log"), args.timeout)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan-shift: {error}")
        return 1

    # Read the shifted bits
    inputs, outputs = [[] for _ in range(CHAINS)], [[] for _ in range(CHAINS)]
    done = None
    for line in output.splitlines():
        if match := SHIFT_LINE.match(line.strip()):
            word_in = int(match.group(2), 16)
            word_out = match.group(3)
            for chain in range(CHAINS):
                inputs[chain].append(str((word_in >> chain) & 1))
                if re.search(r"[xXzZ]", word_out):
                    outputs[chain].append("x")
                else:
                    outputs[chain].append(str((int(word_out, 16) >> chain) & 1))
        elif match := DONE_LINE.match(line.strip()):
            done = int(match.group(1))
    if done is None or len(inputs[0]) != done:
        print(f"FAIL scan-shift: the simulation ended early, after {len(inputs[0])} shift cycles")
        return 1

    # Compare each chain with its trace
    for chain in range(CHAINS):
        found = measure("".join(inputs[chain]), "".join(outputs[chain]), 100)
        expected = traced[chain]
        if found is None:
            problems.append(f"scan_out[{chain}] does not follow scan_in[{chain}] at any length")
            print(f"scan-shift: chain {chain}: no delay explains scan_out[{chain}]", flush=True)
        elif expected is not None and found != expected:
            problems.append(f"chain {chain} shifts {found[0]} stages, inverting {found[1]}, "
                            f"where the netlist has {expected[0]}, inverting {expected[1]}")
        else:
            print(f"scan-shift: chain {chain}: shifted through {found[0]} stages, "
                  f"{'inverted' if found[1] else 'not inverted'}, as traced", flush=True)

    lengths = [entry[0] for entry in traced if entry]
    if problems:
        print(f"FAIL scan-shift: {'; '.join(problems)}")
        return 1
    taken = sum(1 for name in used if SCAN_FLOP.match(used[name][0]))
    counted = f"{sum(lengths)} in all, {taken} of them used spares" if args.used_spares else f"{sum(lengths)} in all"
    print(f"PASS scan-shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops ({counted}) "
          f"shift {cycles} cycles from scan_in to scan_out in {os.path.basename(args.netlist)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
