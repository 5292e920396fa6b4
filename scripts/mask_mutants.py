#!/usr/bin/env python3
# Mutants of the broadcast mask RTL
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

from rtl_sources import read_design, source_files

BENCH = "tests/caqueta_dsp_mask_tb.sv"

DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*[,;]")
LOCALPARAM = re.compile(r"^(\s*localparam\b[^=]*=\s*)(.*?)(;.*)$")
ASSIGN = re.compile(r"^(\s*assign\s+(\w+)\s*=\s*)(.*?)(;.*)$")
NONBLOCKING = re.compile(r"^(\s*(\w+)\s*<=\s*)(.*?)(;.*)$")
CONDITION = re.compile(r"^(\s*(?:end\s+else\s+)?if\s*\()(.*)(\)\s*begin.*)$")
LITERAL = re.compile(r"(\d+)'([bdh])([0-9a-fA-F_]+)")
TERM = re.compile(r"(!?)\b([A-Za-z_]\w*)(\[(\d+)\])?(?!\s*\()")
COMPARISON = re.compile(r"\((\w+) (==|!=) (\w+)\)")
OPERATORS = {"&&": "||", "||": "&&", "==": "!=", "!=": "=="}
KEYWORDS = {"begin", "end", "if", "else", "assign", "logic", "localparam"}


# Read the lines that a patch adds to each file
def added_lines(patch_path):
    added = {}
    name = None
    with open(patch_path) as text:
        for line in text:
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0].strip()
                name = name[2:] if name.startswith("b/") else name
                added.setdefault(name, [])
            elif name and line.startswith("+"):
                added[name].append(line[1:].rstrip("\n"))
    return added


# Find the added lines in the patched file, in order
def locate(lines, wanted):
    numbers = []
    start = 0
    for text in wanted:
        for number in range(start, len(lines)):
            if lines[number] == text:
                numbers.append(number)
                start = number + 1
                break
        else:
            raise RuntimeError(f"the added line '{text.strip()}' is not in the patched file")
    return numbers


def one_bit_signals(lines):
    signals = set()
    for line in lines:
        if match := DECLARATION.match(line):
            if not match.group(1).strip():
                signals.add(match.group(2))
    return signals


def literal_text(width, base, value):
    digits = {"b": f"{value:0{width}b}", "d": f"{value}", "h": f"{value:0{(width + 3) // 4}x}"}[base]
    return f"{width}'{base}{digits}"


# Make every mutant of one expression, as (description, new expression)
def expression_mutants(expression, one_bit, target=None):
    mutants = []

    # Constants, one bit at a time
    for match in LITERAL.finditer(expression):
        width, base = int(match.group(1)), match.group(2)
        value = int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
        for bit in range(width):
            new = literal_text(width, base, value ^ (1 << bit))
            mutants.append((f"constant {match.group(0)} bit {bit} inverted ({new})",
                            expression[:match.start()] + new + expression[match.end():]))

    # Binary operators
    for match in re.finditer(r"&&|\|\||==|!=", expression):
        new = OPERATORS[match.group(0)]
        mutants.append((f"operator {match.group(0)} made {new}",
                        expression[:match.start()] + new + expression[match.end():]))

    # Comparisons as one-bit terms
    for match in COMPARISON.finditer(expression):
        for value in (0, 1):
            mutants.append((f"{match.group(0)} stuck at {value}",
                            expression[:match.start()] + f"1'b{value}" + expression[match.end():]))

    # One-bit terms: inverted, stuck at 0 and at 1, and a constant bit select moved
    for match in TERM.finditer(expression):
        name, select = match.group(2), match.group(3)
        if name in KEYWORDS or expression[max(0, match.start() - 1):match.start()] == "'":
            continue
        if not select and name not in one_bit:
            continue
        term = match.group(0)
        place = expression[:match.start()], expression[match.end():]
        if match.group(1):
            mutants.append((f"operator ! of {term} left out", place[0] + term[1:] + place[1]))
        else:
            mutants.append((f"{term} inverted", place[0] + f"!{term}" + place[1]))
        for value in (0, 1):
            mutants.append((f"{term} stuck at {value}", place[0] + f"1'b{value}" + place[1]))
        if select:
            moved = f"{name}[{int(match.group(4)) ^ 1}]"
            mutants.append((f"bit select {name}{select} moved to {moved}",
                            place[0] + match.group(1) + moved + place[1]))

    # The assigned value of a one-bit net or register, where the expression is more than one term
    if target in one_bit and not re.fullmatch(r"!?\w+(\[\d+\])?|\d+'[bdh]\w+", expression.strip()):
        mutants.append((f"value of {target} inverted", f"!({expression})"))
        for value in (0, 1):
            mutants.append((f"value of {target} stuck at {value}", f"1'b{value}"))
    return mutants


# Make every mutant of one added line, as (description, new line)
def line_mutants(line, one_bit):
    if line.strip().startswith("//"):
        return []
    if match := LOCALPARAM.match(line):
        head, expression, tail = match.group(1), match.group(2), match.group(3)
        return [(text, head + new + tail) for text, new in expression_mutants(expression, set())]
    if match := CONDITION.match(line):
        head, condition, tail = match.group(1), match.group(2), match.group(3)
        label = "lost reset" if condition.strip() == "!rst_n" else f"condition {condition} stuck at 0"
        return [(f"condition {condition} inverted", f"{head}!({condition}){tail}"),
                (label, f"{head}1'b0{tail}"),
                (f"condition {condition} stuck at 1", f"{head}1'b1{tail}")]
    for pattern in (ASSIGN, NONBLOCKING):
        if match := pattern.match(line):
            head, target, expression, tail = match.group(1), match.group(2), match.group(3), match.group(4)
            return [(text, head + new + tail) for text, new in expression_mutants(expression, one_bit, target)]
    return []


def draw(root, patch):
    mutants = []
    for name, wanted in added_lines(patch).items():
        path = os.path.join(root, name)
        with open(path) as text:
            lines = text.read().split("\n")
        one_bit = one_bit_signals(lines)
        seen = set()
        for number in locate(lines, wanted):
            for description, new in line_mutants(lines[number], one_bit):
                if new == lines[number] or (number, new) in seen:
                    continue
                seen.add((number, new))
                mutants.append({"file": name, "line": number, "text": new, "change": description,
                                "original": lines[number].strip()})
    return mutants


# Run the bench once and judge the run
def run_bench(command, file_list, plusargs, root, log_path, timeout):
    words = shlex.split(command.replace("{files}", file_list)) + plusargs
    try:
        result = subprocess.run(words, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hang", f"no end after {timeout} s"
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if not any(line.startswith("running ") for line in lines):
        return "error", f"the bench did not start (exit {result.returncode}, log {log_path})"
    if failure:
        return "fail", failure
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS":
        return "pass", "BENCH PASS"
    return "fail", f"no BENCH PASS (exit {result.returncode}, log {log_path})"


def main():
    parser = argparse.ArgumentParser(description="Mutate each line that a patch adds to the RTL and run the "
                                                 "broadcast mask bench on every mutant.")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tree", required=True, help="patched tree, relative to the root")
    parser.add_argument("--patch", required=True, help="RTL patch whose added lines are mutated")
    parser.add_argument("--config", default="signoff/caqueta_dsp_1g_eco.toml",
                        help="sign-off configuration with the macro models")
    parser.add_argument("--plusargs", default="+test=mask", help="bench entry")
    parser.add_argument("--case", help="case file to run in place of the tree's own")
    parser.add_argument("--out", required=True, help="folder for the mutants and the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    tree = args.tree.rstrip("/")
    design_path = os.path.join(tree, "design.json")
    try:
        design = read_design(root, design_path)
        files = source_files(root, args.config, root, [os.path.join(tree, BENCH)], design_path)
        period = design["clocks"][0]["period_ns"]
        mutants = draw(os.path.join(root, tree), args.patch)
    except (OSError, RuntimeError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL mask-mutants: {error}")
        return 1
    if not mutants:
        print(f"FAIL mask-mutants: {args.patch} adds no line to mutate")
        return 1
    plusargs = shlex.split(args.plusargs)
    if args.case:
        if not os.path.isfile(os.path.join(root, args.case)):
            print(f"FAIL mask-mutants: missing case file {args.case}")
            return 1
        plusargs.append(f"+case={args.case}")
    entry = " ".join(plusargs)
    plusargs.append(f"+period_ns={period}")
    lines = sorted({(mutant["file"], mutant["line"]) for mutant in mutants})
    print(f"mask-mutants: {len(mutants)} mutants of {len(lines)} lines that {args.patch} adds, "
          f"bench entry {entry}", flush=True)

    # Run the bench without a mutant first
    base_list = os.path.join(out, "files.f")
    with open(base_list, "w") as text:
        text.write("\n".join(files) + "\n")
    verdict, reason = run_bench(args.simulator, base_list, plusargs, root, os.path.join(out, "base.log"),
                                args.timeout)
    if verdict != "pass":
        print(f"FAIL mask-mutants: the bench does not pass without a mutant: {reason}")
        return 1
    print("mask-mutants: the bench passes without a mutant", flush=True)

    # Write each mutant's copy of its file and its file list
    for number, mutant in enumerate(mutants, 1):
        folder = os.path.join(out, "mutants", f"{number:03d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(root, tree, mutant["file"])
        with open(source) as text:
            lines_of_file = text.read().split("\n")
        lines_of_file[mutant["line"]] = mutant["text"]
        copy = os.path.join(folder, os.path.basename(mutant["file"]))
        with open(copy, "w") as text:
            text.write("\n".join(lines_of_file))
        with open(os.path.join(folder, "files.f"), "w") as text:
            text.write("\n".join(copy if name == source else name for name in files) + "\n")
        with open(os.path.join(folder, "change.txt"), "w") as text:
            text.write(f"{mutant['file']}:{mutant['line'] + 1}: {mutant['change']}\n{mutant['text'].strip()}\n")

    # Run the mutants
    def run(number):
        folder = os.path.join(out, "mutants", f"{number:03d}")
        return run_bench(args.simulator, os.path.join(folder, "files.f"), plusargs, root,
                         os.path.join(folder, "run.log"), args.timeout)

    survivors, errors = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, number): number for number in range(1, len(mutants) + 1)}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            mutant = mutants[number - 1]
            verdict, reason = future.result()
            place = f"{os.path.basename(mutant['file'])}:{mutant['line'] + 1}"
            if verdict == "pass":
                survivors.append(number)
                print(f"mask-mutants: mutant {number} ({place}, {mutant['change']}): survives", flush=True)
            elif verdict == "error":
                errors.append(number)
                print(f"mask-mutants: mutant {number} ({place}, {mutant['change']}): {reason}", flush=True)
            else:
                print(f"mask-mutants: mutant {number} ({place}, {mutant['change']}): caught, {reason}", flush=True)

    # Judge
    if errors:
        print(f"FAIL mask-mutants: {len(errors)} mutants did not build or start: "
              + ", ".join(str(number) for number in sorted(errors)))
        return 1
    if survivors:
        names = "; ".join(f"{number} ({os.path.basename(mutants[number - 1]['file'])}:"
                          f"{mutants[number - 1]['line'] + 1}, {mutants[number - 1]['change']})"
                          for number in sorted(survivors))
        print(f"FAIL mask-mutants: {len(survivors)} of {len(mutants)} mutants survive: {names}")
        return 1
    print(f"PASS mask-mutants: {len(mutants)} of {len(mutants)} mutants of the {len(lines)} lines that "
          f"{args.patch} adds are caught by {entry}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
