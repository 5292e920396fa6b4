#!/usr/bin/env python3
# Bench patch of a release from a tree's files
import argparse
import os
import re
import sys

FILES = ["tests/caqueta_dsp_power_enables.sv", "tests/caqueta_dsp_power_tb.sv", "tests/lp_gate_checks.sv"]
HUNK = re.compile(r"^@@ -0,0 \+1(?:,(\d+))? @@$")


# Write one new file as a patch section
def file_section(name, text):
    lines = text.splitlines()
    section = [f"diff -ruN a/{name} b/{name}", f"--- a/{name}", f"+++ b/{name}", f"@@ -0,0 +1,{len(lines)} @@"]
    return "\n".join(section + ["+" + line for line in lines]) + "\n"


# Read the new files that a patch adds, by name
def patch_files(path):
    lines = open(path).read().splitlines()
    files = {}
    index = 0
    while index < len(lines):
        if not lines[index].startswith("diff "):
            raise ValueError(f"{path}:{index + 1}: a new section must start here")
        if index + 3 >= len(lines) or not lines[index + 2].startswith("+++ b/"):
            raise ValueError(f"{path}:{index + 1}: section without a file name")
        name = lines[index + 2][len("+++ b/"):]
        hunk = HUNK.match(lines[index + 3])
        if not hunk:
            raise ValueError(f"{path}:{index + 4}: {name} is not added as a new file")
        count = int(hunk.group(1) or 1)
        body = lines[index + 4:index + 4 + count]
        if len(body) != count or any(not line.startswith("+") for line in body):
            raise ValueError(f"{path}:{index + 5}: {name} does not have the {count} lines that its hunk gives")
        files[name] = "\n".join(line[1:] for line in body) + "\n"
        index += 4 + count
    return files


def main():
    parser = argparse.ArgumentParser(description="Write a bench patch, which adds the named files of a tree to the "
                                                 "tree of the patches before it (release 1.4's: the power bench, its "
                                                 "enables file and the clock-gate checkers).")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tree", required=True, help="tree that holds the files, relative to the root")
    parser.add_argument("--out", default="eco/release_1.4_bench.patch", help="patch, relative to the root")
    parser.add_argument("--files", nargs="+", default=FILES, help="files that the patch adds, relative to the tree")
    parser.add_argument("--check", action="store_true", help="write nothing, and fail when the patch differs")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    tree = args.tree.rstrip("/")

    # Read the files, with the case paths of the tree put back as make_tree.py found them
    sections = []
    for name in args.files:
        path = os.path.join(root, tree, name)
        if not os.path.isfile(path):
            print(f"FAIL bench-patch: {tree}/{name} does not exist")
            return 1
        text = open(path).read().replace(f'"{tree}/tests/cases/', '"tests/cases/')
        if not text.endswith("\n"):
            print(f"FAIL bench-patch: {tree}/{name} does not end in a newline")
            return 1
        sections.append(file_section(name, text))
        print(f"bench-patch: {tree}/{name}, {len(text.splitlines())} lines")
    patch = "".join(sections)

    # Compare with the patch, or write it
    out = os.path.join(root, args.out)
    if args.check:
        if not os.path.isfile(out) or open(out).read() != patch:
            print(f"FAIL bench-patch: {args.out} is not made of the files in {tree}; write it again")
            return 1
        print(f"PASS bench-patch: {args.out} holds the {len(args.files)} files of {tree}")
        return 0
    with open(out, "w") as handle:
        handle.write(patch)
    print(f"PASS bench-patch: {len(args.files)} files written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
