#!/usr/bin/env python3
# Equivalence proofs of the draw's surviving mutants
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from enable_mutants import draw
from rtl_sources import read_design

CHECK = "mutant-proofs"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
CELL_MODELS = ["tests/icg_cell.sv", "tests/reset_cells.sv"]
MACRO_MODELS = "models"
GATE_MODULE = "caq_clock_gate"
# Cycles with rst_n low at the start of a proof from reset
# A unit sees its reset at the next edge, and the top's units four edges after rst_n, through the synchronizer
# and the reset pipeline.
RESET_CYCLES = {"unit": 1, "top": 8}
RESET_CELLS = ("INVx1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R")
GATE_PINS = ("clk", "enable", "test_enable", "gated_clk")
REGISTER_TYPES = "t:$dff"
UNREAD_TYPES = ("t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$sdff t:$sdffe t:$sdffce t:$dffe "
                "t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$mem_v2 t:$mem t:$memwr_v2 t:$memrd_v2 t:$ff")
SBY_DONE = re.compile(r"^(?:SBY\s+[\d:]+\s+\S+\s+)?DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", re.M)

# Mutants claimed equivalent, by number: the claim, and the scope of its proof
# A claim for every state is proven on the mutated module with its registers cut to free inputs, alone or, where
# the claim rests on the units below it, with them. A claim for the states reachable from reset is proven on the
# same comparison over the whole block, with the registers driven by the original's own registers from a reset,
# by induction. Both hold scan_en and test_mode low.
CLAIMS = {
    **{number: ("every", "unit") for number in (263, 276, 311, 312, 313, 314, 320, 321, 322, 328, 329, 404, 408, 411,
                                                417, 421, 424, 453)},
    **{number: ("every", "top") for number in (513, 522)},
    **{number: ("reachable", "top") for number in (72, 108, 122, 123, 126, 195, 216, 310, 319, 357, 465, 481, 501)},
}


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def run(command, log, cwd, timeout):
    with open(log, "w") as text:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=text, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def escape(name):
    return f"\\{name} "


# Elaborate one module with every other module as a box, cut its registers and boxes into ports, and write it
# under a new name
def cut_module(yosys, files, top, boxes, name, folder, timeout):
    script = os.path.join(folder, f"{name}.ys")
    with open(script, "w") as text:
        text.write(f"read_slang --top {top} {' '.join(f'--blackboxed-module {box}' for box in boxes)} "
                   f"{' '.join(shlex.quote(path) for path in files)}\n")
        text.write(f"hierarchy -top {top}\nproc\nsetattr -set keep 1 w:*\nopt_clean\nmemory\nopt_clean\n")
        text.write(f"select -assert-none {UNREAD_TYPES}\n")
        text.write(f"expose -evert-dff {REGISTER_TYPES}\n")
        if boxes:
            text.write(f"expose -evert {' '.join(f't:{box}' for box in boxes)}\n")
        text.write(f"opt_clean\nselect -assert-none {REGISTER_TYPES} {' '.join(f't:{box}' for box in boxes)}\n")
        text.write(f"rename {top} {name}\n")
        text.write(f"write_rtlil {name}.il\nwrite_json {name}.json\n")
    status = run([*shlex.split(yosys), "-q", "-l", f"{name}.log", "-s", script], os.path.join(folder, "null.log"),
                 folder, timeout)
    if status != 0:
        raise RuntimeError(f"{top} did not elaborate as {name} (exit {status}, log {folder}/{name}.log)")
    with open(os.path.join(folder, f"{name}.json")) as text:
        return json.load(text)["modules"][name]


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# Sort the ports of the cut module: registers, clock gates, the register clocks and the rest
def read_ports(module, clock):
    table = ports(module)
    registers = {}
    for name, (direction, width) in table.items():
        if direction == "input" and name.endswith(".q") and f"{name[:-2]}.d" in table:
            registers[name[:-2]] = width
    gates = sorted({name.rsplit(".", 1)[0] for name in table if name.endswith(".gated_clk")})
    for gate in gates:
        missing = [pin for pin in GATE_PINS if f"{gate}.{pin}" not in table]
        if missing:
            raise RuntimeError(f"the gate {gate} has no port {', '.join(missing)}")

    # Find the clock behind each register and gate: the module's clock or a gate's output
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1:
            driver[port["bits"][0]] = name
    sources = {}
    for item in [*registers, *gates]:
        pin = f"{item}.c" if item in registers else f"{item}.clk"
        bits = module["ports"][pin]["bits"]
        source = driver.get(bits[0]) if len(bits) == 1 else None
        if source == clock:
            sources[item] = None
        elif source and source.endswith(".gated_clk") and source[:-len(".gated_clk")] in gates:
            sources[item] = source[:-len(".gated_clk")]
        else:
            raise RuntimeError(f"the clock of {item} is neither {clock} nor a clock gate's output")
    return table, registers, gates, sources


# Write the proof: both cut modules on the same inputs and register state, and assertions on every output
def write_wrapper(path, table, registers, gates, sources, clock, mode, reset_cycles):
    lines = ["module proof_top ("]
    inputs = [name for name, (direction, _) in table.items() if direction == "input"
              and not (name.endswith(".q") and name[:-2] in registers) and not name.endswith(".gated_clk")
              and name != clock]
    free_state = mode == "every"
    declared = [f"    input wire [{table[name][1] - 1}:0] {escape(name)}" for name in inputs]
    declared.append("    input wire proof_clk")
    if free_state:
        declared += [f"    input wire [{width - 1}:0] {escape(name + '.q')}" for name, width in registers.items()]
    lines.append(",\n".join(declared))
    lines.append(");")

    # Declare the outputs of both copies
    outputs = [name for name, (direction, _) in table.items() if direction == "output"]
    for side in ("gold", "gate"):
        for name in outputs:
            lines.append(f"    wire [{table[name][1] - 1}:0] {escape(side + '.' + name)};")
    if not free_state:
        for name, width in registers.items():
            lines.append(f"    reg [{width - 1}:0] {escape(name + '.q')};")

    # Instantiate both copies on the same inputs and state
    for side in ("gold", "gate"):
        pins = [f"        .{escape(name)}({escape(name)})" for name in inputs]
        pins += [f"        .{escape(name + '.q')}({escape(name + '.q')})" for name in registers]
        pins += [f"        .{escape(name)}(1'b0)" for name, (direction, _) in table.items()
                 if direction == "input" and (name.endswith(".gated_clk") or name == clock)]
        pins += [f"        .{escape(name)}({escape(side + '.' + name)})" for name in outputs]
        lines.append(f"    {side} u_{side} (\n" + ",\n".join(pins) + "\n    );")

    # Open each register's clock where every gate on its path is open
    def opened(item, side):
        terms = []
        while sources[item] is not None:
            gate = sources[item]
            terms.append(f"({escape(side + '.' + gate + '.enable')} | {escape(side + '.' + gate + '.test_enable')})")
            item = gate
        return " & ".join(terms) or "1'b1"

    for number, name in enumerate(registers):
        lines.append(f"    wire open_{number} = {opened(name, 'gold')};")

    # Hold the functional mode and start from a reset
    for pin in ("scan_en", "test_mode"):
        if pin in table:
            lines.append(f"    always @* assume (!{pin});")
    if free_state:
        lines.append("    wire checked = 1'b1;")
    else:
        lines.append("    reg [4:0] reset_count = 5'd0;")
        lines.append(f"    always @(posedge proof_clk) if (reset_count != {reset_cycles}) reset_count <= reset_count + 1'b1;")
        lines.append(f"    always @* if (reset_count != {reset_cycles}) assume (!rst_n);")
        lines.append(f"    wire checked = reset_count == {reset_cycles};")
        for number, name in enumerate(registers):
            lines.append(f"    always @(posedge proof_clk) if (open_{number}) {escape(name + '.q')} <= "
                         f"{escape('gold.' + name + '.d')};")

    # Compare the outputs, the gate pins and the next state of every register whose clock is open
    for name in outputs:
        gold, gate = escape("gold." + name), escape("gate." + name)
        if name.endswith(".c") and name[:-2] in registers:
            continue
        if name.endswith(".d") and name[:-2] in registers:
            number = list(registers).index(name[:-2])
            lines.append(f"    always @* if (checked && open_{number}) assert ({gold} == {gate});")
        else:
            lines.append(f"    always @* if (checked) assert ({gold} == {gate});")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return len(outputs)


def prove(args, root, tree, mutant, number, claim, out):
    folder = os.path.join(out, f"{number:03d}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.monotonic()
    mode, scope = claim

    # Write the mutated file
    source = os.path.join(root, tree, mutant["file"])
    with open(source) as text:
        content = text.read().split("\n")
    content[mutant["line"]] = mutant["text"]
    for continued in range(mutant["line"] + 1, mutant["last"] + 1):
        content[continued] = ""
    copy = os.path.join(folder, os.path.basename(mutant["file"]))
    with open(copy, "w") as text:
        text.write("\n".join(content))

    # Choose the module and its boxes
    design = read_design(root, os.path.join(tree, "design.json"))
    files = [os.path.join(root, name) for name in design["files"]]
    models = sorted(os.path.join(root, tree, MACRO_MODELS, name)
                    for name in os.listdir(os.path.join(root, tree, MACRO_MODELS)) if name.endswith(".sv"))
    models += [os.path.join(root, tree, name) for name in CELL_MODELS]
    modules = {}
    for path in files + models:
        with open(path) as text:
            for name in MODULE.findall(text.read()):
                modules[name] = path
    with open(copy) as text:
        unit = MODULE.findall(text.read())[0]
    if scope == "top":
        top = design["top"]
        boxes = sorted(name for name in modules if modules[name] in models and name not in RESET_CELLS) + [GATE_MODULE]
    else:
        top = unit
        boxes = sorted(name for name in modules if name != top)
    original = files + models
    mutated = [copy if path == source else path for path in original]
    if mutated == original:
        raise RuntimeError(f"{mutant['file']} is not among the RTL files of {tree}")

    # Cut both copies and write the proof
    gold = cut_module(args.yosys, original, top, boxes, "gold", folder, args.timeout)
    gate = cut_module(args.yosys, mutated, top, boxes, "gate", folder, args.timeout)
    if ports(gold) != ports(gate):
        raise RuntimeError("the mutated module's cut ports differ from the original's")
    clock = "clk"
    table, registers, gates, sources = read_ports(gold, clock)
    if read_ports(gate, clock)[3] != sources:
        raise RuntimeError("the mutated module clocks a register or gate from another clock")
    compared = write_wrapper(os.path.join(folder, "proof.v"), table, registers, gates, sources, clock, mode,
                             RESET_CYCLES[scope])

    # Prove: one step where the state is free, induction from reset where it is reachable
    depth = 1 if mode == "every" else args.depth
    engines = "smtbmc yices" if mode == "every" else f"smtbmc yices\nabc pdr"
    with open(os.path.join(folder, "proof.sby"), "w") as text:
        text.write(f"[options]\nmode prove\ndepth {depth}\nmulticlock off\n\n[engines]\n{engines}\n\n"
                   f"[script]\nread_rtlil gold.il\nread_rtlil gate.il\nread_verilog -formal proof.v\n"
                   f"prep -top proof_top -flatten\nopt -full\n\n[files]\n{folder}/gold.il\n{folder}/gate.il\n{folder}/proof.v\n")
    status = run(["sby", "-f", "proof.sby"], os.path.join(folder, "sby.log"), folder, args.timeout)
    with open(os.path.join(folder, "sby.log")) as text:
        log = text.read()
    verdict = SBY_DONE.findall(log)
    elapsed = time.monotonic() - started
    summary = (f"{top}, {len(registers)} registers and {len(gates)} clock gates, {compared} outputs and pins "
               f"compared")
    if status is None:
        return "UNDECIDED", f"no answer in {args.timeout} s ({summary})", elapsed
    if status == 0 and verdict and verdict[-1] == "PASS":
        engine = re.findall(r"summary: engine_\d+ \(([^)]*)\) returned (?:PASS|pass for induction)", log)
        method = "SAT on one step with the registers free" if mode == "every" else \
            f"induction from a reset of {RESET_CYCLES[scope]} cycles"
        return "PASS", f"{method}, {engine[0] if engine else 'engine unnamed'}: {summary}", elapsed
    if verdict and verdict[-1] == "FAIL":
        return "FAIL", f"counterexample ({summary}, log {folder}/sby.log)", elapsed
    return "UNDECIDED", f"no proof (exit {status}, {verdict[-1] if verdict else 'no verdict'}, log {folder}/sby.log)", \
        elapsed


def main():
    parser = argparse.ArgumentParser(description="Prove the draw's mutants that are claimed equivalent to the RTL "
                                                 "in function and in gate activity.")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tree", required=True, help="tree of the draw, relative to the root")
    parser.add_argument("--patch", required=True, help="RTL patch of the draw")
    parser.add_argument("--only", nargs="+", type=int, help="prove only these listed mutants")
    parser.add_argument("--claim", nargs="+", default=[],
                        help="claims of other mutants, such as a failing case, as NUMBER:CLAIM:SCOPE with CLAIM "
                             "every or reachable and SCOPE unit or top; only these run unless --only is given")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--depth", type=int, default=20, help="induction depth of a reachable claim")
    parser.add_argument("--jobs", type=int, default=2, help="proofs at once, each with two engines")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    claims = dict(CLAIMS)
    try:
        given = {}
        for text in args.claim:
            number, mode, scope = text.split(":")
            if mode not in ("every", "reachable") or scope not in ("unit", "top"):
                raise ValueError(f"unknown claim {text}")
            given[int(number)] = (mode, scope)
        claims.update(given)
        chosen = sorted(set(args.only or ([] if given else claims)) | set(given))
        mutants, _ = draw(os.path.join(root, args.tree.rstrip("/")), args.patch)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    unknown = [number for number in chosen if number not in claims or number > len(mutants)]
    if unknown:
        print(f"FAIL {CHECK}: no claim or no mutant for {', '.join(map(str, unknown))}")
        return 1
    say(f"{len(chosen)} mutants of the draw's {len(mutants)}: "
        f"{sum(claims[number][0] == 'every' for number in chosen)} claimed equivalent in every state, "
        f"{sum(claims[number][0] == 'reachable' for number in chosen)} in the states reachable from reset")

    # Prove the mutants, a few at a time
    results = {}

    def one(number):
        try:
            return prove(args, root, args.tree.rstrip("/"), mutants[number - 1], number, claims[number], out)
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            return "ERROR", str(error), 0.0

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(one, number): number for number in chosen}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            results[number] = future.result()
            verdict, message, elapsed = results[number]
            mutant = mutants[number - 1]
            say(f"{verdict} mutant {number} ({os.path.basename(mutant['file'])}:{mutant['line'] + 1}, "
                f"{mutant['change']}, claimed {claims[number][0]}) in {elapsed:.0f} s: {message}")

    # Write the table and judge
    with open(os.path.join(out, "proofs.tsv"), "w") as table:
        table.write("mutant\tfile\tline\tchange\tclaim\tverdict\tseconds\tmessage\n")
        for number in sorted(results):
            verdict, message, elapsed = results[number]
            mutant = mutants[number - 1]
            table.write(f"{number}\t{mutant['file']}\t{mutant['line'] + 1}\t{mutant['change']}\t"
                        f"{claims[number][0]}\t{verdict}\t{elapsed:.0f}\t{message}\n")
    proven = sorted(number for number, (verdict, _, _) in results.items() if verdict == "PASS")
    open_items = sorted(set(results) - set(proven))
    if open_items:
        listed = ", ".join(f"{number} ({results[number][0]})" for number in open_items)
        print(f"FAIL {CHECK}: {len(proven)} of {len(results)} mutants proven, not proven: {listed}")
        return 1
    print(f"PASS {CHECK}: {len(proven)} of {len(results)} mutants proven equivalent in function and gate activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
