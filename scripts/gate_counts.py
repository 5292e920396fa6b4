#!/usr/bin/env python3
# Clock-gate counts of the gate bench, for every locked case and the directed cases
import argparse
import contextlib
import glob
import importlib.util
import json
import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_bounds

COUNTS_FILE = "tests/caqueta_dsp_gate_counts.sv"
INITIAL_RESET = 12
LANES = 4

# Allowance of a bound, in edges outside the reset windows
# The bench counts from cycle 6, once the reset has reached every unit, and leaves the reset windows out, so the
# allowance covers only the cycle after each reset and a case command that falls a cycle either side of an event.
ALLOWANCE = 8

# Cycles that a word held at a port may keep an enable open, by enable
# Each cycle in which the east port holds a word (e_valid high, e_ready low) or the west port holds one (w_valid
# high, w_ready low) can keep a waiting head, a local head or a sender open once more. The bench counts those
# cycles and adds them to the bound of these enables alone.
HELD = {
    "u_link.core_enable": (1, 1),
    "u_link.east_enable": (1, 0),
    "u_link.write_load": (1, 1),
    "u_link.send_load": (1, 0),
    "u_link.local_load[0]": (0, 0),
}

# Terms of the enables whose release 1.4 bound held only on the workload
# A configuration load comes with every RUN entry, those of no output included, and the write gate opens for
# every payload word at the head of the west stage, forwarded ones too. A pause inside a packet lets the write of
# the word before it take a core cycle of its own, which a following word would otherwise share.
TERMS = {
    "u_link.core_enable": [("west words", 1), ("east words", 1), ("status replies", 8), ("payload pauses", 1)],
    "select_enable": [("select bound", 1)],
    "shf_enable": [("shifter reads", 1), ("shifter results", 1), ("shifter runs", 12), ("run entries", 1)],
    "u_link.write_load": [("payload words", 1), ("sent words", 1), ("status replies", 1)],
    "u_mop_queue.offset_enable": [("run entries", 2)],
    "u_mop_queue.need_enable": [("results written", 1), ("run entries", 1)],
    "u_mop_queue.write_enable": [("results written", 1), ("run entries", 1)],
}

# Enables that stay open while a run or a transfer waits, which the model does not time
# A lane stays clocked from a run's setup to its drain, stalls included, and the roots with it, and the transfer
# queue's buffer fetches again behind every stall, so these are bounded on no case but the workload.
UNTIMED = ["u_lane_gate.enable", "root_enable", "u_xfer_queue.entry_enable"]

# Gates with a reset term, which pass an edge in every cycle in which their unit is in reset
RESET_GATES = (
    [f"g_channel[{channel}].u_channel.u_gate" for channel in range(12)]
    + [f"g_lane[{lane}].{gate}" for lane in range(LANES)
       for gate in ("u_root_gate", "u_lane.u_lane_gate", "u_lane.u_select_gate", "u_lane.u_shf_gate",
                    "u_lane.u_store_gate")]
    + ["u_control_root_gate", "u_memory_root_gate", "u_csr.u_base_gate"]
    + [f"u_csr.g_param[{index}].u_param_gate" for index in range(8)]
    + ["u_link.u_core_gate", "u_link.u_count_gate", "u_link.u_east_gate", "u_mop_queue.u_main_gate"]
    + [f"u_mop_queue.g_mop[{register}].u_count_gate" for register in range(4)]
    + ["u_result_reader.u_gate", "u_xbar.u_gate", "u_xfer_queue.u_credit_gate", "u_xfer_queue.u_gate"]
)

# Gates whose edges outside the reset windows the model gives exactly, in a case without a reset command
# The select gate opens in the cycle after each configuration load, and in the restart cycle of each output and
# the cycle after it, so a run of n outputs opens it 2n + 1 times. A run with an inner count of 1 restarts in
# consecutive cycles, which the count follows only while its outputs do not stall, so a case with such a run of
# more than one output gets no exact select count.
EXACT = (
    [("u_link.u_packet_gate", "a header or payload word taken from the west stage",
      [("west packets", 1), ("payload words", 1)])]
    + [(f"g_lane[{lane}].u_lane.u_store_gate", "a result write", [("results written", 1)]) for lane in range(LANES)]
    + [(f"g_lane[{lane}].u_lane.u_select_gate", "a configuration load, and each restart cycle and the cycle after",
        [("select cycles", 1)]) for lane in range(LANES)]
)

MODEL_TERMS = [
    ("west packets", "packets taken at the west port"),
    ("payload words", "west words of an open packet"),
    ("sample words", "sample words written to the banks"),
    ("results written", "outputs of the lanes"),
    ("run entries", "RUN entries decoded, each a configuration load"),
    ("select cycles", "configuration loads, restart cycles and the cycles after them"),
    ("stalling runs", "runs with an inner count of 1 and more than one output"),
    ("reset commands", "resets after the first"),
    ("payload pauses", "idle or drain commands between two words of a packet"),
]


# Count a case's RUN entries and the select gate's cycles in the model
def count_runs(caqueta_model):
    step = caqueta_model.Block.mop_step
    if getattr(step, "counts_runs", False):
        return

    def mop_step(self):
        run = self.mop_run
        operation = None
        if self.mop_busy and run is None and self.mop_list[self.mop_pc] is not None:
            operation = caqueta_model.field(self.mop_list[self.mop_pc], 63, 60)
        moved = step(self)
        if moved and run is None and operation == 3:
            self.counts["run entries"] += 1
            self.counts["select cycles"] += 1
            self.counts["select bound"] += 1
            self.run_outputs = 0
        if moved and run is not None:
            inner = run[0].pointers.inner
            self.run_outputs += 1
            self.counts["select cycles"] += 2 if inner > 1 or self.run_outputs == 1 else 1
            self.counts["select bound"] += 2
            self.counts["stalling runs"] += int(inner == 1 and self.run_outputs == 2)
        return moved

    mop_step.counts_runs = True
    caqueta_model.Block.mop_step = mop_step


# Load the directed case builders of a generator file, by case name
def directed_builders(root, tree, path):
    spec = importlib.util.spec_from_file_location(os.path.splitext(os.path.basename(path))[0],
                                                  os.path.join(root, tree, path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    folder = os.path.relpath(os.path.dirname(path), "tests/cases")
    return {f"{folder}/{name[len('case_'):]}": getattr(module, name) for name in dir(module)
            if name.startswith("case_") and callable(getattr(module, name))}


def case_counts(root, tree, name, builder):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(root, tree, "model"))
    import caqueta_model
    import gen_cases

    count_runs(caqueta_model)
    if builder is not None:
        setattr(gen_cases, f"case_{name}", lambda: builder(gen_cases))
    with contextlib.redirect_stdout(None):
        counts = power_bounds.model_counts(tree, name, root, idle_window=False)

    # Count the reset cycles that the case commands
    lines = [line for line in open(os.path.join(root, tree, "tests", "cases", f"{name}.hex")).read().splitlines()
             if not line.startswith("//")]
    header, commands = 6, int(lines[0][2:], 16)
    # The bench lowers rst_n for a lost reset in the cycle that starts its count, so it stays low a cycle less
    counts["reset cycles"] = INITIAL_RESET
    counts["payload pauses"] = 0
    remaining = 0
    for line in lines[header:header + commands]:
        tag, data = int(line[:2], 16), int(line[2:], 16)
        if tag & 0xF0 == gen_cases.WORD:
            remaining = (data >> 32) & 0xFFFF if tag & 1 else max(remaining - 1, 0)
        elif tag in (gen_cases.IDLE, gen_cases.DRAIN):
            counts["payload pauses"] += int(remaining > 0)
        elif tag in (gen_cases.RESET, gen_cases.LOST_RESET):
            remaining = 0
        if tag == gen_cases.RESET:
            counts["reset cycles"] += data
        elif tag == gen_cases.LOST_RESET:
            counts["reset cycles"] += (data & 0xFFFFFFFF) - 1
        counts["reset commands"] += int(tag in (gen_cases.RESET, gen_cases.LOST_RESET))
    return counts


def exact_count(counts, gate, terms):
    if counts["reset commands"] or ("select" in gate and counts["stalling runs"]):
        return -1
    return sum(counts[term] * cycles for term, cycles in terms)


# Bound one enable on one case, or -1 where the model cannot
# A case with a reset command is not bounded, since the model forgets the work that a reset cuts off.
def enable_bound(name, counts, enable):
    if counts["reset commands"] or (name != "workload" and any(part in enable["enable"] for part in UNTIMED)):
        return -1
    terms = next((terms for key, terms in TERMS.items() if key in enable["enable"]), enable["terms"])
    return sum(counts[term] * cycles for term, cycles in terms) + ALLOWANCE


def table_text(cases, counts, loose=False):
    enables = power_bounds.ENABLES
    lines = [
        "// Clock-gate counts of the gate bench",
        "// Generated by scripts/gate_counts.py from the reference model's cases, do not edit"
        + (", with every bound left out" if loose else ""),
        "`timescale 1ns/1ps",
        "",
        "package caqueta_dsp_gate_counts;",
        "",
        f"  localparam int CASES = {len(cases)};",
        f"  localparam int BOUNDED = {len(enables)};",
        f"  localparam int EXACT_GATES = {len(EXACT)};",
        f"  localparam int RESET_GATES = {len(RESET_GATES)};",
        f"  localparam int INITIAL_RESET = {INITIAL_RESET};",
        "",
    ]

    def listed(values, indent="    "):
        values = list(values)
        return [f"{indent}{value}{',' if index < len(values) - 1 else ''}" for index, value in enumerate(values)]

    # Cases and their model counts
    lines += ["  // Model counts by case"]
    for name in cases:
        lines.append(f"  //   {name}: " + ", ".join(f"{counts[name][term]} {term}" for term, _ in MODEL_TERMS))
    lines += ["  localparam string CASE_NAMES [CASES] = '{"] + listed(f'"{name}"' for name in cases) + ["  };", ""]
    lines += ["  // Cycles with rst_n low, the first reset included"]
    lines += ["  localparam int RESET_CYCLES [CASES] = '{"] + listed(counts[name]["reset cycles"] for name in cases)
    lines += ["  };", ""]

    # Bounded enables
    lines += ["  // Enables of the power bench and their gates"]
    lines += ["  localparam string BOUND_NAMES [BOUNDED] = '{"] + listed(f'"{enable["enable"]}"' for enable in enables)
    lines += ["  };", "  localparam string BOUND_GATES [BOUNDED] = '{"]
    lines += listed(f'"{enable["gate"]}"' for enable in enables) + ["  };", ""]
    lines += ["  // Bounds counted down from the run's cycles where PER_RUN is set"]
    lines += ["  localparam bit PER_RUN [BOUNDED] = '{"] + listed(int("entry" in enable) for enable in enables)
    lines += ["  };", "", "  // Edges added to a bound for each cycle that the east or west port holds a word"]
    lines += ["  localparam int EAST_HELD [BOUNDED] = '{"]
    lines += listed(HELD.get(enable["enable"], (0, 0))[0] for enable in enables) + ["  };"]
    lines += ["  localparam int WEST_HELD [BOUNDED] = '{"]
    lines += listed(HELD.get(enable["enable"], (0, 0))[1] for enable in enables) + ["  };", ""]
    lines += ["  // Edges outside the reset windows, -1 where the model does not bound them"]
    lines += ["  localparam int BOUNDS [CASES][BOUNDED] = '{"]
    for index, name in enumerate(cases):
        bounds = [-1 if loose else enable_bound(name, counts[name], enable) for enable in enables]
        lines.append(f"    '{{{', '.join(str(bound) for bound in bounds)}}}{',' if index < len(cases) - 1 else ''}"
                     f"  // {name}")
    lines += ["  };", ""]

    # Exact gates
    lines += [f"  // {gate}: {when}" for gate, when, _ in EXACT]
    lines += ["  localparam string EXACT_NAMES [EXACT_GATES] = '{"] + listed(f'"{gate}"' for gate, _, _ in EXACT)
    lines += ["  };", "", "  // Edges outside the reset windows, -1 where the model does not give them exactly"]
    lines += ["  localparam int EXACT [CASES][EXACT_GATES] = '{"]
    for index, name in enumerate(cases):
        values = [exact_count(counts[name], gate, terms) for gate, _, terms in EXACT]
        lines.append(f"    '{{{', '.join(str(value) for value in values)}}}{',' if index < len(cases) - 1 else ''}"
                     f"  // {name}")
    lines += ["  };", ""]

    # Gates with a reset term
    lines += ["  localparam string RESET_NAMES [RESET_GATES] = '{"] + listed(f'"{gate}"' for gate in RESET_GATES)
    lines += ["  };", "", "endpackage"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count what the reference model does on every locked case and on "
                                                 "the directed cases, and write the gate bench's bounds and exact "
                                                 "counts.")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tree", required=True, help="tree whose model and cases are read, relative to the root")
    parser.add_argument("--directed", nargs="*", default=[],
                        help="case generator files of directed cases, relative to the tree")
    parser.add_argument("--check", action="store_true", help="write nothing, and fail when the tree's file is out "
                                                             "of date")
    parser.add_argument("--loose", help="write a copy with every bound left out to this file instead, as the "
                                        "draw's failing case")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    tree = args.tree.rstrip("/")
    try:
        design = json.load(open(os.path.join(root, tree, "design.json")))
        cases = {}
        for entry in design["bench"]["plusargs"]:
            words = dict(word.lstrip("+").split("=", 1) for word in shlex.split(entry))
            cases[words["test"] + (f"_{words['seed']}" if "seed" in words else "")] = None
        for path in args.directed:
            cases.update(directed_builders(root, tree, path))
        counts = {}
        for name, builder in cases.items():
            counts[name] = case_counts(root, tree, name, builder)
            print(f"gate-counts: {name}: " + ", ".join(f"{counts[name][term]} {term}" for term, _ in MODEL_TERMS),
                  flush=True)
    except (OSError, RuntimeError, KeyError, ValueError, AttributeError, ImportError) as error:
        print(f"FAIL gate-counts: {error}")
        return 1
    if args.loose:
        with open(args.loose, "w") as handle:
            handle.write(table_text(list(cases), counts, loose=True))
        print(f"PASS gate-counts: counts of {len(cases)} cases with every bound left out written to {args.loose}")
        return 0
    text = table_text(list(cases), counts)

    out = os.path.join(root, tree, COUNTS_FILE)
    if args.check:
        if not os.path.isfile(out) or open(out).read() != text:
            print(f"FAIL gate-counts: {tree}/{COUNTS_FILE} is not what the model gives now; run the generator again")
            return 1
        print(f"PASS gate-counts: {tree}/{COUNTS_FILE} holds the counts of {len(cases)} cases")
        return 0
    with open(out, "w") as handle:
        handle.write(text)
    print(f"PASS gate-counts: counts of {len(cases)} cases written to {tree}/{COUNTS_FILE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
