#!/usr/bin/env python3
# Patched copy of the frozen tree
import argparse
import filecmp
import glob
import json
import os
import shutil
import subprocess
import sys

COPIED = ["design.json", "rtl", "tb", "model", "tests", "models"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root, the frozen tree")
    parser.add_argument("--tree", required=True, help="folder of the copy, relative to the root")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--period-ns", type=float,
                        help="period and target of the first clock in the copied description")
    parser.add_argument("--flow-config", help="flow settings named in the copied description")
    parser.add_argument("--flow-sdc", nargs="+", help="flow constraints named in the copied description")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    final_tree = os.path.join(root, args.tree)

    # Copy the frozen files into a new folder beside the tree
    # The tree is replaced only when the copy differs, so that a check that reads it while another target
    # makes it again never finds it half written.
    tree = final_tree.rstrip("/") + ".new"
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    for name in COPIED:
        source = os.path.join(root, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, name))
        else:
            shutil.copy2(source, os.path.join(tree, name))
    print(f"eco tree: frozen files copied to {args.tree}", flush=True)

    # Apply the patches in order
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", tree, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"eco tree: {patch} does not apply", flush=True)
            return 1
        print(f"eco tree: {patch} applied", flush=True)
    rejects = glob.glob(os.path.join(tree, "**", "*.rej"), recursive=True)
    if rejects:
        print(f"eco tree: rejected hunks in {', '.join(rejects)}")
        return 1

    # Point the description and the benches at the copy
    # Sign-off reads design.json from the project root, so every path in it gets the copy's folder, and the
    # benches, which run from the root too, read their cases from the copy.
    prefix = args.tree.rstrip("/") + "/"
    description_path = os.path.join(tree, "design.json")
    description = json.load(open(description_path))
    description["files"] = [prefix + name for name in description["files"]]
    for key in ("files", "data", "inc"):
        description["bench"][key] = [prefix + name for name in description["bench"].get(key) or []]
    description["model"] = prefix + description["model"]
    if args.period_ns is not None:
        clock = description["clocks"][0]
        clock["period_ns"] = clock["target_ns"] = args.period_ns
        print(f"eco tree: clock {clock['port']} at {args.period_ns} ns in the copied description", flush=True)
    if args.flow_config:
        description["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        description["flow"]["sdc"] = args.flow_sdc
    with open(description_path, "w") as out:
        json.dump(description, out, indent=2)
        out.write("\n")
    moved = 0
    for bench in glob.glob(os.path.join(tree, "tb", "*.sv")) + glob.glob(os.path.join(tree, "tests", "*.sv")):
        text = open(bench).read()
        if '"tests/cases/' in text:
            open(bench, "w").write(text.replace('"tests/cases/', f'"{prefix}tests/cases/'))
            moved += 1
    print(f"eco tree: design.json and {moved} benches point at {args.tree}", flush=True)

    # Keep an equal tree, or put the new one in its place
    if os.path.isdir(final_tree) and same_tree(tree, final_tree):
        shutil.rmtree(tree)
        print(f"eco tree: {args.tree} is unchanged", flush=True)
        return 0
    old_tree = final_tree.rstrip("/") + ".old"
    if os.path.exists(old_tree):
        shutil.rmtree(old_tree)
    if os.path.exists(final_tree):
        os.rename(final_tree, old_tree)
    os.rename(tree, final_tree)
    if os.path.exists(old_tree):
        shutil.rmtree(old_tree)
    print(f"eco tree: {args.tree} written", flush=True)
    return 0


# Tell whether every file of the new copy stands unchanged in the tree
# Files that later steps wrote into the tree, such as bench file lists, are left out of the comparison.
def same_tree(first, second):
    comparison = filecmp.dircmp(first, second)
    if comparison.left_only or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(first, name), os.path.join(second, name)) for name in comparison.common_dirs)


if __name__ == "__main__":
    sys.exit(main())
