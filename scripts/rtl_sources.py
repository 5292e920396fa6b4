# RTL sources for the simulations of the own checks
import json
import os
import shutil
import subprocess
import tomllib

CELL_MODELS = ["tests/icg_cell.sv", "tests/reset_cells.sv"]


def read_design(root, design_path="design.json"):
    with open(os.path.join(root, design_path)) as text:
        return json.load(text)


# List the RTL, the macro models, the library cell models and the benches
def source_files(root, config_path, rtl_root, benches, design_path="design.json"):
    design = read_design(root, design_path)
    with open(os.path.join(root, config_path), "rb") as text:
        config = tomllib.load(text)
    files = [os.path.join(rtl_root, name) for name in design["files"]]
    for macro in config.get("macro", []):
        files += [os.path.join(root, name) for name in macro.get("model", [])]
    files += [os.path.join(root, name) for name in [*CELL_MODELS, *benches]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError("missing source files: " + ", ".join(missing))
    return files


# Copy the RTL and apply a patch to the copy
def patched_copy(root, patch, out):
    copy = os.path.join(out, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(copy, "rtl"))
    result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        raise RuntimeError(f"the patch does not apply: {result.stderr.strip() or result.stdout.strip()}")
    return copy
