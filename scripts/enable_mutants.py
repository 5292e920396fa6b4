#!/usr/bin/env python3
# Mutants of the release 1.4 clock-gate enables
import argparse
import concurrent.futures
import glob
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys

from mask_mutants import LITERAL, added_lines, line_mutants, literal_text, locate, one_bit_signals
from rtl_sources import read_design, source_files

CHECK = "enable-mutants"
POWER_TOP = "caqueta_dsp_power_tb"
POWER_CASE = "+test=workload"
POWER_BENCH = ["caqueta_dsp_power_enables.sv", "caqueta_dsp_power_tb.sv"]

ASSIGN = re.compile(r"^(\s*assign\s+(\w+)(\[[^\]]*\])?\s*=\s*)(.*)$")
NONBLOCKING = re.compile(r"^\s*(\w+)\s*<=")
DECLARED = re.compile(r"^\s*(?:input|output)?\s*logic\s*(?:\[[^\]]*\]\s*)*(\w+)\s*[,;]")
GATE = re.compile(r"^\s*caq_clock_gate\s+(\w+)\s*\(")
GATE_PIN = re.compile(r"^\s*\.(clk|gated_clk|enable)\s*\(\s*(\w+)(\[[^\]]*\])?\s*\)")
CONDITION = re.compile(r"^\s*(?:end\s+else\s+)?if\s*\((.*)\)\s*begin")
CLOCKED = re.compile(r"^(\s*always_ff\s*@\(\s*posedge\s+)(\w+)(\[[^\]]*\])?(\s*\).*)$")
CLOCK_PIN = re.compile(r"^(\s*\.clk\s*\(\s*)(\w+)(\s*\).*)$")
INSTANCE = re.compile(r"^\s*(?:\w+\s+|\)\s*)?(u_\w+)\s*\(")
TOKEN = re.compile(r"\s*(\d+'[bdh][0-9a-fA-F_]+|\d+'\(\w+\)|\d+|[A-Za-z_]\w*(?:\[[^\]]+\])?|\|\||&&|==|!=|[|&!~()])")
CLOCK_KIND = re.compile(r"^(register clock .* made .*, gate bypassed|clock of .* made .*, .* gate bypassed)$")
ERROR_LINE = re.compile(r"^(ERROR|FATAL)\b|: error: |BENCH FAIL|LP GATE FAIL|^FAIL |assertion failed", re.IGNORECASE)
SWAPS = {"||": "&&", "&&": "||", "|": "&", "&": "|", "==": "!=", "!=": "=="}


# Enable expressions as small trees
class Leaf:
    def __init__(self, text):
        self.text = text


class Unary:
    def __init__(self, op, child):
        self.op, self.child = op, child


class Paren:
    def __init__(self, child):
        self.child = child


class Chain:
    def __init__(self, operands, operators):
        self.operands, self.operators = operands, operators


class Compare:
    def __init__(self, op, left, right):
        self.op, self.left, self.right = op, left, right


def render(node):
    if isinstance(node, Leaf):
        return node.text
    if isinstance(node, Unary):
        return node.op + render(node.child)
    if isinstance(node, Paren):
        return "(" + render(node.child) + ")"
    if isinstance(node, Compare):
        return f"{render(node.left)} {node.op} {render(node.right)}"
    text = render(node.operands[0])
    for op, operand in zip(node.operators, node.operands[1:]):
        text += f" {op} {render(operand)}"
    return text


# Parse an expression by Verilog precedence: unary, equality, &, |, &&, ||
def parse(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = TOKEN.match(text, position)
        if not match:
            raise RuntimeError(f"cannot read the expression '{text.strip()}' at '{text[position:].strip()}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def chain(level):
        levels = ["||", "&&", "|", "&"]
        if level == len(levels):
            return equality()
        operands = [chain(level + 1)]
        while peek() == levels[level]:
            take()
            operands.append(chain(level + 1))
        return operands[0] if len(operands) == 1 else Chain(operands, [levels[level]] * (len(operands) - 1))

    def equality():
        left = unary()
        if peek() in ("==", "!="):
            op = take()
            return Compare(op, left, unary())
        return left

    def unary():
        if peek() in ("!", "~", "|", "&"):
            return Unary(take(), unary())
        if peek() == "(":
            take()
            inner = chain(0)
            if take() != ")":
                raise RuntimeError(f"unbalanced parentheses in '{text.strip()}'")
            return Paren(inner)
        if peek() is None or peek() in (")", "||", "&&", "==", "!="):
            raise RuntimeError(f"cannot read the expression '{text.strip()}'")
        return Leaf(take())

    tree = chain(0)
    if index != len(tokens):
        raise RuntimeError(f"cannot read the expression '{text.strip()}' past '{' '.join(tokens[:index])}'")
    return tree


# Evaluate a tree with every one-bit term, comparison and reduction taken as a free input
def evaluate(node, values):
    if isinstance(node, Leaf):
        if re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", node.text):
            return int(LITERAL.fullmatch(node.text).group(3).replace("_", ""),
                       {"b": 2, "d": 10, "h": 16}[node.text.split("'")[1][0]]) != 0
        return values[node.text]
    if isinstance(node, Paren):
        return evaluate(node.child, values)
    if isinstance(node, Unary):
        if node.op in "!~":
            return not evaluate(node.child, values)
        key = "|" + render(node.child)
        # An AND reduction is true only where the OR reduction is
        return values[key] and (node.op == "|" or values["&" + render(node.child)])
    if isinstance(node, Compare):
        value = values[f"{render(node.left)}=={render(node.right)}"]
        return value if node.op == "==" else not value
    result = evaluate(node.operands[0], values)
    for op, operand in zip(node.operators, node.operands[1:]):
        result = (result or evaluate(operand, values)) if op in ("||", "|") else (result and evaluate(operand, values))
    return result


def inputs(node, found):
    if isinstance(node, Leaf) and not re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", node.text):
        found.add(node.text)
    elif isinstance(node, Paren):
        inputs(node.child, found)
    elif isinstance(node, Unary):
        if node.op in "!~":
            inputs(node.child, found)
        else:
            found.update({"|" + render(node.child), "&" + render(node.child)})
    elif isinstance(node, Compare):
        found.add(f"{render(node.left)}=={render(node.right)}")
    elif isinstance(node, Chain):
        for operand in node.operands:
            inputs(operand, found)
    return found


# Say whether a mutant opens the gate in more cycles, in fewer, in both or in the same
# Every term is taken as a free input, so the label ignores what the design's states allow, and an expression of
# more than 16 terms is marked both.
def direction(original, mutant):
    names = sorted(inputs(original, set()) | inputs(mutant, set()))
    if len(names) > 16:
        return "both"
    more = fewer = False
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        before, after = evaluate(original, values), evaluate(mutant, values)
        more |= after and not before
        fewer |= before and not after
    return {(True, False): "held open", (False, True): "narrowed", (True, True): "both"}.get((more, fewer),
                                                                                       "equivalent")


# Make every mutant inside one tree, as (description, new tree)
def tree_mutants(node):
    if isinstance(node, Chain):
        for place, operand in enumerate(node.operands):
            operands = node.operands[:place] + node.operands[place + 1:]
            operators = node.operators[:max(place - 1, 0)] + node.operators[max(place, 1):]
            yield f"term {render(operand)} left out", operands[0] if len(operands) == 1 else Chain(operands, operators)
        for place, op in enumerate(node.operators):
            operators = node.operators[:place] + [SWAPS[op]] + node.operators[place + 1:]
            yield (f"operator {op} before {render(node.operands[place + 1])} made {SWAPS[op]}",
                   Chain(node.operands, operators))
        for place, operand in enumerate(node.operands):
            for text, new in tree_mutants(operand):
                yield text, Chain(node.operands[:place] + [new] + node.operands[place + 1:], node.operators)
    elif isinstance(node, Paren):
        for text, new in tree_mutants(node.child):
            yield text, Paren(new)
    elif isinstance(node, Unary):
        if node.op in "!~":
            yield f"operator {node.op} of {render(node)} left out", node.child
        else:
            other = "&" if node.op == "|" else "|"
            yield f"reduction {render(node)} made {other}{render(node.child)}", Unary(other, node.child)
    elif isinstance(node, Compare):
        yield f"operator {node.op} of {render(node)} made {SWAPS[node.op]}", Compare(SWAPS[node.op], node.left,
                                                                                    node.right)
        for side in ("left", "right"):
            leaf = getattr(node, side)
            match = LITERAL.fullmatch(leaf.text) if isinstance(leaf, Leaf) else None
            if not match:
                continue
            width, base = int(match.group(1)), match.group(2)
            value = int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
            for bit in range(width):
                new = Leaf(literal_text(width, base, value ^ (1 << bit)))
                pair = (new, node.right) if side == "left" else (node.left, new)
                yield f"constant {leaf.text} bit {bit} inverted ({new.text})", Compare(node.op, *pair)
    elif isinstance(node, Leaf) and not LITERAL.fullmatch(node.text):
        yield f"{node.text} inverted", Unary("!", node)
        if match := re.fullmatch(r"(\w+)\[(\d+)\]", node.text):
            moved = f"{match.group(1)}[{int(match.group(2)) ^ 1}]"
            yield f"bit select {node.text} moved to {moved}", Leaf(moved)


# Read a statement that may run over several lines
def statement(lines, number):
    text = lines[number]
    last = number
    while ";" not in text and last + 1 < len(lines):
        last += 1
        text += " " + lines[last].strip()
    return text, last


# Find the gate cells of a file: gated clock name to parent clock, and the names of the enables
def gate_clocks(lines):
    parents, enables = {}, set()
    for number, line in enumerate(lines):
        if not GATE.match(line):
            continue
        pins = {}
        for inner in lines[number + 1:number + 8]:
            if match := GATE_PIN.match(inner):
                pins[match.group(1)] = match.group(2)
            if inner.strip().startswith(");"):
                break
        if "clk" not in pins or "gated_clk" not in pins:
            raise RuntimeError(f"cannot read the clock pins of gate {GATE.match(line).group(1)}")
        parents[pins["gated_clk"]] = pins["clk"]
        if "enable" in pins:
            enables.add(pins["enable"])
    return parents, enables


# Name the enables, the clock demands and the new registers and nets behind them
def enable_names(files, gate_enables):
    declared, assigned, expressions = set(), set(), {}
    for lines, numbers in files.values():
        for number in numbers:
            if match := DECLARED.match(lines[number]):
                declared.add(match.group(1))
            if match := ASSIGN.match(lines[number]):
                assigned.add(match.group(2))
                expressions.setdefault(match.group(2), []).append(statement(lines, number)[0])
            elif match := NONBLOCKING.match(lines[number]):
                assigned.add(match.group(1))
    names = {name for name in assigned if name in gate_enables or name == "clock_demand"}
    while True:
        used = set()
        for name in names:
            for text in expressions.get(name, []):
                used.update(re.findall(r"\b[A-Za-z_]\w*\b", text.split("=", 1)[1]))
        terms = (used & declared & assigned) - names
        if not terms:
            return names
        names |= terms


# Make the mutants of one added line, as (description, direction, new text, last line replaced)
def line_draw(lines, number, names, parents, one_bit):
    line = lines[number]
    if line.strip().startswith("//"):
        return []

    # Enable expressions
    if (match := ASSIGN.match(line)) and match.group(2) in names:
        text, last = statement(lines, number)
        match = ASSIGN.match(text)
        head, target = match.group(1), match.group(2) + (match.group(3) or "")
        body, tail = match.group(4).rsplit(";", 1)
        original = parse(body)
        draw = [(f"{target} stuck at 1", Leaf("1'b1")), (f"{target} stuck at 0", Leaf("1'b0")),
                (f"{target} inverted", Unary("!", Paren(original)))]
        draw += [(f"{text} in {target}", new) for text, new in tree_mutants(original)]
        return [(text, direction(original, parse(render(new))), f"{head}{render(new)};{tail}", last)
                for text, new in draw]

    # Registers behind an enable, by the operators of the broadcast mask draw
    # Each of them enters its enable uninverted, so a value stuck at 1 holds the gate open.
    if (match := NONBLOCKING.match(line)) and match.group(1) in names:
        draw = []
        for text, new in line_mutants(line, one_bit):
            if "stuck at 1" in text or re.search(r"1'b0 bit 0 inverted", text):
                way = "held open"
            elif "stuck at 0" in text or re.search(r"1'b1 bit 0 inverted", text):
                way = "narrowed"
            else:
                way = "both"
            draw.append((f"{match.group(1)}: {text}", way, new, number))
        return draw

    # Load conditions that test an enable again under its gate
    if (match := CONDITION.match(line)) and set(re.findall(r"\b[A-Za-z_]\w*\b", match.group(1))) & names:
        draw = []
        for text, new in line_mutants(line, one_bit):
            way = "held open" if "stuck at 1" in text else "narrowed" if "stuck at 0" in text else "both"
            draw.append((text, way, new, number))
        return draw

    # Registers on a gated clock, and units on a gated root clock
    if (match := CLOCKED.match(line)) and match.group(2) in parents:
        clock = match.group(2) + (match.group(3) or "")
        parent = parents[match.group(2)]
        return [(f"register clock {clock} made {parent}, gate bypassed", "held open",
                 f"{match.group(1)}{parent}{match.group(4)}", number)]
    if (match := CLOCK_PIN.match(line)) and match.group(2) in parents:
        instance = next((INSTANCE.match(lines[back]).group(1) for back in range(number - 1, max(number - 6, -1), -1)
                         if INSTANCE.match(lines[back])), "unit")
        parent = parents[match.group(2)]
        return [(f"clock of {instance} made {parent}, {match.group(2)} gate bypassed", "held open",
                 f"{match.group(1)}{parent}{match.group(3)}", number)]
    return []


def draw(root, patch):
    files = {}
    for name, wanted in added_lines(patch).items():
        with open(os.path.join(root, name)) as text:
            lines = text.read().split("\n")
        files[name] = (lines, locate(lines, wanted))
    gates = {name: gate_clocks(lines) for name, (lines, _) in files.items()}
    names = enable_names(files, set().union(*(enables for _, enables in gates.values())))
    mutants = []
    for name, (lines, numbers) in files.items():
        parents = gates[name][0]
        one_bit = one_bit_signals(lines)
        seen = set()
        for number in numbers:
            original = re.sub(r"\s+", "", statement(lines, number)[0])
            for change, way, new, last in line_draw(lines, number, names, parents, one_bit):
                key = re.sub(r"\s+", "", new)
                if key == original or (number, key) in seen:
                    continue
                seen.add((number, key))
                mutants.append({"file": name, "line": number, "last": last, "text": new, "change": change,
                                "direction": way, "original": statement(lines, number)[0].strip()})
    return mutants, names


# Run one bench once and judge the run
def run_bench(command, top, file_list, plusargs, root, log_path, timeout, pass_last):
    words = shlex.split(command.replace("{top}", top).replace("{files}", file_list)) + plusargs
    try:
        result = subprocess.run(words, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hang", f"no end after {timeout} s"
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    printed = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if not any(line.startswith("running ") for line in printed):
        return "error", f"the bench did not start (exit {result.returncode}, log {log_path})"
    failure = next((line.strip() for line in output.splitlines() if ERROR_LINE.search(line.strip())), None)
    if failure:
        return "fail", failure
    passed = printed[-1] == "BENCH PASS" if pass_last else "BENCH PASS" in printed
    if result.returncode == 0 and passed:
        return "pass", "BENCH PASS"
    return "fail", f"no BENCH PASS (exit {result.returncode}, log {log_path})"


def main():
    parser = argparse.ArgumentParser(description="Mutate the clock-gate enables, clock demands and gated register "
                                                 "clocks that a patch adds, and run the power bench and the locked "
                                                 "bench with the gate checkers on every mutant.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tree", required=True, help="patched tree, relative to the root")
    parser.add_argument("--patch", required=True, help="RTL patch whose added lines are mutated")
    parser.add_argument("--config", default="signoff/caqueta_dsp_lp.toml",
                        help="sign-off configuration with the macro models")
    parser.add_argument("--checkers", nargs="*",
                        help="bench-side checker files compiled into the locked runs (default: the tree's "
                             "tests/lp_gate_checks*.sv)")
    parser.add_argument("--power-bench", nargs="+",
                        help="power bench files after the locked bench, relative to the root (default: the "
                             "tree's tests/caqueta_dsp_power_enables.sv and tests/caqueta_dsp_power_tb.sv)")
    parser.add_argument("--locked-top",
                        help="top that wraps the locked bench, run in its place on every locked entry and case")
    parser.add_argument("--locked-files", nargs="+", default=[],
                        help="files of that top after the locked bench, relative to the root")
    parser.add_argument("--clock-check",
                        help="command run on each mutant that clocks a register or unit from its gate's parent "
                             "clock, from the root, with {tree} (a copy of the tree with the mutant), {file} (the "
                             "mutated file in it) and {mutant} (its number); exit 1 catches the mutant, exit 0 "
                             "leaves it, any other status fails the draw")
    parser.add_argument("--clock-timeout", type=int, default=900,
                        help="seconds for the clock check of one mutant, which synthesizes the tree")
    parser.add_argument("--cases", nargs="+", default=[],
                        help="directed cases of the locked bench, by name below the tree's tests/cases")
    parser.add_argument("--only", nargs="+", type=int, help="run only these mutants, by number")
    parser.add_argument("--list", action="store_true", help="print the draw and run nothing")
    parser.add_argument("--out", required=True, help="folder for the mutants and the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    tree = args.tree.rstrip("/")
    design_path = os.path.join(tree, "design.json")
    jobs_at_once = max(1, min(args.jobs, 4))

    # Read the tree, the benches and the draw
    try:
        design = read_design(root, design_path)
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        locked = design["bench"]
        if len(locked["plusargs"]) != 12:
            raise RuntimeError(f"{len(locked['plusargs'])} locked bench entries, where there are 12")
        if args.checkers is None:
            checkers = sorted(os.path.relpath(path, root)
                              for path in glob.glob(os.path.join(root, tree, "tests", "lp_gate_checks*.sv")))
        else:
            checkers = args.checkers
        if not checkers:
            raise RuntimeError(f"no gate checker file in {tree}/tests and none given")
        missing = [name for name in args.cases if not os.path.isfile(os.path.join(root, tree, "tests", "cases",
                                                                                  name + ".hex"))]
        if missing:
            raise RuntimeError("no case file for " + ", ".join(missing))
        power_bench = args.power_bench or [f"{tree}/tests/{name}" for name in POWER_BENCH]
        locked_files = source_files(root, args.config, root, [*locked["files"], *args.locked_files, *checkers],
                                    design_path)
        power_files = source_files(root, args.config, root, [*locked["files"], *power_bench], design_path)
        mutants, names = draw(os.path.join(root, tree), args.patch)
    except (OSError, RuntimeError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    if not mutants:
        print(f"FAIL {CHECK}: {args.patch} adds no enable line to mutate")
        return 1
    lines = sorted({(mutant["file"], mutant["line"]) for mutant in mutants})
    print(f"{CHECK}: {len(mutants)} mutants of {len(lines)} lines that {args.patch} adds, over the enables "
          f"{', '.join(sorted(names))}", flush=True)
    if args.list:
        for number, mutant in enumerate(mutants, 1):
            print(f"{number:3d} {os.path.basename(mutant['file'])}:{mutant['line'] + 1} [{mutant['direction']}] "
                  f"{mutant['change']}")
        return 0
    chosen = args.only or list(range(1, len(mutants) + 1))
    if any(number < 1 or number > len(mutants) for number in chosen):
        print(f"FAIL {CHECK}: the draw has mutants 1 to {len(mutants)} only")
        return 1
    print(f"{CHECK}: power bench {' '.join(power_bench)} with {POWER_CASE}, locked bench with "
          f"{' '.join(checkers)}", flush=True)

    # Name the runs of one mutant
    runs = [("power", POWER_TOP, power_files, [POWER_CASE, period], True)]
    for entry in locked["plusargs"] + [f"+test={name}" for name in args.cases]:
        words = shlex.split(entry)
        runs.append((",".join(word.lstrip("+") for word in words), args.locked_top or locked["top"], locked_files,
                     words + [period], False))

    def write_lists(folder, replace=None):
        os.makedirs(folder, exist_ok=True)
        paths = {}
        for kind, files in (("power", power_files), ("locked", locked_files)):
            paths[kind] = os.path.join(folder, f"{kind}.f")
            with open(paths[kind], "w") as text:
                text.write("\n".join(replace.get(name, name) if replace else name for name in files) + "\n")
        return paths

    def run_all(folder, lists, pool):
        futures = {}
        for name, top, _, plusargs, pass_last in runs:
            kind = "power" if top == POWER_TOP else "locked"
            log = os.path.join(folder, re.sub(r"[^A-Za-z0-9_.-]+", "_", name) + ".log")
            futures[pool.submit(run_bench, args.simulator, top, lists[kind], plusargs, root, log, args.timeout,
                                pass_last)] = name
        return futures

    # Run every bench without a mutant first
    os.makedirs(out, exist_ok=True)
    base = os.path.join(out, "base")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs_at_once) as pool:
        futures = run_all(base, write_lists(base), pool)
        failed = []
        for future in concurrent.futures.as_completed(futures):
            verdict, reason = future.result()
            if verdict != "pass":
                failed.append(f"{futures[future]}: {reason}")
    if failed:
        print(f"FAIL {CHECK}: the benches do not pass without a mutant: " + "; ".join(sorted(failed)))
        return 1
    print(f"{CHECK}: the power bench and the {len(runs) - 1} locked-bench runs pass without a mutant", flush=True)

    # Write each mutant's copy of its file
    lists = {}
    for number in chosen:
        mutant = mutants[number - 1]
        folder = os.path.join(out, "mutants", f"{number:03d}")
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
        with open(os.path.join(folder, "change.txt"), "w") as text:
            text.write(f"{mutant['file']}:{mutant['line'] + 1}: {mutant['change']} ({mutant['direction']})\n"
                       f"{mutant['original']}\n{mutant['text'].strip()}\n")
        lists[number] = write_lists(folder, {source: copy})

    # Run the clock check on each mutant of the clock kind, in a copy of the tree
    # The command sees the whole tree with the mutated file in place, so that it can build a netlist of it.
    clock_verdicts = {}
    if args.clock_check:
        for number in chosen:
            mutant = mutants[number - 1]
            if not CLOCK_KIND.search(mutant["change"]):
                continue
            folder = os.path.join(out, "mutants", f"{number:03d}")
            copy_tree = os.path.join(folder, "tree")
            shutil.rmtree(copy_tree, ignore_errors=True)
            shutil.copytree(os.path.join(root, tree), copy_tree, ignore=shutil.ignore_patterns("*.f"))
            shutil.copy(os.path.join(folder, os.path.basename(mutant["file"])), os.path.join(copy_tree, mutant["file"]))
            description = os.path.join(copy_tree, "design.json")
            with open(description) as text:
                content = text.read().replace(f'"{tree}/', f'"{os.path.relpath(copy_tree, root)}/')
            with open(description, "w") as text:
                text.write(content)
            command = (args.clock_check.replace("{tree}", os.path.relpath(copy_tree, root))
                       .replace("{file}", os.path.relpath(os.path.join(copy_tree, mutant["file"]), root))
                       .replace("{mutant}", str(number)))
            try:
                result = subprocess.run(command, shell=True, cwd=root, capture_output=True, text=True,
                                        timeout=args.clock_timeout)
                status = result.returncode
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                status, output = -1, f"no end after {args.clock_timeout} s"
            with open(os.path.join(folder, "clock_check.log"), "w") as log:
                log.write(f"{command}\n{output}")
            if status not in (0, 1):
                print(f"FAIL {CHECK}: the clock check did not run on mutant {number} (exit {status}, log "
                      f"{os.path.join(folder, 'clock_check.log')})")
                return 1
            clock_verdicts[number] = ("fail", "clock check") if status == 1 else ("pass", "clock check passed")
            print(f"{CHECK}: clock check on mutant {number}: {'caught' if status == 1 else 'passed'}", flush=True)

    # Run the mutants
    results = {number: {} for number in chosen}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs_at_once) as pool:
        futures = {}
        for number in chosen:
            for future, name in run_all(os.path.join(out, "mutants", f"{number:03d}"), lists[number], pool).items():
                futures[future] = (number, name)
        remaining = {number: len(runs) for number in chosen}
        for future in concurrent.futures.as_completed(futures):
            number, name = futures[future]
            results[number][name] = future.result()
            remaining[number] -= 1
            if remaining[number]:
                continue
            if number in clock_verdicts:
                results[number]["clock"] = clock_verdicts[number]
            mutant = mutants[number - 1]
            place = f"{os.path.basename(mutant['file'])}:{mutant['line'] + 1}"
            caught = [name for name in [*(name for name, *_ in runs), "clock"]
                      if results[number].get(name, ("pass",))[0] in ("fail", "hang")]
            errors = [name for name, *_ in runs if results[number][name][0] == "error"]
            if errors:
                state = f"did not build: {results[number][errors[0]][1]}"
            elif caught:
                first = "power" if "power" in caught else caught[0]
                state = f"caught by {', '.join(caught)}: {results[number][first][1]}"
            else:
                state = "survives"
            print(f"{CHECK}: mutant {number} ({place}, {mutant['change']}, {mutant['direction']}): {state}",
                  flush=True)

    # Write the table of the draw
    survivors, errors = [], []
    with open(os.path.join(out, "mutants.tsv"), "w") as table:
        table.write("mutant\tfile\tline\tchange\tdirection\tverdict\tcaught by\n")
        for number in chosen:
            mutant = mutants[number - 1]
            verdicts = results[number]
            caught = [run for run in verdicts if verdicts[run][0] in ("fail", "hang")]
            if any(verdict == "error" for verdict, _ in verdicts.values()):
                errors.append(number)
                verdict = "error"
            elif caught:
                verdict = "caught"
            else:
                survivors.append(number)
                verdict = "survives"
            order = [name for name in [*(name for name, *_ in runs), "clock"] if name in caught]
            table.write(f"{number}\t{mutant['file']}\t{mutant['line'] + 1}\t{mutant['change']}\t"
                        f"{mutant['direction']}\t{verdict}\t{' '.join(order)}\n")

    # Judge
    if errors:
        print(f"FAIL {CHECK}: {len(errors)} mutants did not build or start: "
              + ", ".join(str(number) for number in sorted(errors)))
        return 1
    if survivors:
        listed = "; ".join(f"{number} ({os.path.basename(mutants[number - 1]['file'])}:"
                           f"{mutants[number - 1]['line'] + 1}, {mutants[number - 1]['change']})"
                           for number in sorted(survivors))
        print(f"FAIL {CHECK}: {len(survivors)} of {len(chosen)} mutants survive: {listed}")
        return 1
    print(f"PASS {CHECK}: {len(chosen)} of {len(chosen)} mutants of the {len(lines)} enable lines that "
          f"{args.patch} adds are caught by the power bench and the {len(runs) - 1} locked-bench runs with the "
          f"gate checkers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
