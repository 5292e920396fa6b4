#!/usr/bin/env python3
# Clock-gate enable bounds of the power bench
import argparse
import collections
import contextlib
import difflib
import math
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from bench_patch import patch_files

ENABLES_FILE = "tests/caqueta_dsp_power_enables.sv"

# Allowances in cycles
# An enable with a reset term is open while the bench holds reset for 12 cycles and the synchronizers add 3.
# A simulator that starts every register unknown counts up to 5 more edges on a gate before the reset reaches it.
# The idle window starts and ends at case commands, which may fall a cycle either side of the last event.
RESET_ALLOWANCE = 24
START_ALLOWANCE = 8
IDLE_ALLOWANCE = 2

# Entries of the queues' buffers, which each write in turn
XFER_ENTRIES = 4
READER_ENTRIES = 5
MOP_SLOTS = 2
LOCAL_ENTRIES = 2

# Terms of a run of the macro-operation queue, from its setup to the drain of the lane pipeline
RUN_TERMS = [("operand reads", 1), ("results written", 1), ("macro-operation runs", 12)]

# Enables, their clock gates, when each must be open, and the cycles that one model event may keep it open
# The bench counts the edges that each gate cell passes, since the gate cells keep their instance names in a
# flattened netlist, where the enable signals do not. An entry gate of the west input stage is bounded by the
# run's cycles less those in which the other entry must be written, because it loads in every cycle that
# w_ready is high while the write pointer rests on it.
# The link's write gate opens for every payload word at the head of the west stage, forwarded ones included, and
# again in each cycle that a forwarded word waits behind a local packet. Its bound counts the consumed payload
# words and one cycle for each result or status word sent, which on the workload covers the 64 forwarded payload
# words and their waits (431 edges against 465 in the power bench run of the workload).
# The send gate opens for each result word and in the idle cycles with a local head. The head waits while a
# forwarded header crosses the port and the west stage, two cycles for each forwarded packet, and on the workload
# never behind a forwarded payload word (143 edges against 173 in the same run).
ENABLES = [
    {"enable": "u_link.core_enable", "gate": "u_link.u_core_gate",
     "when": "a west word or a word for the east port in the link core, a register or list write, a status reply",
     "terms": [("west words", 1), ("east words", 1), ("status replies", 8)], "reset": True},
    {"enable": "u_link.east_enable", "gate": "u_link.u_east_gate",
     "when": "a word in the output stage, the spare or middle stage or a local sender, and the cycle after reset",
     "terms": [("east words", 1), ("east packets", 1)], "reset": True},
    {"enable": "u_link.packet_load", "gate": "u_link.u_packet_gate",
     "when": "a header or payload word taken from the west stage",
     "terms": [("west words", 1)], "reset": False},
    {"enable": "u_link.write_load", "gate": "u_link.u_write_gate",
     "when": "a payload word at the head of the west stage, and a forwarded one that waits behind a local packet",
     "terms": [("consumed payload words", 1), ("sent words", 1), ("status replies", 1)], "reset": False},
    {"enable": "u_link.count_load", "gate": "u_link.u_count_gate",
     "when": "a sample word written to the banks",
     "terms": [("sample words", 1)], "reset": True},
    {"enable": "u_link.middle_load", "gate": "u_link.u_middle_gate",
     "when": "a word at the head of the west stage while the middle stage is free, consumed here or forwarded",
     "terms": [("west words", 1)], "reset": False},
] + [
    {"enable": f"u_link.local_load[{entry}]", "gate": f"u_link.g_local_entry[{entry}].u_local_gate",
     "when": f"a result header or word pushed into local entry {entry}",
     "terms": [("local pushes per entry", 1)], "reset": False}
    for entry in range(LOCAL_ENTRIES)
] + [
    {"enable": "u_link.send_load", "gate": "u_link.u_send_gate",
     "when": "a result word sent, and an idle sender with a local head, which waits for forwarded words and a "
             "status header",
     "terms": [("result packets", 1), ("sent words", 1), ("forwarded packets", 2), ("status replies", 1)],
     "reset": False},
] + [
    {"enable": f"u_link.in_enable[{entry}]", "gate": f"u_link.g_in_entry[{entry}].u_in_gate",
     "when": f"w_ready high with the write pointer at entry {entry}",
     "terms": [(f"entry {1 - entry} cycles", -1)], "reset": False, "entry": entry}
    for entry in range(2)
] + [
    gate
    for lane in range(4)
    for gate in (
        {"enable": f"g_lane[{lane}].u_lane.u_lane_gate.enable", "gate": f"g_lane[{lane}].u_lane.u_lane_gate",
         "when": "a run of the macro-operation queue, from its setup to the drain of the lane pipeline",
         "terms": RUN_TERMS, "reset": True},
        {"enable": f"g_lane[{lane}].root_enable", "gate": f"g_lane[{lane}].u_root_gate",
         "when": "a run, a configuration load, and a register-bank transfer outside the outputs",
         "terms": RUN_TERMS + [("datapath loads", 1), ("register-bank words outside the outputs", 1)],
         "reset": True},
        {"enable": f"g_lane[{lane}].u_lane.select_enable", "gate": f"g_lane[{lane}].u_lane.u_select_gate",
         "when": "the restart cycle of each output and the cycle after it, and the cycle after a configuration load",
         "terms": [("results written", 2), ("datapath loads", 1)], "reset": True},
        {"enable": f"g_lane[{lane}].u_lane.shf_enable", "gate": f"g_lane[{lane}].u_lane.u_shf_gate",
         "when": "a run whose configuration reads the shifter, and a configuration load",
         "terms": [("shifter reads", 1), ("shifter results", 1), ("shifter runs", 12), ("datapath loads", 1)],
         "reset": True},
        {"enable": f"g_lane[{lane}].u_lane.store_enable", "gate": f"g_lane[{lane}].u_lane.u_store_gate",
         "when": "the cycle of each result write",
         "terms": [("results written", 1)], "reset": True},
    )
] + [
    {"enable": "control_root_enable", "gate": "u_control_root_gate",
     "when": "a run, a control register write, and the transfer queue's and the result reader's work after the "
             "last output",
     "terms": RUN_TERMS + [("register writes", 1), ("transfer words after the outputs", 2),
                           ("transfer descriptors after the outputs", 4)], "reset": True},
    {"enable": "memory_root_enable", "gate": "u_memory_root_gate",
     "when": "a list write, a list fetch and a bank access, one a cycle through the crossbar",
     "terms": [("list words", 1), ("list fetches", 1), ("bank accesses", 1)], "reset": True},
    {"enable": "u_xbar.sample_enable", "gate": "u_xbar.u_sample_gate",
     "when": "a sample word from the link",
     "terms": [("sample words", 1)], "reset": False},
] + [
    {"enable": f"u_xbar.read_enable[{bank}]", "gate": f"u_xbar.g_read[{bank}].u_read_gate",
     "when": f"a load or send read of bank {bank}",
     "terms": [(f"bank {bank} reads", 1)], "reset": False}
    for bank in range(4)
] + [
    {"enable": "u_mop_queue.offset_enable", "gate": "u_mop_queue.u_offset_gate",
     "when": "the setup and the first restart of a run",
     "terms": [("macro-operation runs", 2)], "reset": False},
    {"enable": "u_mop_queue.need_enable", "gate": "u_mop_queue.u_need_gate",
     "when": "the first restart of a run and the last iteration of each output",
     "terms": [("results written", 1), ("macro-operation runs", 1)], "reset": False},
    {"enable": "u_mop_queue.write_enable", "gate": "u_mop_queue.u_write_gate",
     "when": "the setup of a run and each result write",
     "terms": [("results written", 1), ("macro-operation runs", 1)], "reset": False},
] + [
    {"enable": f"u_xfer_queue.entry_enable[{entry}]", "gate": f"u_xfer_queue.g_entry[{entry}].u_entry_gate",
     "when": f"a transfer list word captured into buffer entry {entry}",
     "terms": [("transfer captures per entry", 1)], "reset": False}
    for entry in range(XFER_ENTRIES)
] + [
    {"enable": "u_xfer_queue.descriptor_enable", "gate": "u_xfer_queue.u_descriptor_gate",
     "when": "a descriptor taken and a repetition dispatched",
     "terms": [("transfer descriptors", 1), ("transfer repetitions", 1)], "reset": False},
] + [
    {"enable": f"u_result_reader.entry_enable[{entry}]", "gate": f"u_result_reader.g_entry[{entry}].u_entry_gate",
     "when": f"a result header or word pushed into reader entry {entry}",
     "terms": [("reader pushes per entry", 1)], "reset": False}
    for entry in range(READER_ENTRIES)
]

COUNTS = [
    ("west words", "words taken at the west port"),
    ("west packets", "packets taken at the west port"),
    ("entry 0 cycles", "west words written to entry 0 and commanded cycles with the write pointer at 0"),
    ("entry 1 cycles", "west words written to entry 1 and commanded cycles with the write pointer at 1"),
    ("idle entry", "west entry that the write pointer rests on in the idle window"),
    ("idle words", "west words between the idle marks of the case"),
    ("forwarded words", "words forwarded east"),
    ("forwarded packets", "packets forwarded east, broadcasts included"),
    ("payload words", "west words of an open packet, consumed here or forwarded"),
    ("consumed payload words", "payload words consumed here and not forwarded"),
    ("own words", "words of the block's own packets sent east"),
    ("east words", "words sent east, forwarded and own"),
    ("east packets", "packets sent east, forwarded and own"),
    ("status replies", "status requests answered"),
    ("register writes", "control register words written"),
    ("list words", "macro-operation and transfer list words written"),
    ("sample words", "sample words written to the banks"),
    ("macro-operation runs", "RUN entries that issue at least one output"),
    ("macro-operation entries", "list entries that the macro-operation queue steps through"),
    ("datapath loads", "DEFA entries, each a configuration load of the lanes"),
    ("results written", "outputs of the lanes, one result row for each lane"),
    ("operand reads", "register-bank operand reads of each lane, outputs times the inner count"),
    ("shifter reads", "operand reads of runs whose configuration reads the shifter"),
    ("shifter results", "outputs of runs whose configuration reads the shifter"),
    ("shifter runs", "runs whose configuration reads the shifter"),
    ("load words", "words loaded from the banks into the register bank"),
    ("store words", "words stored from the register bank into the banks"),
    ("sent words", "bank words sent east in result packets"),
    ("result packets", "result packets sent east"),
    ("transfer descriptors", "transfer descriptors finished, END included"),
    ("transfer repetitions", "repetitions of LOAD and STORE descriptors"),
    ("transfer entries", "transfer list entries stepped through, END included"),
    ("register-bank words outside the outputs", "load and store words moved before the first output or after "
                                                "the last"),
    ("transfer words after the outputs", "load, store and sent words moved after the last output"),
    ("transfer descriptors after the outputs", "transfer descriptors finished after the last output"),
    ("bank 0 reads", "load and send reads of bank 0"),
    ("bank 1 reads", "load and send reads of bank 1"),
    ("bank 2 reads", "load and send reads of bank 2"),
    ("bank 3 reads", "load and send reads of bank 3"),
    ("bank accesses", "sample, load, store and send accesses of the four banks"),
    ("list fetches", "list entries fetched by both queues, with a full prefetch past each END"),
    ("transfer captures per entry", "transfer list entries captured into each buffer entry"),
    ("reader pushes per entry", "result headers and words pushed into each reader entry"),
    ("local pushes per entry", "result headers and words pushed into each local entry of the link"),
]


# Name the units whose outputs a configuration reads, by its unit selects and its store select
def units_used(datapath):
    selects = [datapath.mul_a, datapath.mul_b, datapath.shf_a, datapath.shf_b, datapath.alu1_a, datapath.alu1_b,
               datapath.alu2_a, datapath.alu2_b, datapath.store_src]
    names = {0: "multiplier", 1: "shifter", 2: "ALU1", 3: "ALU2", 5: "parameter"}
    return sorted({names[select] for select in selects if select in names})


# Count what the reference model does on a case, by a block that counts its own events
def model_counts(tree, case_name, root, idle_window=True):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(root, tree, "model"))
    import caqueta_model
    import gen_cases

    field = caqueta_model.field

    class CountingBlock(caqueta_model.Block):
        def __init__(self, chain_id=0):
            self.counts = collections.Counter()
            self.events = []
            super().__init__(chain_id)

        def west_word(self, sop, data):
            self.counts["west words"] += 1
            self.counts["west packets"] += int(sop)
            kind = None if self.packet is None or sop else self.packet["kind"]
            address = None if kind != caqueta_model.SAMPLE else self.packet["address"] + self.packet["index"]
            payload = kind is not None and self.packet["remaining"] > 0
            self.counts["payload words"] += int(payload)
            forwarded = super().west_word(sop, data)
            self.counts["consumed payload words"] += int(payload and not forwarded)
            if kind == caqueta_model.SAMPLE:
                self.counts["sample words"] += 1
                self.counts["bank accesses"] += 1
            elif kind == caqueta_model.CONFIG:
                self.counts["register writes"] += 1
            elif kind in (caqueta_model.MOP_LIST, caqueta_model.XFER_LIST):
                self.counts["list words"] += 1
            return forwarded

        def send_status(self):
            self.counts["status replies"] += 1
            super().send_status()

        def mop_step(self):
            run = self.mop_run
            operation = None
            if self.mop_busy and run is None and self.mop_list[self.mop_pc] is not None:
                operation = field(self.mop_list[self.mop_pc], 63, 60)
            moved = super().mop_step()
            if moved and run is None:
                self.counts["macro-operation entries"] += 1
                self.counts["datapath loads"] += int(operation == 1)
            if moved and run is None and self.mop_run is not None:
                self.counts["macro-operation runs"] += 1
                if "shifter" in units_used(self.mop_run[0].datapath):
                    self.counts["shifter runs"] += 1
            if moved and run is not None:
                inner = run[0].pointers.inner
                self.counts["results written"] += 1
                self.counts["operand reads"] += inner
                if "shifter" in units_used(run[0].datapath):
                    self.counts["shifter reads"] += inner
                    self.counts["shifter results"] += 1
                self.events.append(("output", 0))
            return moved

        def xfer_step(self):
            operation = address = length = None
            if self.xfer_busy:
                entry = self.xfer_entry(0)
                operation = field(entry, 31, 28)
                if operation == 4:
                    second = self.xfer_entry(1)
                    address, length = field(second, 9, 0), field(second, 18, 10) + 1
            moved = super().xfer_step()
            if moved and operation == 0:
                self.counts["transfer descriptors"] += 1
                self.counts["transfer entries"] += 1
                self.events.append(("descriptor", 0))
            if moved and operation == 4:
                self.counts["result packets"] += 1
                for index in range(length):
                    self.counts[f"bank {(address + index) % 4} reads"] += 1
                self.counts["bank accesses"] += length
                self.events.append(("sent", length))
            return moved

        def xfer_advance(self, entries):
            self.counts["transfer descriptors"] += 1
            self.counts["transfer entries"] += entries
            self.events.append(("descriptor", 0))
            super().xfer_advance(entries)

        def xfer_block(self, first, second, load):
            rows, addresses = caqueta_model.transfer_targets(first, second, self.xfer_repeat)
            moved = super().xfer_block(first, second, load)
            if moved:
                self.counts["load words" if load else "store words"] += len(rows)
                self.counts["transfer repetitions"] += 1
                self.counts["bank accesses"] += len(rows)
                if load:
                    for address in addresses:
                        self.counts[f"bank {address % 4} reads"] += 1
                self.events.append(("moved", len(rows)))
            return moved

    gen_cases.Block = CountingBlock
    seeded = re.fullmatch(r"(\w+)_(\d+)", case_name)
    if not hasattr(gen_cases, f"case_{case_name}") and seeded:
        case = getattr(gen_cases, f"case_{seeded.group(1)}")(int(seeded.group(2)))
    else:
        case = getattr(gen_cases, f"case_{case_name}")()

    # Write the case again and require it to equal the tree's, so that the counts belong to the bench's case
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, f"{os.path.basename(case_name)}.hex")
        with contextlib.redirect_stdout(None):
            case.write(path)
        written = open(path).read().splitlines()[1:]
    committed = open(os.path.join(root, tree, "tests", "cases", f"{case_name}.hex")).read().splitlines()[1:]
    if written != committed:
        difference = " ".join(list(difflib.unified_diff(committed, written, lineterm="", n=0))[2:4])
        raise RuntimeError(f"the model's {case_name} case differs from the tree's case file: {difference}")

    # Find the idle window between the marks
    marks = {data: index for index, (tag, data) in enumerate(case.commands) if tag == gen_cases.MARK}
    if gen_cases.MARK_IDLE_START not in marks or gen_cases.MARK_IDLE_END not in marks:
        if idle_window:
            raise RuntimeError(f"the {case_name} case marks no idle window")
        marks = {gen_cases.MARK_IDLE_START: -1, gen_cases.MARK_IDLE_END: -1}
    window = case.commands[marks[gen_cases.MARK_IDLE_START]:marks[gen_cases.MARK_IDLE_END]]

    counts = case.model.counts
    counts["forwarded words"] = len(case.model.forward_words)
    counts["own words"] = len(case.model.own_words)
    counts["east words"] = counts["forwarded words"] + counts["own words"]
    counts["east packets"] = sum(sop for sop, _ in case.model.forward_words + case.model.own_words)
    counts["forwarded packets"] = sum(sop for sop, _ in case.model.forward_words)
    counts["sent words"] = sum(1 for sop, _ in case.model.own_words if not sop) - counts["status replies"]
    counts["idle words"] = sum(1 for tag, _ in window if tag & 0xF0 == gen_cases.WORD)

    # Follow the west write pointer through the commands
    # Each word is written to the entry under the pointer, which then moves on, and every other command holds
    # the pointer for its commanded cycles, at least one. A drain waits longer, for a time that the model
    # does not know, so only its first cycle is counted.
    pointer = 0
    for index, (tag, data) in enumerate(case.commands):
        if index == marks[gen_cases.MARK_IDLE_START]:
            counts["idle entry"] = pointer
        if tag & 0xF0 == gen_cases.WORD:
            counts[f"entry {pointer} cycles"] += 1
            pointer ^= 1
        elif tag == gen_cases.IDLE:
            counts[f"entry {pointer} cycles"] += data
        elif tag == gen_cases.RESET:
            pointer = 0
        elif tag == gen_cases.LOST_RESET and idle_window:
            raise RuntimeError(f"the {case_name} case loses words in a reset, which the entry count cannot follow")
        elif tag == gen_cases.LOST_RESET:
            counts["lost resets"] += 1
            pointer = 0
        elif tag != gen_cases.END:
            counts[f"entry {pointer} cycles"] += 1

    # Split the transfers around the outputs
    # The model moves a transfer before the first output that needs it and after the last output that it
    # follows, so the transfers outside that span are those that the lanes cannot overlap.
    outputs = [index for index, (kind, _) in enumerate(case.model.events) if kind == "output"]
    first, last = (outputs[0], outputs[-1]) if outputs else (len(case.model.events), -1)
    for index, (kind, words) in enumerate(case.model.events):
        if kind == "moved" and (index < first or index > last):
            counts["register-bank words outside the outputs"] += words
        if kind in ("moved", "sent") and index > last:
            counts["transfer words after the outputs"] += words
        if kind == "descriptor" and index > last:
            counts["transfer descriptors after the outputs"] += 1

    counts["list fetches"] = (counts["macro-operation entries"] + MOP_SLOTS * counts["macro-operation runs"]
                              + counts["transfer entries"] + XFER_ENTRIES)
    counts["transfer captures per entry"] = math.ceil((counts["transfer entries"] + XFER_ENTRIES) / XFER_ENTRIES)
    counts["reader pushes per entry"] = math.ceil((counts["result packets"] + counts["sent words"])
                                                  / READER_ENTRIES)
    counts["local pushes per entry"] = math.ceil((counts["result packets"] + counts["sent words"]) / LOCAL_ENTRIES)
    return counts


# Work out the bound of each enable over the run and in the idle window
# An entry gate of the west input stage is not bounded in the idle window when the pointer rests on it there,
# or when the window has west words.
def enable_bounds(enable, counts):
    allowance = RESET_ALLOWANCE if enable["reset"] else START_ALLOWANCE
    bound = sum(counts[term] * cycles for term, cycles in enable["terms"]) + allowance
    idle_bound = IDLE_ALLOWANCE
    if "entry" in enable and (counts["idle words"] > 0 or enable["entry"] == counts["idle entry"]):
        idle_bound = -1
    return bound, idle_bound, allowance


def bench_text(case_name, counts):
    bounds = [enable_bounds(enable, counts) for enable in ENABLES]
    last = len(ENABLES) - 1

    def listed(values):
        return [f"    {value}{',' if index < last else ''}" for index, value in enumerate(values)]

    lines = [
        "// Clock-gate enables of the power bench",
        f"// Generated by scripts/power_bounds.py from the reference model's {case_name} case, do not edit",
        "`timescale 1ns/1ps",
        "",
        "package caqueta_dsp_power_bounds;",
        "",
        f"  localparam string CASE = \"{case_name}\";",
        f"  localparam int ENABLES = {len(ENABLES)};",
        "",
        "  // Model counts on the case",
    ]
    lines += [f"  //   {counts[name]} {name}" for name, _ in COUNTS]
    lines += ["", "  // Enables and the gates that they open"]
    lines += ["  localparam string NAMES [ENABLES] = '{"]
    lines += listed(f"\"{enable['enable']}\"" for enable in ENABLES)
    lines += ["  };", ""]
    lines += [f"  // {enable['gate']}: {enable['when']}" for enable in ENABLES]
    lines += ["  localparam string GATES [ENABLES] = '{"]
    lines += listed(f"\"{enable['gate']}\"" for enable in ENABLES)
    lines += ["  };", ""]
    lines += ["  // Open cycles over the case, counted down from the run's cycles where PER_RUN is set"]
    lines += ["  localparam bit PER_RUN [ENABLES] = '{"]
    lines += listed(int("entry" in enable) for enable in ENABLES)
    lines += ["  };", ""]
    lines += ["  localparam int BOUNDS [ENABLES] = '{"]
    for index, (enable, (bound, _, allowance)) in enumerate(zip(ENABLES, bounds)):
        formula = " + ".join(f"{cycles} x {counts[term]} {term}" for term, cycles in enable["terms"])
        formula = ("cycles + " if "entry" in enable else "") + formula.replace("+ -1 x", "- 1 x")
        lines.append(f"    {bound}{',' if index < last else ' '}  // {formula} + {allowance}")
    lines += ["  };", "", "  // Open cycles in the idle window, -1 where the enable may stay open"]
    lines += ["  localparam int IDLE_BOUNDS [ENABLES] = '{"]
    lines += listed(idle_bound for _, idle_bound, _ in bounds)
    lines += ["  };", "", "endpackage"]
    return "\n".join(lines) + "\n", bounds


def main():
    parser = argparse.ArgumentParser(description="Derive the bound of each clock-gate enable from the reference "
                                                 "model's counts on the workload, and write them for the power bench.")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tree", required=True, help="tree whose model and case file are read and whose enables "
                                                      "file is written, relative to the root")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--check", action="store_true", help="write nothing, and fail when the tree's file is out "
                                                             "of date")
    parser.add_argument("--patch", help="bench patch whose copy of the enables file must be up to date as well")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    try:
        counts = model_counts(args.tree, args.case, root)
    except (OSError, RuntimeError, AttributeError, ImportError) as error:
        print(f"FAIL power-bounds: {error}")
        return 1
    for name, meaning in COUNTS:
        print(f"power-bounds: {counts[name]:6d} {name} ({meaning})")
    text, bounds = bench_text(args.case, counts)
    for enable, (bound, idle_bound, _) in zip(ENABLES, bounds):
        total = f"the run's cycles less {-bound}" if "entry" in enable else str(bound)
        idle = f"{idle_bound} in the idle window" if idle_bound >= 0 else "not bounded in the idle window"
        print(f"power-bounds: {enable['enable']} at most {total} cycles, {idle}")

    # Compare with the tree's file and the patch's copy, or write the tree's file
    out = os.path.join(root, args.tree, ENABLES_FILE)
    if args.check:
        stale = []
        if not os.path.isfile(out) or open(out).read() != text:
            stale.append(os.path.join(args.tree, ENABLES_FILE))
        if args.patch:
            try:
                copy = patch_files(os.path.join(root, args.patch)).get(ENABLES_FILE)
            except (OSError, ValueError) as error:
                print(f"FAIL power-bounds: {error}")
                return 1
            if copy != text:
                stale.append(f"the copy in {args.patch}")
        if stale:
            verb = "are" if len(stale) > 1 else "is"
            print(f"FAIL power-bounds: {' and '.join(stale)} {verb} not what the model gives now; run the generator "
                  f"again")
            return 1
        where = f" and {args.patch}" if args.patch else ""
        print(f"PASS power-bounds: {args.tree}/{ENABLES_FILE}{where} hold the {len(ENABLES)} bounds that the model "
              f"gives")
        return 0
    with open(out, "w") as handle:
        handle.write(text)
    print(f"PASS power-bounds: {len(ENABLES)} bounds written to {args.tree}/{ENABLES_FILE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
