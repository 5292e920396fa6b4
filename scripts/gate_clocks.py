#!/usr/bin/env python3
# Clocks of gated registers in a netlist
import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import time

CHECK = "gate-clocks"
SWEEP = "clock-mutants"
TREE = "clock-tree-check"
REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff",
                  "$aldffe"}
BUFFER_TYPES = {"$buf", "$pos"}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
MOVED_CLOCK = re.compile(r"gate bypassed")
TRACE_LIMIT = 1000


class CheckError(Exception):
    pass


def say(text):
    print(f"{CHECK}: {text}", flush=True)


# Classify the library cells: clock gates, registers, macros, buffers, inverters and other logic
def describe(body):
    pins = {}
    heads = list(PIN.finditer(body))
    for place, head in enumerate(heads):
        text = body[head.end():heads[place + 1].start() if place + 1 < len(heads) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", text)
        pins[head.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "function": re.sub(r"[\s()]", "", function.group(1)) if function else None,
            "clock": bool(re.search(r"\bclock\s*:\s*true", text)),
            "gate_clock": bool(re.search(r"\bclock_gate_clock_pin\s*:\s*true", text)),
            "gate_out": bool(re.search(r"\bclock_gate_out_pin\s*:\s*true", text)),
        }
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        clock = [name for name in inputs if pins[name]["gate_clock"]]
        out = [name for name in outputs if pins[name]["gate_out"]]
        if len(clock) != 1 or len(out) != 1:
            return {"kind": "unreadable", "reason": "a clock gate without one clock pin and one gated output"}
        return {"kind": "gate", "clock": clock[0], "out": out[0]}
    if state := re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
        if state.group(1) == "latch":
            return {"kind": "latch"}
        edge = re.compile(r"\bclocked_on\s*:\s*\"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*\"").search(body, state.end())
        if not edge or edge.group(2) not in pins:
            return {"kind": "unreadable", "reason": "a register whose clock is not a single pin"}
        return {"kind": "register", "clock": edge.group(2), "inverted": edge.group(1) == "!"}
    clocks = [name for name in inputs if pins[name]["clock"]]
    if clocks:
        return {"kind": "macro", "clocks": clocks}
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        if function == inputs[0]:
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0]}
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return {"kind": "inverter", "input": inputs[0], "output": outputs[0]}
    return {"kind": "logic"}


# Keep only the lines that name cells, pins, directions, functions and clocks, because the timing tables are
# most of a library's text
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            content = "\n".join(line for line in text if line.lstrip().startswith(("cell", "pin", "bus", "ff", "latch"))
                                or "direction" in line or "function" in line or "clock" in line)
        heads = list(CELL.finditer(content))
        if not heads:
            raise CheckError(f"no cell in the library {path}")
        for place, head in enumerate(heads):
            end = heads[place + 1].start() if place + 1 < len(heads) else len(content)
            cells.setdefault(head.group(1), describe(content[head.end():end]))
    return cells


# Follow a clock net back through buffers and inverters to a clock gate or a port
# Returns (kind, name, inversions), kind being gate, port or the reason the trace stopped.
def trace(bit, drivers, cells, classify):
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if bit in ("0", "1", "x", "z"):
            return "constant", bit, inversions
        driver = drivers.get(bit)
        if driver is None:
            return "undriven", None, inversions
        if driver[0] == "port":
            return "port", driver[1], inversions
        name, pin = driver
        kind = classify(cells[name])
        if kind["kind"] == "gate" and pin == kind["out"]:
            return "gate", name, inversions
        if kind["kind"] in ("buffer", "inverter") and pin == kind["output"]:
            inversions ^= kind["kind"] == "inverter"
            connection = cells[name]["connections"].get(kind["input"], [])
            if len(connection) != 1:
                return "logic", name, inversions
            bit = connection[0]
            continue
        return "logic", name, inversions
    return "loop", None, inversions


def driver_map(module):
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    return drivers


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for place, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - place if net.get("upto") else place)
            labels = names.setdefault(bit, [])
            if width == 1:
                labels.append(name)
            labels.append(f"{name}[{index}]")
    return names


def source_text(source):
    kind, name, _ = source
    return {"gate": name, "port": f"port {name}"}.get(kind, f"{kind} {name or ''}".strip())


# Expected clocks from the RTL: every register bit, macro and clock gate with the gate or port behind it
def rtl_clocks(design_path, root, libraries, liberty, yosys, work):
    with open(design_path) as text:
        design = json.load(text)
    top = design["top"]
    files = [os.path.join(root, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError("missing RTL files: " + ", ".join(missing))
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "rtl_clocks.ys")
    elaborated = os.path.join(work, "rtl_clocks.json")
    includes = " ".join(f"-I {shlex.quote(os.path.join(root, folder))}" for folder in design.get("inc", []))

    # Elaborate and flatten the RTL, with the library cells and macros as boxes
    with open(script, "w") as text:
        for path in libraries:
            text.write(f"read_liberty -lib {shlex.quote(path)}\n")
        text.write(f"read_slang --top {top} {includes} {' '.join(shlex.quote(name) for name in files)}\n")
        text.write(f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nwrite_json {shlex.quote(elaborated)}\n")
    log = os.path.join(work, "rtl_clocks.log")
    result = subprocess.run([*shlex.split(yosys), "-q", "-l", log, "-s", script], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not os.path.isfile(elaborated):
        raise CheckError(f"the RTL of {design_path} did not elaborate (exit {result.returncode}, log {log})")
    with open(elaborated) as text:
        module = json.load(text)["modules"][top]
    cells = module["cells"]
    drivers = driver_map(module)
    names = bit_names(module)

    def classify(cell):
        if cell["type"] in BUFFER_TYPES:
            return {"kind": "buffer", "input": "A", "output": "Y"}
        if cell["type"] == "$not":
            return {"kind": "inverter", "input": "A", "output": "Y"}
        return liberty[cell["type"]] if cell["type"] in liberty else {"kind": "logic"}

    registers, macros, gates, problems = {}, {}, {}, []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in REGISTER_TYPES:
            variable = name.removeprefix("$driver$")
            clock = cell["connections"]["CLK"]
            source = trace(clock[0], drivers, cells, classify)
            edge = int(cell["parameters"].get("CLK_POLARITY", "1"), 2) ^ source[2]
            for bit in cell["connections"]["Q"]:
                labels = names.get(bit, [])
                if not labels:
                    problems.append(f"a register bit of {name} has no name in the RTL")
                    continue
                # Name the bit after its register first, since a register that drives a port of its unit shares
                # its bits with the nets that the port reaches
                labels = sorted(labels, key=lambda label: (re.sub(r"\[\d+\]$", "", label) != variable,
                                                           -label.count(".")))
                entry = {"names": labels, "source": source, "edge": edge}
                for label in labels:
                    registers[label] = entry
        elif kind == "$memwr_v2":
            if not int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
                problems.append(f"the memory write {name} has no clock")
                continue
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            shape = module.get("memories", {}).get(memory)
            if not shape:
                problems.append(f"the memory {memory} of {name} is not described")
                continue
            source = trace(cell["connections"]["CLK"][0], drivers, cells, classify)
            edge = int(cell["parameters"].get("CLK_POLARITY", "1"), 2) ^ source[2]
            for word in range(shape["start_offset"], shape["start_offset"] + shape["size"]):
                for bit in range(shape["width"]):
                    label = f"{memory}[{word}][{bit}]"
                    if label in registers and registers[label]["source"][:2] != source[:2]:
                        problems.append(f"the memory {memory} is written on two clocks")
                    registers[label] = {"names": [label], "source": source, "edge": edge}
        elif kind in ("$memrd", "$memrd_v2") and not int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
            continue
        elif kind.startswith("$") and ("CLK" in cell["connections"] or kind.startswith(("$dlatch", "$adlatch",
                                                                                         "$sr", "$mem"))):
            problems.append(f"the RTL cell {name} of type {kind} is a register that this check does not read")
        elif kind in liberty:
            library = liberty[kind]
            if library["kind"] == "gate":
                gates[name] = trace(cell["connections"][library["clock"]][0], drivers, cells, classify)
            elif library["kind"] == "macro":
                for pin in library["clocks"]:
                    macros[f"{name}/{pin}"] = trace(cell["connections"][pin][0], drivers, cells, classify)
            elif library["kind"] in ("register", "latch", "unreadable"):
                problems.append(f"the RTL instantiates the library cell {name} of type {kind}, which this check "
                                f"does not read")
        elif not kind.startswith("$"):
            problems.append(f"the RTL cell {name} of type {kind} is neither built in nor in the libraries")
    sources = [entry["source"] for entry in registers.values()] + list(macros.values()) + list(gates.values())
    stopped = sorted({source_text(source) for source in sources if source[0] not in ("gate", "port")})
    if stopped:
        problems.append("RTL clocks that reach no gate or port: " + ", ".join(stopped))
    if problems:
        raise CheckError("; ".join(problems))
    return {"registers": registers, "macros": macros, "gates": gates}


# Actual clocks in the netlist: each flip-flop, macro clock pin and clock gate with the gate or port behind it
def netlist_clocks(netlist, reader, liberty, top, work, skip=None):
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    os.makedirs(work, exist_ok=True)
    converted = os.path.join(work, "netlist.json")
    command = reader.replace("{netlist}", shlex.quote(netlist)).replace("{json}", shlex.quote(converted))
    command = command.replace("{top}", top)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(converted):
        raise CheckError(f"the netlist {netlist} could not be read (exit {result.returncode}): "
                         + (result.stderr.strip().splitlines() or ["no message"])[-1])
    with open(converted) as text:
        modules = json.load(text)["modules"]
    if top not in modules:
        raise CheckError(f"the netlist {netlist} has no module {top}")
    module = modules[top]
    cells = module["cells"]
    skipped = {name: cell["type"] for name, cell in cells.items() if skip and re.fullmatch(skip, name)}
    unknown = sorted({cell["type"] for cell in cells.values() if cell["type"] not in liberty})
    if unknown:
        raise CheckError(f"cells of types that no library describes: {', '.join(unknown[:10])}")
    unreadable = sorted({cell["type"] for cell in cells.values()
                         if liberty[cell["type"]]["kind"] in ("unreadable", "latch")})
    if unreadable:
        raise CheckError(f"cells whose clock this check cannot read: {', '.join(unreadable[:10])}")
    drivers = driver_map(module)

    def classify(cell):
        return liberty[cell["type"]]

    flops, macros, gates = {}, {}, {}
    for name, cell in cells.items():
        if skip and re.fullmatch(skip, name):
            continue
        library = liberty[cell["type"]]
        if library["kind"] == "register":
            source = trace(cell["connections"][library["clock"]][0], drivers, cells, classify)
            flops[name] = {"source": source, "edge": int(not library["inverted"]) ^ source[2]}
        elif library["kind"] == "gate":
            gates[name] = trace(cell["connections"][library["clock"]][0], drivers, cells, classify)
        elif library["kind"] == "macro":
            for pin in library["clocks"]:
                macros[f"{name}/{pin}"] = trace(cell["connections"][pin][0], drivers, cells, classify)
    return {"flops": flops, "macros": macros, "gates": gates, "skipped": skipped}


# Compare the netlist against the RTL, and count what each gate clocks
def compare(expected, actual):
    misses, unmapped = [], []
    counts = {}
    parents = {name: source[:2] for name, source in expected["gates"].items()}

    def tally(source, what):
        key = source_text(source)
        counts.setdefault(key, {"flip-flops": 0, "macros": 0, "gates": 0})[what] += 1

    def describe_miss(label, want, got):
        text = f"{label} is clocked by {source_text(got)}, where the RTL clocks it by {source_text(want)}"
        if want[0] == "gate" and parents.get(want[1]) == got[:2]:
            text += ", from the parent clock of that gate"
        return text

    seen = set()
    for name, flop in sorted(actual["flops"].items()):
        label = FLOP_SUFFIX.sub("", name)
        entry = expected["registers"].get(label)
        if entry is None:
            unmapped.append(name)
            continue
        seen.add(id(entry))
        if flop["source"][:2] != entry["source"][:2]:
            misses.append(describe_miss(label, entry["source"], flop["source"]))
        elif flop["edge"] != entry["edge"]:
            misses.append(f"{label} is clocked on the other edge of {source_text(flop['source'])}")
        else:
            tally(entry["source"], "flip-flops")
    missing = sorted({entry["names"][0] for entry in expected["registers"].values() if id(entry) not in seen})
    for group, what in (("macros", "macros"), ("gates", "gates")):
        for name, want in sorted(expected[group].items()):
            got = actual[group].get(name)
            if got is None:
                missing.append(name)
            elif got[:2] != want[:2]:
                misses.append(describe_miss(name, want, got))
            elif got[2] != want[2]:
                misses.append(f"{name} is clocked through an odd number of inverters more than in the RTL")
            else:
                tally(want, what)
        unmapped += sorted(set(actual[group]) - set(expected[group]))
    return misses, unmapped, missing, counts


def write_table(path, counts):
    with open(path, "w") as text:
        text.write("clock\tflip-flops\tmacros\tgates\n")
        for key in sorted(counts):
            row = counts[key]
            text.write(f"{key}\t{row['flip-flops']}\t{row['macros']}\t{row['gates']}\n")


def count(items, one, many=None):
    return f"{len(items)} {one if len(items) == 1 else many or one + 's'}"


def verdict(misses, unmapped, missing):
    parts = []
    if misses:
        parts.append(f"{count(misses, 'clock pin')} {'differ' if len(misses) != 1 else 'differs'} from the RTL's: "
                     f"{misses[0]}")
    if unmapped:
        parts.append(f"{count(unmapped, 'netlist cell')} without an RTL register or gate ({', '.join(unmapped[:5])})")
    if missing:
        parts.append(f"{count(missing, 'RTL register or gate', 'RTL registers or gates')} without a cell in the "
                     f"netlist ({', '.join(missing[:5])})")
    if misses:
        return "fail", "; ".join(parts)
    if parts:
        return "error", "; ".join(parts)
    return "pass", "every clock is the RTL's"


# Checks of netlists against one reference RTL
# The draw calls judge_mutant with a mutant of enable_mutants.draw, and reads caught as True, False or None (the
# mutant could not be judged).
class GateClocks:
    def __init__(self, root, libraries, reader, yosys="yosys", top="caqueta_dsp", skip=None):
        self.root = os.path.abspath(root)
        self.libraries = libraries
        self.reader = reader
        self.yosys = yosys
        self.top = top
        self.skip = skip
        missing = [path for path in libraries if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing libraries: " + ", ".join(missing))
        self.cells = read_liberty(libraries)
        self.references = {}

    def expected(self, design, work):
        design = os.path.abspath(design)
        if design not in self.references:
            self.references[design] = rtl_clocks(design, self.root, self.libraries, self.cells, self.yosys, work)
        return self.references[design]

    def check(self, design, netlist, work):
        expected = self.expected(design, os.path.join(work, "rtl"))
        actual = netlist_clocks(os.path.abspath(netlist), self.reader, self.cells, self.top, work, self.skip)
        return expected, actual, compare(expected, actual)

    # Check one netlist: (pass, fail or error, message)
    def judge(self, design, netlist, work):
        try:
            _, _, (misses, unmapped, missing, counts) = self.check(design, netlist, work)
        except (CheckError, OSError, KeyError, ValueError) as error:
            return "error", str(error)
        write_table(os.path.join(work, "gate_counts.tsv"), counts)
        with open(os.path.join(work, "misses.txt"), "w") as text:
            text.write("".join(line + "\n" for line in misses))
        return verdict(misses, unmapped, missing)

    # Synthesize a design description into a folder: the netlist, or None and the reason
    # The command takes {design} and {build}, and must write {build}/synth/caqueta_dsp.v.
    def synthesize(self, command, design, folder):
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "synthesis.log")
        command = command.replace("{design}", shlex.quote(design)).replace("{build}", shlex.quote(folder))
        with open(log, "w") as text:
            result = subprocess.run(command, shell=True, cwd=self.root, stdout=text, stderr=subprocess.STDOUT)
        netlist = os.path.join(folder, "synth", "caqueta_dsp.v")
        if result.returncode != 0 or not os.path.isfile(netlist):
            return None, f"synthesis failed (exit {result.returncode}, log {log})"
        return netlist, None

    # Synthesize one mutant of the draw and check its netlist against the tree's RTL: (caught, message, seconds)
    def judge_mutant(self, tree, mutant, folder, synthesize):
        started = time.monotonic()
        try:
            design = mutant_design(self.root, tree, mutant, folder)
        except (CheckError, OSError, KeyError) as error:
            return None, f"the mutant tree could not be written: {error}", 0.0
        netlist, reason = self.synthesize(synthesize, design, folder)
        if netlist is None:
            return None, reason, time.monotonic() - started
        state, message = self.judge(os.path.join(self.root, tree, "design.json"), netlist,
                                    os.path.join(folder, "check"))
        elapsed = time.monotonic() - started
        if state == "pass":
            return False, "the netlist clocks every register as the RTL does", elapsed
        return (True if state == "fail" else None), message, elapsed


# Write one mutant of the draw as a design description beside a copy of its file
def mutant_design(root, tree, mutant, folder):
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(root, tree, mutant["file"])
    with open(source) as text:
        content = text.read().split("\n")
    content[mutant["line"]] = mutant["text"]
    for continued in range(mutant["line"] + 1, mutant["last"] + 1):
        content[continued] = ""
    copy = os.path.join(folder, os.path.basename(mutant["file"]))
    with open(copy, "w") as text:
        text.write("\n".join(content))
    with open(os.path.join(root, tree, "design.json")) as text:
        design = json.load(text)
    original = os.path.relpath(source, root)
    if original not in design["files"]:
        raise CheckError(f"{original} is not among the RTL files of {tree}")
    design["files"] = [os.path.relpath(copy, root) if name == original else name for name in design["files"]]
    path = os.path.join(folder, "design.json")
    with open(path, "w") as text:
        json.dump(design, text, indent=2)
    with open(os.path.join(folder, "mutant.txt"), "w") as text:
        text.write(f"{mutant['file']}:{mutant['line'] + 1}: {mutant['change']}\n{mutant['original']}\n"
                   f"{mutant['text'].strip()}\n")
    return path


def run_check(args, checker):
    design = os.path.abspath(args.design)
    say(f"RTL of {os.path.relpath(design, checker.root)}, netlist {args.netlist}")
    expected = checker.expected(design, os.path.join(args.out, "rtl"))
    say(f"the RTL clocks {len({id(entry) for entry in expected['registers'].values()})} register bits, "
        f"{len(expected['macros'])} macro clock pins and {len(expected['gates'])} clock gates")
    _, actual, (misses, unmapped, missing, counts) = checker.check(design, args.netlist, args.out)
    say(f"the netlist holds {len(actual['flops'])} flip-flops, {len(actual['macros'])} macro clock pins and "
        f"{len(actual['gates'])} clock gates to check")
    if actual["skipped"]:
        kinds = [checker.cells.get(kind, {}).get("kind") for kind in actual["skipped"].values()]
        say(f"{len(kinds)} cells named by {args.skip} are not checked, {kinds.count('register')} of them flip-flops "
            f"and {kinds.count('gate')} clock gates: {', '.join(sorted(actual['skipped'])[:4])}, ...")
    write_table(os.path.join(args.out, "gate_counts.tsv"), counts)
    width = max([len(key) for key in counts] + [5])
    say(f"{'clock':{width}}  flip-flops  macros  gates")
    for key in sorted(counts):
        row = counts[key]
        say(f"{key:{width}}  {row['flip-flops']:10d}  {row['macros']:6d}  {row['gates']:5d}")
    with open(os.path.join(args.out, "misses.txt"), "w") as text:
        text.write("".join(line + "\n" for line in misses))
    for text in misses[:20]:
        say(f"MISS {text}")
    if len(misses) > 20:
        say(f"{len(misses) - 20} more in {args.out}/misses.txt")
    for name in unmapped[:20]:
        say(f"UNMAPPED {name}")
    for name in missing[:20]:
        say(f"MISSING {name}")
    state, message = verdict(misses, unmapped, missing)
    if state != "pass":
        print(f"FAIL {CHECK}: {message}")
        return 1
    gated = [key for key in counts if not key.startswith("port ") and counts[key]["flip-flops"]]
    behind = sum(counts[key]["flip-flops"] for key in gated)
    print(f"PASS {CHECK}: {len(actual['flops'])} flip-flops ({behind} behind {len(gated)} clock gates), "
          f"{len(actual['macros'])} macro clock pins and {len(actual['gates'])} clock gates are clocked as the RTL "
          f"clocks them" + (f", {len(actual['skipped'])} cells named by {args.skip} not checked" if actual["skipped"]
                            else ""))
    return 0


# Synthesize a mutated tree and check its netlist against the reference RTL
# The draw runs this on each mutant of the clock kind, and reads exit 1 as caught, 0 as passed and any other
# status as a check that did not run.
def run_tree(args, checker):
    reference = os.path.abspath(args.design)
    mutated = os.path.join(os.path.abspath(args.mutated), "design.json")
    if not os.path.isfile(mutated):
        raise CheckError(f"no design description {mutated}")
    print(f"{TREE}: synthesizing {os.path.relpath(mutated, checker.root)}", flush=True)
    started = time.monotonic()
    netlist, reason = checker.synthesize(args.synthesize, mutated, os.path.join(args.out, "synth"))
    if netlist is None:
        print(f"ERROR {TREE}: {reason}")
        return 2
    print(f"{TREE}: synthesized in {time.monotonic() - started:.0f} s, checking against "
          f"{os.path.relpath(reference, checker.root)}", flush=True)
    state, message = checker.judge(reference, netlist, os.path.join(args.out, "check"))
    if state == "pass":
        print(f"PASS {TREE}: {message}")
        return 0
    if state == "fail":
        print(f"FAIL {TREE}: {message}")
        return 1
    print(f"ERROR {TREE}: {message}")
    return 2


def run_sweep(args, checker):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from enable_mutants import draw

    tree = args.tree.rstrip("/")
    mutants, _ = draw(os.path.join(checker.root, tree), args.patch)
    chosen = args.only or [number for number, mutant in enumerate(mutants, 1) if MOVED_CLOCK.search(mutant["change"])]
    if not chosen or any(number < 1 or number > len(mutants) for number in chosen):
        print(f"FAIL {SWEEP}: no mutant of the draw's {len(mutants)} to run")
        return 1
    print(f"{SWEEP}: {len(chosen)} of {len(mutants)} mutants move a register's or unit's clock: "
          f"{' '.join(str(number) for number in chosen)}", flush=True)

    # Synthesize and check the tree itself first
    design = os.path.join(checker.root, tree, "design.json")
    started = time.monotonic()
    netlist, reason = checker.synthesize(args.synthesize, design, os.path.join(args.out, "reference"))
    state, message = ("error", reason) if netlist is None else \
        checker.judge(design, netlist, os.path.join(args.out, "reference", "check"))
    print(f"{SWEEP}: the tree's own netlist: {state}, {message} ({time.monotonic() - started:.0f} s)", flush=True)
    if state != "pass":
        print(f"FAIL {SWEEP}: the tree's own netlist does not pass: {message}")
        return 1

    # Synthesize and check the mutants, three at a time
    results = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
        futures = {pool.submit(checker.judge_mutant, tree, mutants[number - 1],
                               os.path.join(args.out, "mutants", f"{number:03d}"), args.synthesize): number
                   for number in chosen}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            results[number] = future.result()
            caught, message, elapsed = results[number]
            mutant = mutants[number - 1]
            print(f"{SWEEP}: mutant {number} ({os.path.basename(mutant['file'])}:{mutant['line'] + 1}, "
                  f"{mutant['change']}): {OUTCOME[caught]} in {elapsed:.0f} s: {message}", flush=True)
    total = time.monotonic() - started

    # Write the table and judge
    with open(os.path.join(args.out, "mutants.tsv"), "w") as table:
        table.write("mutant\tfile\tline\tchange\tverdict\tseconds\tmessage\n")
        for number in sorted(results):
            caught, message, elapsed = results[number]
            mutant = mutants[number - 1]
            table.write(f"{number}\t{mutant['file']}\t{mutant['line'] + 1}\t{mutant['change']}\t{OUTCOME[caught]}\t"
                        f"{elapsed:.0f}\t{message}\n")
    times = sorted(elapsed for _, _, elapsed in results.values())
    print(f"{SWEEP}: {len(results)} mutants in {total:.0f} s, {times[len(times) // 2]:.0f} s each at the median "
          f"({times[0]:.0f} to {times[-1]:.0f} s)", flush=True)
    errors = sorted(number for number, (caught, _, _) in results.items() if caught is None)
    survivors = sorted(number for number, (caught, _, _) in results.items() if caught is False)
    if errors:
        print(f"FAIL {SWEEP}: {len(errors)} mutants could not be judged: {', '.join(map(str, errors))}")
        return 1
    if survivors:
        print(f"FAIL {SWEEP}: {len(survivors)} of {len(results)} mutants survive: {', '.join(map(str, survivors))}")
        return 1
    print(f"PASS {SWEEP}: {len(results)} of {len(results)} mutants that move a clock are caught by the netlist check")
    return 0


OUTCOME = {True: "caught", False: "survives", None: "error"}


def main():
    parser = argparse.ArgumentParser(description="Trace the clock pin of every flip-flop, macro and clock gate of a "
                                                 "netlist back to its clock gate or port, and compare it with the "
                                                 "gate that the RTL clocks it from.")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--design", help="design description of the reference RTL")
    parser.add_argument("--netlist", help="netlist to check")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of every cell and macro")
    parser.add_argument("--reader", required=True,
                        help="command that writes a netlist as JSON, with {netlist}, {json} and {top}")
    parser.add_argument("--yosys", default="yosys", help="elaborator of the RTL")
    parser.add_argument("--skip", help="netlist cells left out by name, a regular expression (such as spare cells)")
    parser.add_argument("--mutants", action="store_true",
                        help="synthesize and check every mutant of the draw that moves a clock")
    parser.add_argument("--tree", help="tree of the draw, relative to the root")
    parser.add_argument("--patch", help="RTL patch of the draw")
    parser.add_argument("--synthesize", help="synthesis command, with {design} and {build}")
    parser.add_argument("--mutated", help="tree with a mutant, relative to the root, synthesized with --synthesize "
                                           "and checked against --design; exit 1 on a differing clock, 0 on a "
                                           "pass and 2 where the check could not run")
    parser.add_argument("--only", nargs="+", type=int, help="run only these mutants of the draw, by number")
    parser.add_argument("--jobs", type=int, default=3, help="syntheses at once, at most 3")
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    name = SWEEP if args.mutants else TREE if args.mutated else CHECK
    try:
        say(f"reading {len(args.liberty)} libraries")
        checker = GateClocks(args.root, args.liberty, args.reader, args.yosys, skip=args.skip)
        if args.mutated:
            if not (args.design and args.synthesize):
                raise CheckError("the tree check needs --design and --synthesize")
            return run_tree(args, checker)
        if args.mutants:
            if not (args.tree and args.patch and args.synthesize):
                raise CheckError("the sweep needs --tree, --patch and --synthesize")
            return run_sweep(args, checker)
        if not (args.design and args.netlist):
            raise CheckError("the check needs --design and --netlist")
        return run_check(args, checker)
    except (CheckError, OSError, KeyError, ValueError) as error:
        if args.mutated:
            print(f"ERROR {name}: {error}")
            return 2
        print(f"FAIL {name}: {error}")
        return 1
    # Keep a crash of the tree check apart from a caught mutant, since Python exits with 1 on one
    except Exception as error:
        if not args.mutated:
            raise
        print(f"ERROR {name}: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
