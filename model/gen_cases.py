#!/usr/bin/env python3
# Testbench case generator

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from caqueta_model import (  # noqa: E402
    CONFIG, MOP_END, MOP_LIST, SAMPLE, STATUS_REPLY, STATUS_REQUEST, XFER_END, XFER_LIST, Block,
    Datapath, ModelError, encode_arrive, encode_defa, encode_defb, encode_give, encode_pointer, encode_run,
    encode_send, encode_swap, encode_transfer, encode_wait, header, lane_output, lane_values, lane_word,
    store_round)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# Command tags of the case files
WORD = 0x10
IDLE = 0x20
DRAIN = 0x21
RESET = 0x30
CHAIN = 0x31
MARK = 0x32
LOST_RESET = 0x33
RESET_DONE = 0x34
END = 0x3F
OWN_WORD = 0x40
FORWARD_WORD = 0x50

# Flags of the case header
RANDOM_WEST = 1
RANDOM_EAST = 2
MEASURE_FIR = 4

MARK_LOAD_START, MARK_LOAD_END, MARK_IDLE_START, MARK_IDLE_END = range(4)

OWN_CHAIN = 5

# Unit input sources
MUL, SHF, ALU1, ALU2, OPERAND, PAR, ZERO = 0, 1, 2, 3, 4, 5, 6

# A reserved transfer entry, which the queue skips in one cycle
RESERVED_XFER = 7 << 28

# Skipped entries ahead of the last load of each load channel's tail round
# Each value lies inside the range, set by the bank arbitration, in which that load starts on its own channel and
# is granted its last word at least three cycles after the lower channels.
TAIL_DELAY = [0, 4, 4, 3, 2, 2, 1, 1]


class Case:
    def __init__(self, name, seed, flags=0, chain_id=OWN_CHAIN):
        self.name = name
        self.flags = flags
        self.initial_chain = chain_id
        self.model = Block(chain_id)
        self.rng = random.Random(seed)
        self.commands = []
        self.cycles = 40

    # West stream

    def word(self, sop, data):
        forwarded = self.model.west_word(sop, data)
        self.commands.append((WORD | int(sop) | (2 if forwarded else 0), data))
        self.cycles += 1

    def packet(self, ptype, address=0, payload=(), chain=None, length=None):
        chain = self.model.chain_id if chain is None else chain
        payload = list(payload)
        length = len(payload) if length is None else length
        self.word(1, header(chain, ptype, length, address))
        for data in payload:
            self.word(0, data)

    def samples(self, address, words):
        self.packet(SAMPLE, address, words)

    def stream_samples(self, address, words):
        # Run the model's queues after every word, so that a load behind too small an ARRIVE reads a word too early
        self.word(1, header(self.model.chain_id, SAMPLE, len(words), address))
        for data in words:
            self.word(0, data)
            self.model.run_queues()

    def config(self, index, values):
        self.packet(CONFIG, index, values)

    def params(self, coefficients):
        self.config(8, coefficients)

    def mop_list(self, entry, entries):
        self.packet(MOP_LIST, entry, entries)

    def xfer_list(self, entry, entries):
        self.packet(XFER_LIST, entry, entries)

    def start(self, mop=False, xfer=False, clear=False):
        self.config(0, [int(mop) | (int(xfer) << 1) | (int(clear) << 2)])

    def clear_credit(self):
        # Run the queues past the ARRIVE that the clear finishes, ahead of the next sample word
        self.config(0, [4])
        self.model.run_queues()

    def forward_packet(self, max_length=6, length=None):
        rng = self.rng
        ptype = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 11, 15])
        own = self.model.chain_id
        if ptype in (4, 6):
            chain = rng.randrange(16)
        else:
            chain = rng.choice([c for c in range(16) if c != own])
        if length is None:
            length = rng.randint(0, max_length)
        payload = [rng.getrandbits(64) for _ in range(length)]
        self.packet(ptype, rng.getrandbits(32), payload, chain=chain)

    # Bench control

    def idle(self, cycles):
        if cycles > 0:
            self.commands.append((IDLE, cycles))
            self.cycles += cycles

    def drain(self, idle=0):
        self.model.settle()
        self.commands.append((DRAIN, (len(self.model.own_words) << 32) | len(self.model.forward_words)))
        self.idle(idle)

    def status(self, settle_cycles=40):
        self.drain(settle_cycles)
        self.packet(STATUS_REQUEST)

    def expect_status(self, mop_busy=None, xfer_busy=None, owners=None, arrive_waiting=None, credit=None):
        word = self.model.status_word()
        if mop_busy is not None and (word & 1) != mop_busy:
            raise ModelError("%s: macro-operation queue busy bit is not %d" % (self.name, mop_busy))
        if xfer_busy is not None and (word >> 1 & 1) != xfer_busy:
            raise ModelError("%s: transfer queue busy bit is not %d" % (self.name, xfer_busy))
        if arrive_waiting is not None and (word >> 2 & 1) != arrive_waiting:
            raise ModelError("%s: ARRIVE wait bit is not %d" % (self.name, arrive_waiting))
        if credit is not None and (word >> 48) != credit:
            raise ModelError("%s: sample credit %d, not %d" % (self.name, word >> 48, credit))
        if owners is not None and (word >> 8 & 0xFF) != owners:
            raise ModelError("%s: owners 0x%02x, not 0x%02x" % (self.name, word >> 8 & 0xFF, owners))

    def reset(self, cycles=24):
        self.commands.append((RESET, cycles))
        self.model.reset()
        self.cycles += cycles + 20

    def lost_reset(self, delay, cycles, words, rows=(), addresses=()):
        """Hold e_ready low, offer words, and reset the block before any word leaves it.

        The words never reach the model. The reset clears every one that the
        block took, and the router drops the rest, which have no sop. Words
        that start the queues leave their work unfinished, so the rows and
        bank words that it may have written are forgotten.
        """
        self.commands.append((LOST_RESET, (delay << 32) | cycles))
        for sop, data in words:
            if sop and self.commands[-1][0] != LOST_RESET:
                raise ModelError("only the first lost word may have sop")
            self.commands.append((WORD | sop, data))
        self.commands.append((RESET_DONE, 0))
        self.forget(rows, addresses)
        self.cycles += delay + cycles + len(words) + 20

    def abort_reset(self, cycles, rows=(), addresses=()):
        """Reset the block while its queues run, and forget what they may have written."""
        self.commands.append((RESET, cycles))
        self.forget(rows, addresses)
        self.cycles += cycles + 20

    def forget(self, rows, addresses):
        model = self.model
        model.reset()
        model.macro_ops = [type(register)() for register in model.macro_ops]
        for row in rows:
            model.register_bank[row] = None
        for address in addresses:
            model.bank[address] = None

    def set_chain(self, chain_id):
        # Let every reply leave first, since a reply still in the block may carry either chain ID
        self.drain()
        self.commands.append((CHAIN, chain_id))
        self.model.chain_id = chain_id
        self.idle(6)

    def mark(self, index):
        self.commands.append((MARK, index))

    def add_cycles(self, cycles):
        self.cycles += cycles

    # Case file

    def write(self):
        self.drain()
        self.commands.append((END, 0))
        own = self.model.own_words
        forward = self.model.forward_words
        watchdog = 2 * self.cycles + 4 * (len(own) + len(forward)) + 2000
        lines = ["// generated by model/gen_cases.py, do not edit",
                 "// case %s: %d commands, %d own words, %d forwarded words"
                 % (self.name, len(self.commands), len(own), len(forward))]
        head = [(0xA0, len(self.commands)), (0xA1, len(own)), (0xA2, len(forward)),
                (0xA3, self.flags), (0xA4, watchdog), (0xA5, self.initial_chain)]
        body = head + self.commands
        body += [(OWN_WORD | sop, data) for sop, data in own]
        body += [(FORWARD_WORD | sop, data) for sop, data in forward]
        lines += ["%02x%016x" % (tag, data) for tag, data in body]
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("wrote %s: %d lines, %d own words, %d forwarded words, about %d cycles"
              % (os.path.relpath(path, ROOT), len(body), len(own), len(forward), self.cycles))


# Program builders

def fir_datapath(register, scale, shf_amount=0):
    return encode_defa(register, mul=(ALU1, PAR), alu1=(OPERAND, OPERAND), alu2=(MUL, ALU2),
                       alu1_fn=0, alu2_fn=0, store_src=3, scale=scale, acc_delay=4, store_delay=5,
                       par_delay=1, shf_amount=shf_amount)


def fir_pointers(register, ring_first, result_file, newest_on_a=True, par_start=0, par_step=1):
    newest = encode_pointer(ring_first, 3, 15, -1, 1)
    oldest = encode_pointer(ring_first, 3, 0, 1, 1)
    if newest_on_a:
        return encode_defb(register, newest, oldest, result=(result_file, 1, 0, 1),
                           par=(par_start, par_step), inner=8, release="b")
    return encode_defb(register, oldest, newest, result=(result_file, 1, 0, 1),
                       par=(par_start, par_step), inner=8, release="a")


def fir_transfers(groups, ring_first, result_file, sample_base, result_base, tag_base, late=False):
    """Transfer list of a sliding FIR, four outputs of each lane a group.

    The ring is loaded first. Each group then loads the half file that the
    ring released, stores, sends and hands back its half file of results.
    Every group has the same entries, so that the result packets keep one
    rhythm to the last. Normally a group loads its half file two groups ahead
    of its use. With late set, it loads it after its send, so that the lanes
    stall before every group's second output until the half file is swapped.
    """
    ahead = 5 if late else 6
    first_mask = ((1 << ahead) - 1) << (2 * ring_first)
    result_mask = 3 << (2 * result_file)
    entries = encode_transfer(True, 1, sample_base, stride=4, repeat=ahead, file=ring_first,
                              ring_first=ring_first, ring_files=3)
    entries += encode_swap(first_mask | result_mask)
    for k in range(groups):
        group = ahead + k
        half = group % 6
        load = encode_transfer(True, 1, sample_base + 4 * group, file=ring_first + half // 2, half=half % 2,
                               ring_first=ring_first, ring_files=3)
        load += encode_swap(1 << (2 * ring_first + half))
        results = encode_transfer(False, 1, result_base + 4 * k, file=result_file, half=k % 2,
                                  ring_first=result_file, ring_files=1)
        results += encode_send(tag_base + k, result_base + 4 * k, 4)
        results += encode_swap(1 << (2 * result_file + k % 2))
        entries += results + load if late else load + results
    return entries + XFER_END


def streamed_fir_transfers(groups, sample_base, result_base, tag_base, lead, paced=True):
    """Transfer list of a sliding FIR whose samples stream in after the queues start.

    Half file i of the stream goes to half file i mod 6 of the ring in files
    0 to 2, behind an ARRIVE that takes its four sample words from the
    credit, and is swapped at once. Group k's results are stored, sent and
    handed back right after the load of half file k + lead. A lead of 4 suits a modem slower
    than the lanes, since group k reads up to that half file. A lead of 5
    puts them just ahead of the load that refills the half file that group k
    releases, which is still a group ahead of its first use, so an ARRIVE that
    waits for the modem never holds back a result half file. The result half
    files of the last two groups are not swapped back, since no output needs
    them. With paced clear, one ARRIVE ahead of the first load takes every
    word of the stream instead.
    """
    result_steps = []
    for group in range(groups):
        steps = encode_transfer(False, 1, result_base + 4 * group, file=3, half=group % 2, ring_first=3,
                                ring_files=1)
        steps += encode_send(tag_base + group, result_base + 4 * group, 4)
        if group < groups - 2:
            steps += encode_swap(1 << (6 + group % 2))
        result_steps.append(steps)

    entries = encode_swap(0xC0)
    if not paced:
        entries += encode_arrive(4 * (groups + 4))
    for index in range(groups + 4):
        half = index % 6
        if paced:
            entries += encode_arrive(4)
        entries += encode_transfer(True, 1, sample_base + 4 * index, file=half // 2, half=half % 2, ring_first=0,
                                   ring_files=3)
        entries += encode_swap(1 << half)
        if 0 <= index - lead < groups:
            entries += result_steps[index - lead]
    for group in range(groups + 4 - lead, groups):
        entries += result_steps[group]
    return entries + XFER_END


def modem_stream(case, address, words, pace, quiet_words, burst=0):
    """Send sample words in packets of two to seven words at about pace cycles a word.

    The first burst words come with gaps of one to three cycles. After them,
    each gap brings the west edge back to the pace, give or take four cycles.
    From quiet_words on, one or two forwarded packets of other chains fill
    part of each gap.
    """
    rng = case.rng
    sent = 0
    elapsed = 0
    origin = 0
    while sent < len(words):
        length = min(rng.randint(2, 7), len(words) - sent)
        if sent < burst:
            length = min(length, burst - sent)
        case.stream_samples(address + sent, words[sent:sent + length])
        sent += length
        elapsed += length + 1
        if sent <= burst:
            gap = rng.randint(1, 3)
            origin = elapsed + gap
        else:
            gap = max(1, origin + pace * (sent - burst) + rng.randint(-4, 4) - elapsed)
        for _ in range(rng.randint(1, 2) if sent >= quiet_words else 0):
            if gap >= 4:
                forwarded = rng.randint(0, min(5, gap - 3))
                case.forward_packet(length=forwarded)
                elapsed += forwarded + 1
                gap -= forwarded + 1
        case.idle(gap)
        elapsed += gap


def fir_samples(rng, count, amplitude=12000):
    """Give lane words of four different test signals."""
    words = []
    for n in range(count):
        values = []
        for lane in range(4):
            tone = amplitude * 0.6 * math.sin(2 * math.pi * n * (lane + 1) / 23.0)
            values.append(max(-32768, min(32767, int(tone + rng.randint(-amplitude // 3, amplitude // 3)))))
        words.append(lane_word(values))
    return words


def lowpass_coefficients(rng):
    base = [-310, -520, 240, 1630, 3020, 4870, 6540, 7720]
    return [lane_word([c + rng.randint(-200, 200) * lane for lane in range(4)]) for c in base]


def find_delays(entry, inner, search_acc=False, search_par=False):
    """Give the datapath entry with the delays that define its result.

    The given parameter delay is tried first, then the smallest accumulation
    delay, and the largest store delay, which takes a whole accumulation.
    """
    given_par = (entry >> 54) & 3
    par_options = [given_par] + ([p for p in range(4) if p != given_par] if search_par else [])
    acc_options = range(16) if search_acc else [(entry >> 46) & 0xF]
    for par_delay in par_options:
        for acc_delay in acc_options:
            defined = None
            for store_delay in range(1, 16):
                trial = entry & ~((0xF << 46) | (0xF << 50) | (3 << 54))
                trial |= (acc_delay << 46) | (store_delay << 50) | (par_delay << 54)
                value = lane_output(Datapath(trial), inner, [3 + k for k in range(inner)],
                                    [5 + 2 * k for k in range(inner)], [7 + 3 * k for k in range(inner)])
                if value is not None:
                    defined = trial
            if defined is not None:
                return defined
    raise ModelError("no delays define the datapath %016x" % entry)


# Unit inputs of a DEFA entry, by unit name, side and bit position
UNIT_INPUTS = [("mul", 0, 0), ("mul", 1, 3), ("shf", 0, 6), ("shf", 1, 9),
               ("alu1", 0, 12), ("alu1", 1, 15), ("alu2", 0, 18), ("alu2", 1, 21)]
UNIT_SOURCE = {"mul": MUL, "shf": SHF, "alu1": ALU1, "alu2": ALU2}


def source_datapath(unit, side, code):
    """Give a DEFA entry whose stored unit takes the given source on one input.

    The other three units are fed from the operands and the parameters, so
    that each source code carries a different value. The shifter takes its
    amount from its b input whenever that input is tested. The delays and the
    scale are left to source_timing.
    """
    inputs = {"mul": [OPERAND, PAR], "shf": [OPERAND, ZERO], "alu1": [OPERAND, PAR], "alu2": [PAR, OPERAND]}
    options = dict(alu1_fn=1, alu2_fn=0, shf_fn=2, shf_amount=5)
    if unit == "alu2":
        options["alu2_fn"] = 1
    if unit == "shf":
        options["shf_amount"] = 3

    # Set the tested input and give the other input of the unit a value of its own
    inputs[unit][side] = code
    inputs[unit][1 - side] = PAR if code == OPERAND else OPERAND
    if unit == "shf" and side == 1:
        options["shf_var"] = 1
    if unit == "shf" and side == 0:
        inputs[unit][1] = ZERO
    return encode_defa(0, mul=tuple(inputs["mul"]), shf=tuple(inputs["shf"]), alu1=tuple(inputs["alu1"]),
                       alu2=tuple(inputs["alu2"]), store_src=UNIT_SOURCE[unit], **options)


def stored_values(entry, operands_a, operands_b, parameters, scale=None):
    """Give the four lane values of one output, or None where one is not defined.

    The values are rounded and saturated by the entry's scale, or by the given
    scale, and they are the raw 40-bit values for a scale of -1.
    """
    datapath = Datapath(entry)
    scale = datapath.scale if scale is None else scale
    inner = len(operands_a)
    results = []
    for lane in range(4):
        value = lane_output(datapath, inner, [lane_values(w)[lane] for w in operands_a],
                            [lane_values(w)[lane] for w in operands_b],
                            [lane_values(w)[lane] for w in parameters])
        if value is not None and scale >= 0:
            value = store_round(value, scale)
        results.append(value)
    return results


def told_apart(entry, shift, code, operands_a, operands_b, parameters, scale=None):
    """Count the lanes in which each other defined code gives another value.

    Codes 6 and 7 both select zero, so they are not compared with each other.
    """
    own = stored_values(entry, operands_a, operands_b, parameters, scale)
    counts = {}
    for other in range(8):
        if other == code or (other >= ZERO and code >= ZERO):
            continue
        values = stored_values((entry & ~(7 << shift)) | (other << shift), operands_a, operands_b, parameters,
                               scale)
        if None not in values:
            counts[other] = sum(1 for mine, theirs in zip(own, values) if mine != theirs)
    return own, counts


def source_timing(entry, shift, code, chained, operands_a, operands_b, parameters):
    """Give the entry with the delays and the scale that tell its source from the most other codes.

    The delays are chosen on the 40-bit values first, then the scale on the
    stored results. It also gives the number of lanes told apart for each
    other code.
    """
    delay_bits = (0xF << 46) | (0xF << 50) | (3 << 54) | (0x1F << 41)
    best = None
    for par_delay in range(4):
        for acc_delay in range(4) if chained else [0]:
            for store_delay in range(1, 5):
                trial = (entry & ~delay_bits) | (acc_delay << 46) | (store_delay << 50) | (par_delay << 54)
                own, counts = told_apart(trial, shift, code, operands_a, operands_b, parameters, -1)
                if None in own:
                    continue
                key = (len(counts), sum(counts.values()))
                if best is None or key > best[0]:
                    best = (key, trial)
    if best is None:
        raise ModelError("no delays define the datapath %016x" % entry)
    entry = best[1]
    best = None
    for scale in [0, 4, 8, 12, 16, 20, 24, 28, 31, 2, 6, 10, 14, 18, 22, 26, 30]:
        trial = entry | (scale << 41)
        own, counts = told_apart(trial, shift, code, operands_a, operands_b, parameters)
        unsaturated = sum(1 for value in own if -32768 < value < 32767)
        key = (sum(1 for lanes in counts.values() if lanes), sum(counts.values()), unsaturated)
        if best is None or key > best[0]:
            best = (key, trial, counts)
    return best[1], best[2]


# Cases

def case_workload():
    case = Case("workload", 101, flags=MEASURE_FIR)
    rng = case.rng
    groups = 24
    samples = fir_samples(rng, 4 * (groups + 4))
    case.idle(4)

    case.params(lowpass_coefficients(rng))
    case.config(1, [0x10, 0x20])
    case.mop_list(0x10, [fir_datapath(0, 15), fir_pointers(0, 0, 3), encode_run(0, 4 * groups), encode_give(0xFF),
                         MOP_END])
    # Store each group's results ahead of the next load, so that no ARRIVE holds back a result half file
    case.xfer_list(0x20, streamed_fir_transfers(groups, 0, 512, 0x100, lead=5))
    case.forward_packet(4)
    case.drain(16)

    # Start both queues, then stream every sample as a modem delivers them
    # The modem has the ring's first 24 words buffered by then, and keeps seven cycles a word after them.
    # Forwarded traffic starts at word 48, after the first result packet, which opens the throughput window.
    case.mark(MARK_LOAD_START)
    case.start(mop=True, xfer=True)
    modem_stream(case, 0, samples, 7, quiet_words=48, burst=24)
    case.add_cycles(8 * 4 * groups)

    # Confirm both queues are empty, then leave the link quiet
    case.drain()
    case.mark(MARK_LOAD_END)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    case.drain()
    case.mark(MARK_IDLE_START)
    case.idle(450)
    case.mark(MARK_IDLE_END)
    return case


def case_backpressure(seed):
    case = Case("backpressure_%d" % seed, 200 + seed, flags=RANDOM_WEST | RANDOM_EAST)
    rng = case.rng
    groups = 8
    samples = fir_samples(rng, 4 * (groups + 6), 9000)
    case.idle(4)

    for _ in range(6):
        case.forward_packet(12)
    case.params(lowpass_coefficients(rng))
    case.mop_list(0, [fir_datapath(1, 14), fir_pointers(1, 0, 3), encode_run(1, 4 * groups), MOP_END])
    transfers = fir_transfers(groups, 0, 3, 64, 256, 0x200)
    # Send the whole sample region as one long packet after the FIR
    transfers = transfers[:-1] + encode_send(0x2FF, 64, 48) + XFER_END
    case.xfer_list(0, transfers)
    case.samples(64, samples)
    case.forward_packet(20, 20)
    case.drain(20)

    # Mix forwarded packets with sample packets under random gaps
    # The sample packets go to words 700 to 904, which no load reads, so they need no ARRIVE. The status word
    # then shows that the link counted each of their words once.
    case.start(mop=True, xfer=True)
    for _ in range(40):
        if rng.random() < 0.3:
            case.samples(700 + rng.randrange(200), [rng.getrandbits(64) for _ in range(rng.randint(1, 6))])
        else:
            case.forward_packet(24)
    case.add_cycles(8 * 4 * groups * 2)
    case.status(60)
    case.expect_status(mop_busy=0, xfer_busy=0)
    for _ in range(10):
        case.forward_packet(8)
    case.status(20)
    return case


def case_fir_extremes():
    case = Case("fir_extremes", 301)
    rng = case.rng
    case.idle(4)

    # Build 24 samples of full-scale pairs in each lane
    patterns = [
        lambda n: -32768,
        lambda n: 32767,
        lambda n: -32768 if (n // 3) % 2 else 32767,
        lambda n: 20000 if n % 5 else -32768,
    ]
    samples = [lane_word([patterns[lane](n) for lane in range(4)]) for n in range(24)]
    coefficients = [lane_word(v) for v in [
        (16384, -32768, 32767, 16384), (-32768, -32768, -32768, 16384), (32767, 32767, -32768, 16384),
        (16384, -1, 1, 16384), (-32768, 32767, 16384, -32768), (32767, -32768, -32768, 32767),
        (-32768, 16384, 32767, -16384), (16384, 32767, -32768, 32767)]]
    case.params(coefficients)

    # Run the same eight outputs at several scales, each from its own register
    pointers_entry = fir_pointers(0, 0, 3)
    no_release = pointers_entry & ~(3 << 54)
    mop = []
    scales = [0, 1, 15, 16, 31, 18]
    for index, scale in enumerate(scales):
        register = index % 4
        mop += [fir_datapath(register, scale), (no_release & ~(3 << 58)) | (register << 58),
                encode_run(register, 8)]
    mop += [encode_give(0xFF), MOP_END]
    case.mop_list(0, mop)

    xfer = encode_transfer(True, 0, 0, stride=8, repeat=3, file=0, ring_first=0, ring_files=3)
    xfer += encode_swap(0xFF)
    for index in range(len(scales)):
        xfer += encode_wait(0xC0)
        xfer += encode_transfer(False, 0, 256 + 8 * index, file=3, ring_first=3, ring_files=1)
        xfer += encode_send(0x400 + index, 256 + 8 * index, 8)
        if index < len(scales) - 1:
            xfer += encode_swap(0xC0)
    xfer += encode_wait(0x3F) + XFER_END
    case.xfer_list(0, xfer)
    case.samples(0, samples)
    case.drain(16)

    case.start(mop=True, xfer=True)
    case.add_cycles(len(scales) * 120)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    return case


def case_ring_laps():
    case = Case("ring_laps", 401)
    rng = case.rng
    groups = 16
    samples = fir_samples(rng, 4 * (groups + 6), 10000)
    case.idle(4)

    coefficients = [lane_word([rng.randint(-9000, 9000) for _ in range(4)]) for _ in range(8)]
    case.params(coefficients)
    case.mop_list(40, [fir_datapath(2, 16), fir_pointers(2, 1, 0, newest_on_a=False, par_start=7, par_step=-1),
                       encode_run(2, 4 * groups), MOP_END])
    case.xfer_list(100, fir_transfers(groups, 1, 0, 300, 600, 0x500, late=True))
    case.config(1, [40, 100])
    case.samples(300, samples)
    case.drain(16)

    case.start(mop=True, xfer=True)
    case.add_cycles(8 * 4 * groups + 100)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0)

    # Give back the half files that the ring still holds
    case.mop_list(8, [encode_give(0xFF), MOP_END])
    case.config(1, [8])
    case.start(mop=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Release by pointer A with restart steps that pass two to four half files, across the end of the ring
    rounds = [
        # ring first, files, start, restart, inner, result half, outputs, owners left
        (0, 2, 12, 8, 4, 6, 2, 0x40),
        (0, 2, 13, 7, 4, 6, 2, 0x44),
        (1, 3, 21, 11, 6, 0, 2, 0x41),
        (0, 4, 29, 15, 8, 6, 2, 0x40),
        (0, 4, 13, 15, 4, 7, 1, 0x87),
        (0, 4, 17, 15, 4, 0, 1, 0x0F),
        (0, 4, 21, 15, 4, 1, 1, 0x1E),
        (0, 4, 25, 15, 4, 2, 1, 0x3C),
    ]
    for index, (first, files, start, restart, inner, result_half, outputs, owners) in enumerate(rounds):
        release_round(case, index, first, files, start, restart, inner, result_half, outputs, owners)

    # Release through pointer B, then pointer A, across half files 2 to 7 and then 0 to 5 of a four-file ring
    for index, (register, release, result_file) in enumerate(((1, "b", 0), (0, "a", 0), (3, "b", 3), (2, "a", 3))):
        wide_ring_round(case, index, register, release, result_file)
    return case


def release_round(case, index, first, files, start, restart, inner, result_half, outputs, owners):
    """Run outputs of a symmetric FIR whose pointer A releases, and check the half files left.

    Pointer A reads the oldest sample of the window forwards, and pointer B
    the newest backwards. The compute side first owns the whole ring and the
    result half file, and keeps the given half files after the outputs.
    """
    rng = case.rng
    ring_mask = ((1 << (2 * files)) - 1) << (2 * first)
    sample_base = 700
    result_base = 960 + 4 * index
    case.samples(sample_base, fir_samples(rng, 8 * files, 15000))

    # Load the ring, hand it over and wait for the compute side to give everything back
    xfer = encode_transfer(True, 0, sample_base, stride=8, repeat=files, file=first, ring_first=first,
                           ring_files=files)
    xfer += encode_swap(ring_mask | (1 << result_half))
    xfer += encode_wait(0xFF)
    xfer += encode_transfer(False, 1, result_base, file=result_half // 2, half=result_half % 2,
                            ring_first=0, ring_files=4)
    xfer += encode_send(0x580 + index, result_base, outputs)
    case.xfer_list(0, xfer + XFER_END)

    oldest = encode_pointer(first, files, start, 1, restart)
    newest = encode_pointer(first, files, (start + inner - 1) % (8 * files), -1, restart)
    pointers = encode_defb(3, oldest, newest, result=(result_half // 2, 1, 4 * (result_half % 2), 1),
                           par=(0, 1), inner=inner, release="a")
    case.mop_list(0, [fir_datapath(3, 15), pointers, encode_run(3, outputs), MOP_END])
    case.config(1, [0, 0])
    case.start(mop=True, xfer=True)
    case.status(60)
    case.expect_status(mop_busy=0, xfer_busy=1, owners=owners)

    # Give the rest back, so that the results leave
    case.mop_list(8, [encode_give(0xFF), MOP_END])
    case.config(1, [8])
    case.start(mop=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def wide_ring_round(case, index, register, release, result_file):
    """Copy 24 positions of a four-file ring into the result file, releasing through the given pointer.

    The samples fill the three files other than the result file, which is
    file 0 or file 3. Both operand pointers read one position an output with
    a restart step of +1, so the release pointer's start passes every half
    file of the sample files, as only a ring of four files from file 0 lets it
    do for half files 6 and 7. The results fill the two half files of the
    result file in turn, and the list stores, sends and swaps back each one as
    it fills. Each sample half file is reloaded with new samples and swapped
    back as soon as it is handed back, before the list waits for the results
    of the outputs that follow. A half file handed back too early is
    therefore reloaded under outputs that still read it or is never handed
    over again, and one that is never handed back stops the list.
    """
    rng = case.rng
    sample_base = 400 + 48 * index
    result_base = 600 + 24 * index
    first_sample_file = 1 if result_file == 0 else 0
    case.samples(sample_base, fir_samples(rng, 48, 15000))
    ring = dict(ring_first=0, ring_files=4)

    # Load the sample files and hand over the whole bank
    xfer = encode_transfer(True, 0, sample_base, stride=8, repeat=3, file=first_sample_file, **ring)
    xfer += encode_swap(0xFF)
    for group in range(6):
        sample_half = 2 * first_sample_file + group
        result_half = 2 * result_file + group % 2
        xfer += encode_transfer(True, 1, sample_base + 24 + 4 * group, file=sample_half // 2, half=sample_half % 2,
                                **ring)
        xfer += encode_swap(1 << sample_half)
        xfer += encode_wait(1 << result_half)
        xfer += encode_transfer(False, 1, result_base + 4 * group, file=result_file, half=group % 2, **ring)
        xfer += encode_send(0x5C0 + 8 * index + group, result_base + 4 * group, 4)
        if group < 4:
            xfer += encode_swap(1 << result_half)
    case.xfer_list(0, xfer + XFER_END)

    # Copy one position an output
    copy = find_delays(encode_defa(register, alu1=(OPERAND, ZERO), alu1_fn=2, store_src=2), 1)
    operand = encode_pointer(0, 4, 8 * first_sample_file, 0, 1)
    pointers = encode_defb(register, operand, operand, result=(result_file, 1, 0, 1), inner=1, release=release)
    case.mop_list(0, [copy, pointers, encode_run(register, 24), MOP_END])
    case.config(1, [0, 0])
    case.start(mop=True, xfer=True)
    case.status(60)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0x3F << (2 * first_sample_file))

    # Give the reloaded half files back
    case.mop_list(8, [encode_give(0xFF), MOP_END])
    case.config(1, [8])
    case.start(mop=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def case_contention():
    case = Case("contention", 501)
    rng = case.rng
    case.idle(4)

    # Run the same traffic on banks 0 and 1 below address 512, then above it on banks 0 and 1 and on banks 2 and 3
    for index, (base, stray) in enumerate(((0, 900), (512, 400), (514, 400))):
        contention_round(case, base, stray, 0x600 + 0x100 * index)

    # Let each load channel in turn finish last, with a fenced store of the row that it writes last
    for channel in range(8):
        load_tail_round(case, channel, 0x900 + channel)
    return case


def contention_round(case, base, stray, tag):
    """Keep eight loads and four stores in flight on two banks from the given base address.

    The rows repeat every 32 words, so that repeated loads write equal values.
    Sample packets go to the stray address onwards meanwhile.
    """
    rng = case.rng
    pattern_low = [rng.getrandbits(64) for _ in range(32)]
    pattern_high = [rng.getrandbits(64) for _ in range(32)]
    words = [pattern_low[i % 32] for i in range(128)] + [pattern_high[i % 32] for i in range(128)]
    words += [rng.getrandbits(64) for _ in range(128)]
    case.samples(base, words)
    for _ in range(3):
        case.forward_packet(4)

    def half_rows(load, pair, address, repeat, stride=4):
        return encode_transfer(load, 3, base + address, stride=stride, repeat=repeat, pair=pair)

    # Fill the rows once, then keep the channels busy
    xfer = half_rows(True, 0, 0, 8) + half_rows(True, 1, 128, 8) + encode_wait(0)
    for round_index in range(4):
        store_base = 256 + 32 * round_index
        xfer += half_rows(True, 0, 32 * (round_index % 2), 12)
        xfer += half_rows(False, round_index % 2, store_base, 4, stride=8)
        xfer += half_rows(True, 1, 128 + 32 * (round_index % 2), 12)
        xfer += half_rows(False, 1 - round_index % 2, store_base + 4, 4, stride=8)
        xfer += half_rows(True, round_index % 2, 128 * (round_index % 2) + 64, 8)
        xfer += encode_send(tag, base + store_base, 32)
        row_base = base + 400 + 16 * round_index
        xfer += encode_transfer(False, 2, row_base, stride=4, repeat=4, entry=2 * round_index)
        xfer += encode_send(tag + 1, row_base, 16)
        tag += 2
    xfer += encode_send(tag | 0xFF, base, 300)
    xfer += XFER_END
    case.xfer_list(0, xfer)
    case.drain(16)

    # Stream samples and forwarded packets while the channels contend
    # The samples go to stray words that no load reads, so they need no ARRIVE. They take their banks ahead of
    # every channel, which must still finish.
    case.start(xfer=True)
    for index in range(60):
        if index % 3 == 0:
            case.samples(stray + 4 * rng.randrange(20), [rng.getrandbits(64) for _ in range(rng.randint(1, 4))])
        else:
            case.forward_packet(6)
        case.idle(rng.randint(0, 4))
    case.add_cycles(1200)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0)


def load_tail_round(case, channel, tag):
    """Fence the load of the given channel and store at once the row that its last word writes.

    Loads of file 1 on the lower channels keep them requesting while the last
    load, a full file of new words for file 0, starts on the given channel.
    Skipped entries and the bank contention of the lower loads hold it back,
    so that its last word is granted at least three cycles after theirs. A
    WAIT 0 then fences it, and a full-row store of entry 7 reads row 7, which
    that last word writes, as its first word. The store reads the row two
    cycles after the WAIT finishes, so a channel that drops its busy flag at
    its last grant, three cycles before the word is in the register bank,
    lets the store read the old row.
    """
    rng = case.rng
    base = 640 + 32 * channel
    case.samples(base, [rng.getrandbits(64) for _ in range(16)])

    # Keep the lower channels requesting, then start the last load on the given channel
    xfer = []
    if channel:
        xfer += encode_transfer(True, 0, base, repeat=channel, file=1, ring_first=1, ring_files=1)
    xfer += [RESERVED_XFER] * TAIL_DELAY[channel]
    xfer += encode_transfer(True, 0, base + 8, file=0, ring_first=0, ring_files=1)
    xfer += encode_wait(0)
    xfer += encode_transfer(False, 2, base + 16, entry=7)
    xfer += encode_send(tag, base + 16, 4) + XFER_END
    case.xfer_list(0, xfer)
    case.config(2, [0])
    case.start(xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def batch_transfers(operand_address, phases, store_base, tag_base, swap_mask=0xFF, slow_start=False):
    """Transfer list that lets the compute side run in phases on files 2 and 3."""
    xfer = []
    if slow_start:
        # Keep the lanes waiting for their half files while 128 row loads run
        xfer += encode_transfer(True, 2, operand_address, stride=0, repeat=128, entry=0) + encode_wait(0)
    xfer += encode_transfer(True, 0, operand_address, stride=8, repeat=4, file=0, ring_first=0, ring_files=4)
    xfer += encode_swap(swap_mask)
    for phase in range(phases):
        xfer += encode_wait(0xF0)
        xfer += encode_transfer(False, 0, store_base + 16 * phase, stride=8, repeat=2, file=2,
                                ring_first=2, ring_files=2)
        xfer += encode_send(tag_base + phase, store_base + 16 * phase, 16)
        if phase < phases - 1:
            xfer += encode_swap(0xF0)
    return xfer + encode_wait(0xFF) + XFER_END


def case_mop_runs():
    case = Case("mop_runs", 601)
    rng = case.rng
    case.idle(4)

    rows = [lane_word([rng.randint(-3000, 3000) for _ in range(4)]) for _ in range(32)]
    case.samples(0, rows)
    case.params([lane_word([rng.randint(-400, 400) for _ in range(4)]) for _ in range(8)])

    # A multiply-accumulate over a window of the operand files
    mac = encode_defa(0, mul=(OPERAND, OPERAND), alu2=(MUL, ALU2), alu2_fn=0, store_src=3, scale=2)
    mac = find_delays(mac, 3, search_acc=True)
    # A difference with parameter offset, one iteration
    diff = encode_defa(1, alu1=(OPERAND, OPERAND), alu1_fn=1, alu2=(ALU1, PAR), alu2_fn=0,
                       store_src=3, par_delay=1)
    diff = find_delays(diff, 1)
    # A running maximum over four iterations
    peak = encode_defa(2, alu2=(OPERAND, ALU2), alu2_fn=4, store_src=3)
    peak = find_delays(peak, 4, search_acc=True)

    def operand(first, files, start, step, restart):
        return encode_pointer(first, files, start, step, restart)

    mop = [
        mac, encode_defb(0, operand(0, 1, 0, 1, 1), operand(1, 1, 7, -1, -1), result=(2, 2, 0, 1),
                         par=(2, 1), inner=3),
        diff, encode_defb(1, operand(0, 2, 3, 0, 5), operand(0, 2, 12, 0, -3), result=(2, 2, 5, 1),
                          par=(6, 0), inner=1),
        peak, encode_defb(2, operand(1, 1, 2, 1, 2), operand(0, 1, 0, 0, 0), result=(2, 2, 10, 1),
                          par=(0, 0), inner=4),
        # Phase 0: loop runs, stored registers continue where they stopped
        encode_run(0, 2), encode_run(1, 3), encode_run(0, 1), encode_run(2, 2),
        encode_run(1, 0), encode_run(1, 1, load=False),
        (7 << 60) | 0x123, encode_run(2, 0, load=False),
        encode_give(0xF0),
        # Phase 1: discrete runs, restore and a redefined register
        encode_run(0, 5, discrete=True, restore=True),
        encode_run(0, 0, load=False, discrete=True),
        encode_run(0, 0, load=False),
        encode_defb(1, operand(0, 2, 9, 1, -2), operand(1, 1, 6, -1, 3), result=(2, 2, 4, 1),
                    par=(1, -1), inner=1),
        encode_run(1, 4, discrete=True),
        encode_run(1, 0, load=False, discrete=True),
        encode_run(1, 0, load=False, restore=True),
        encode_run(2, 1, restore=True, discrete=True),
        encode_give(0xF0),
        # Phase 2: a result step of three and a step of zero
        encode_defb(3, operand(0, 2, 1, 1, 3), operand(0, 2, 14, -1, -2), result=(2, 2, 0, 3),
                    par=(7, 1), inner=3),
        (mac & ~(3 << 58)) | (3 << 58),
        encode_run(3, 5),
        encode_defb(1, operand(0, 2, 4, 0, 1), operand(1, 1, 0, 0, 1), result=(3, 1, 7, 0),
                    par=(4, 0), inner=1),
        encode_run(1, 3),
        encode_give(0xFF), MOP_END,
    ]
    case.mop_list(8, mop)
    case.config(1, [8])
    case.xfer_list(0, batch_transfers(0, 3, 128, 0x700, slow_start=True))
    case.drain(16)

    case.start(mop=True, xfer=True)
    case.add_cycles(600)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # A RUN of a counter left at zero issues nothing, and the queue goes on
    case.mop_list(0, [encode_run(0, 0, load=False), encode_give(0xFF), MOP_END])
    case.config(1, [0])
    case.start(mop=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # The lanes own their result half file early and wait for the operand half file
    case.samples(200, [lane_word([rng.randint(-30000, 30000) for _ in range(4)]) for _ in range(4)])
    copy = find_delays(encode_defa(2, alu1=(OPERAND, ZERO), alu1_fn=2, store_src=2), 1)
    case.mop_list(20, [copy, encode_defb(2, encode_pointer(1, 1, 0, 1, 1), encode_pointer(1, 1, 0, 1, 1),
                                         result=(0, 1, 0, 1), inner=1), encode_run(2, 4), encode_give(0xFF), MOP_END])
    late = encode_swap(0x01) + encode_transfer(True, 3, 0, stride=0, repeat=128, pair=1) + encode_wait(0)
    late += encode_transfer(True, 1, 200, file=1, half=0, ring_first=0, ring_files=4) + encode_swap(0x04)
    late += encode_wait(0x05) + encode_transfer(False, 1, 220, file=0, half=0, ring_first=0, ring_files=4)
    late += encode_send(0x7A0, 220, 4) + XFER_END
    case.xfer_list(100, late)
    case.config(1, [20, 100])
    case.start(mop=True, xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # The first output waits for its operand half file while the second output's half file is already owned
    case.samples(240, [lane_word([rng.randint(-30000, 30000) for _ in range(4)]) for _ in range(4)])
    case.mop_list(40, [copy, encode_defb(2, encode_pointer(1, 1, 3, 1, 1), encode_pointer(1, 1, 3, 1, 1),
                                         result=(0, 1, 0, 1), inner=1), encode_run(2, 2), encode_give(0xFF), MOP_END])
    first = encode_swap(0x09) + encode_transfer(True, 3, 0, stride=0, repeat=128, pair=1) + encode_wait(0)
    first += encode_transfer(True, 1, 240, file=1, half=0, ring_first=0, ring_files=4) + encode_swap(0x04)
    first += encode_wait(0x0D) + encode_transfer(False, 1, 230, file=0, half=0, ring_first=0, ring_files=4)
    first += encode_send(0x7A1, 230, 2) + XFER_END
    case.xfer_list(140, first)
    case.config(1, [40, 140])
    case.start(mop=True, xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    mop_runs_counters(case)
    return case


def mop_runs_counters(case):
    """Run all four registers with loaded and continued loop counters.

    Each register copies the entry of file 0 that its pointer A reads into
    entry r of file 3, with a result step of 0 and a restart step of +1. Its
    row therefore shows how many outputs it has issued in all, and the status
    word counts the outputs of every register.
    """
    rng = case.rng
    case.samples(300, [lane_word([rng.randint(-30000, 30000) for _ in range(4)]) for _ in range(8)])

    # Define the four registers, each from its own entry of file 0
    mop = []
    for register in range(4):
        copy = find_delays(encode_defa(register, alu1=(OPERAND, ZERO), alu1_fn=2, store_src=2), 1)
        operand = encode_pointer(0, 1, 2 * register, 0, 1)
        mop += [copy, encode_defb(register, operand, operand, result=(3, 1, register, 0), inner=1)]

    # Load every counter with its own count, and follow a loaded RUN of register 2 with continued runs of 3
    mop += [
        encode_run(0, 2),
        encode_run(1, 3, discrete=True),
        encode_run(2, 6, discrete=True),
        encode_run(3, 4, discrete=True),
        encode_run(3, 0, load=False, discrete=True),
        encode_run(3, 0, load=False),
        encode_run(1, 0, load=False),
        encode_run(2, 1),
        encode_run(3, 3, discrete=True),
        encode_run(3, 0, load=False, discrete=True),
        encode_run(2, 0, load=False),
        encode_run(3, 0, load=False),
        encode_run(0, 0, load=False),
        encode_give(0xFF), MOP_END,
    ]
    case.mop_list(60, mop)

    # Store and send the four rows once the GIVE has handed back 3L
    xfer = encode_transfer(True, 0, 300, file=0, ring_first=0, ring_files=4) + encode_swap(0x43)
    xfer += encode_wait(0x40) + encode_transfer(False, 1, 320, file=3, half=0, ring_first=0, ring_files=4)
    xfer += encode_send(0x7A2, 320, 4) + XFER_END
    case.xfer_list(180, xfer)
    case.config(1, [60, 180])
    case.start(mop=True, xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def case_transfer_shapes():
    case = Case("transfer_shapes", 701)
    rng = case.rng
    case.idle(4)

    case.samples(0, [rng.getrandbits(64) for _ in range(128)])
    case.samples(1020, [rng.getrandbits(64) for _ in range(8)])
    case.samples(400, [rng.getrandbits(64) for _ in range(2)])

    xfer = []
    # Loads of every shape with repeat and stride, wrapping in their rings
    xfer += encode_transfer(True, 0, 0, stride=8, repeat=3, file=2, ring_first=0, ring_files=4)
    xfer += encode_transfer(True, 0, 1020, stride=0, repeat=1, file=1, ring_first=0, ring_files=4)
    xfer += encode_wait(0)
    xfer += encode_transfer(True, 1, 40, stride=12, repeat=3, file=2, half=1, ring_first=1, ring_files=2)
    xfer += encode_wait(0)
    xfer += encode_transfer(True, 2, 64, stride=5, repeat=4, entry=5)
    xfer += encode_wait(0)
    xfer += encode_transfer(True, 3, 90, stride=2, repeat=3, entry=6, pair=1)
    xfer += encode_transfer(True, 3, 100, stride=3, repeat=2, entry=2, pair=0)
    xfer += encode_wait(0)
    # Stores of every shape to a separate region
    xfer += encode_transfer(False, 0, 200, stride=8, repeat=4, file=0, ring_first=0, ring_files=4)
    xfer += encode_transfer(False, 1, 236, stride=4, repeat=3, file=3, half=1, ring_first=2, ring_files=2)
    xfer += encode_transfer(False, 2, 300, stride=4, repeat=8, entry=3)
    xfer += encode_transfer(False, 3, 332, stride=2, repeat=8, entry=1, pair=1)
    xfer += encode_send(0x801, 200, 32)
    xfer += encode_send(0x802, 236, 12)
    xfer += encode_send(0x803, 300, 48)
    # Repeat a half row 256 times, skip reserved entries, and wrap a store across address 1023
    xfer += encode_transfer(True, 3, 400, stride=0, repeat=256, entry=0, pair=0)
    xfer += [(7 << 28) | 0x55, (15 << 28) | 0xAA]
    xfer += encode_wait(0)
    xfer += encode_transfer(False, 3, 1022, stride=512, repeat=2, entry=0, pair=0)
    xfer += encode_send(0x804, 1020, 8)
    xfer += encode_send(0x805, 510, 2)
    xfer += encode_send(0x807, 1023, 1)
    xfer += XFER_END
    case.xfer_list(4, xfer)
    case.config(2, [4])
    case.drain(16)
    case.start(xfer=True)
    case.add_cycles(900)
    case.status(40)
    case.expect_status(xfer_busy=0)

    # Each transfer waits for the one half file of the compute side that it touches
    blocked = [
        (0x08, encode_transfer(True, 0, 0, file=1, ring_first=0, ring_files=4)),
        (0x10, encode_transfer(True, 0, 8, file=2, ring_first=1, ring_files=3)),
        (0x40, encode_transfer(True, 1, 16, stride=4, repeat=2, file=2, half=1, ring_first=2, ring_files=2)),
        (0x80, encode_transfer(True, 2, 24, entry=5)),
        (0x40, encode_transfer(True, 3, 32, entry=2, pair=1)),
        (0x40, encode_transfer(False, 0, 700, file=3, ring_first=0, ring_files=4)),
        (0x01, encode_transfer(False, 1, 708, file=0, half=0, ring_first=0, ring_files=4)),
        (0x04, encode_transfer(False, 2, 712, entry=1)),
        (0x01, encode_transfer(False, 3, 716, stride=2, repeat=3, entry=6, pair=0)),
    ]
    xfer = []
    for mask, transfer in blocked:
        xfer += encode_swap(mask) + transfer + encode_wait(0)
    xfer += encode_send(0x806, 700, 22) + XFER_END
    case.xfer_list(200, xfer)
    case.mop_list(100, [encode_give(0xFF), MOP_END])
    case.config(1, [100, 200])
    case.start(xfer=True)
    for index, (mask, _) in enumerate(blocked):
        case.status(30)
        case.expect_status(mop_busy=0, xfer_busy=1, owners=mask)
        # Start the waiting transfer queue once more, which it ignores
        if index == 0:
            case.start(xfer=True)
        case.start(mop=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Load every row of every file through each bank, with new values each time, and store them back
    xfer = []
    for offset in range(4):
        source = 512 + 41 * offset
        target = 863 + 39 * offset
        case.samples(source, [rng.getrandbits(64) for _ in range(32)])
        xfer += encode_transfer(True, 0, source, stride=8, repeat=4, file=0, ring_first=0, ring_files=4)
        xfer += encode_wait(0)
        xfer += encode_transfer(False, 0, target, stride=8, repeat=4, file=0, ring_first=0, ring_files=4)
        xfer += encode_send(0x810 + offset, target, 32)
    case.xfer_list(0, xfer + XFER_END)
    case.config(2, [0])
    case.start(xfer=True)
    case.add_cycles(400)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    return case


def case_packets():
    case = Case("packets", 801)
    rng = case.rng

    # Words without sop after reset are dropped
    for _ in range(3):
        case.word(0, rng.getrandbits(64))
    case.forward_packet(length=3)
    case.word(0, rng.getrandbits(64))

    # Configuration for other chains passes, for this one it is applied
    case.packet(CONFIG, 8, [rng.getrandbits(64) for _ in range(8)], chain=OWN_CHAIN + 1)
    case.config(6, [0x1111, 0x2222] + [lane_word([100 * i + lane for lane in range(4)]) for i in range(1, 7)])
    case.config(20, [0x7, 0x3])
    case.config(0x80, [0x3, 0x55])
    case.packet(CONFIG, 14, [lane_word([-7, 8, -9, 10])], length=3)
    case.packet(CONFIG, 15, [lane_word([11, -12, 13, -14])])
    case.packet(SAMPLE, 0, [], length=0)
    case.word(0, lane_word([99, 99, 99, 99]))

    # Status requests and replies for this and other chains
    case.status(20)
    case.packet(STATUS_REQUEST, 0, [], chain=OWN_CHAIN + 2)
    case.packet(STATUS_REPLY, 0, [rng.getrandbits(64)], chain=OWN_CHAIN)
    case.packet(4, 0x12340000, [rng.getrandbits(64) for _ in range(2)], chain=OWN_CHAIN)

    # Reserved types are dropped with their payload here and forwarded elsewhere
    for ptype in (7, 8, 12, 15):
        case.packet(ptype, 0, [rng.getrandbits(64) for _ in range(3)])
        case.packet(ptype, 0, [rng.getrandbits(64) for _ in range(2)], chain=(OWN_CHAIN + ptype) % 16)

    # A sample packet cut short by sop, one that wraps, and extra words dropped
    case.samples(0, [lane_word([i, -i, 2 * i, -2 * i]) for i in range(16)])
    case.packet(SAMPLE, 16, [lane_word([1000 + i] * 4) for i in range(3)], length=6)
    case.samples(1022, [lane_word([2000 + i] * 4) for i in range(4)])
    for _ in range(2):
        case.word(0, rng.getrandbits(64))
    case.packet(4, rng.getrandbits(32), [rng.getrandbits(64) for _ in range(5)], chain=3, length=9)
    case.forward_packet(length=0)
    case.forward_packet(length=0)
    case.forward_packet(length=40)
    case.status(20)

    # Lists written across their ends and run from the last entries
    dump = encode_defa(0, alu1=(PAR, ZERO), alu1_fn=2, store_src=2)
    dump = find_delays(dump, 1)
    mop = [dump]
    for index in range(8):
        mop += [encode_defb(0, encode_pointer(0, 1, 0, 0), encode_pointer(0, 1, 0, 0),
                            result=(3, 1, index, 1), par=(index, 1), inner=1), encode_run(0, 1)]
    mop += [encode_give(0xFF), MOP_END]
    case.mop_list(120, mop)
    xfer = encode_transfer(True, 1, 0, file=0, ring_first=0, ring_files=4)
    xfer += encode_swap(0xC1) + encode_wait(0xFF)
    xfer += encode_transfer(False, 0, 600, file=3, ring_first=0, ring_files=4)
    xfer += encode_send(0x900, 600, 8) + encode_send(0x901, 0, 19) + encode_send(0x902, 1022, 4)
    xfer += XFER_END
    case.xfer_list(250, xfer)
    case.config(1, [120, 250, 0])
    case.start(mop=True, xfer=True)
    case.add_cycles(300)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # A new chain ID moves the block's identity
    case.packet(SAMPLE, 30, [7, 8], chain=9)
    case.set_chain(9)
    case.packet(SAMPLE, 30, [7, 8], chain=OWN_CHAIN)
    case.samples(32, [lane_word([5, 6, 7, 8])])
    case.status(20)
    case.set_chain(OWN_CHAIN)
    case.status(20)
    return case


def case_arithmetic():
    case = Case("arithmetic", 901)
    rng = case.rng
    case.idle(4)

    extremes = [32767, -32768, 0, 1, -1, 16384, -16385, 12345, -23456, 255, -256, 32766, 7, -7, 63, 40]
    rows = []
    for index in range(32):
        values = [extremes[(index + 5 * lane) % 16] if (index + lane) % 3 else rng.randint(-32768, 32767)
                  for lane in range(4)]
        rows.append(lane_word(values))
    case.samples(0, rows)
    case.params([lane_word([32767, -32768, 1, -1]), lane_word([-32768, -32768, 16384, 3]),
                 lane_word([0, 12, 39, 45]), lane_word([1, 31, 63, 24]),
                 lane_word([-5, 5, -3, 3]), lane_word([32767, 32767, -32768, -32768]),
                 lane_word([100, -100, 7, -7]), lane_word([2, 4, 8, 16])])

    # Each entry is a datapath, its inner count and whether the accumulation delay is searched
    datapaths = []
    scales = [24, 31, 16, 0, 1, 25, 23, 30]
    for alu_fn in range(8):
        datapaths.append((encode_defa(0, shf=(OPERAND, ZERO), shf_fn=2, shf_amount=24, alu1=(SHF, ALU1),
                                      alu1_fn=alu_fn, store_src=2, scale=scales[alu_fn]), 2, True))
        datapaths.append((encode_defa(1, shf=(OPERAND, ZERO), shf_fn=2, shf_amount=25, alu2=(ALU2, SHF),
                                      alu2_fn=alu_fn, store_src=3, scale=scales[7 - alu_fn]), 2, True))
    for shf_fn in range(4):
        for amount in (1, 31, 45):
            datapaths.append((encode_defa(2, shf=(OPERAND, ZERO), shf_fn=shf_fn, shf_amount=amount, store_src=1,
                                          scale={1: 0, 31: 31, 45: 1}[amount]), 1, False))
    datapaths.append((encode_defa(3, shf=(PAR, PAR), shf_fn=2, shf_var=1, store_src=1, scale=20, par_delay=3),
                      1, False))
    datapaths.append((encode_defa(3, shf=(OPERAND, PAR), shf_fn=3, shf_var=1, store_src=1, scale=1), 1, False))
    datapaths.append((encode_defa(0, mul=(ALU1, PAR), alu1=(OPERAND, OPERAND), alu1_fn=0, store_src=0,
                                  scale=16, par_delay=1), 1, False))
    datapaths.append((encode_defa(1, mul=(ALU1, PAR), alu1=(OPERAND, OPERAND), alu1_fn=1, store_src=0,
                                  scale=0, par_delay=1), 1, False))
    datapaths.append((encode_defa(2, mul=(OPERAND, PAR), alu1=(MUL, ALU1), alu1_fn=7, store_src=2,
                                  scale=18, par_delay=2), 8, True))
    datapaths.append((encode_defa(3, shf=(OPERAND, ZERO), shf_fn=2, shf_amount=23, alu2=(SHF, ALU2), alu2_fn=7,
                                  store_src=3, scale=31), 8, True))
    datapaths.append((encode_defa(0, shf=(OPERAND, ZERO), shf_fn=2, shf_amount=23, alu2=(SHF, ALU2), alu2_fn=0,
                                  store_src=3, scale=31), 8, True))
    datapaths.append((encode_defa(1, alu1=(OPERAND, ALU1), alu1_fn=5, alu2=(ALU1, ZERO), alu2_fn=6,
                                  store_src=3), 6, True))
    datapaths.append((encode_defa(2, alu1=(ALU1, OPERAND), alu1_fn=1, store_src=2, scale=1), 5, True))
    datapaths.append((encode_defa(3, alu2=(OPERAND, OPERAND), alu2_fn=0, mul=(ALU2, PAR), alu1=(MUL, 7),
                                  alu1_fn=0, store_src=2, scale=3, par_delay=1), 1, False))
    datapaths.append((encode_defa(0, alu2=(OPERAND, PAR), alu2_fn=1, shf=(ALU2, OPERAND), shf_fn=1, shf_amount=2,
                                  mul=(SHF, SHF), store_src=0, scale=12, par_delay=0), 1, False))
    datapaths.append((encode_defa(1, alu1=(OPERAND, OPERAND), alu1_fn=4, alu2=(ALU1, ZERO), alu2_fn=2,
                                  mul=(PAR, OPERAND), shf=(MUL, ALU2), shf_fn=2, shf_var=1, store_src=1, scale=9,
                                  par_delay=0), 1, False))

    # Run two outputs of each datapath, sixteen results to a phase
    mop = []
    phases = 0
    slot = 0
    for index, (entry, inner, search_acc) in enumerate(datapaths):
        entry = find_delays(entry, inner, search_acc, search_par=True)
        register = (entry >> 58) & 3
        pointer_a = encode_pointer(0, 2, (3 * index) % 16, [1, -1, 0][index % 3], [1, 3, -2][index % 3])
        pointer_b = encode_pointer(0, 2, (7 * index + 5) % 16, [0, 1, -1][index % 3], [2, -1, 5][index % 3])
        mop += [entry, encode_defb(register, pointer_a, pointer_b, result=(2, 2, slot, 1),
                                   par=(index % 8, [1, -1, 0][index % 3]), inner=inner),
                encode_run(register, 2)]
        slot += 2
        if slot == 16:
            mop.append(encode_give(0xF0))
            phases += 1
            slot = 0
    if slot:
        mop.append(encode_give(0xF0))
        phases += 1
    mop += [encode_give(0xFF), MOP_END]
    if len(mop) > 128:
        raise ModelError("arithmetic list of %d entries" % len(mop))
    case.mop_list(0, mop)
    case.xfer_list(0, batch_transfers(0, phases, 512, 0xA00))
    case.drain(16)

    case.start(mop=True, xfer=True)
    case.add_cycles(phases * 200)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Select every source code on every unit input, one output each
    inner = 8
    mop = [encode_defb(0, encode_pointer(0, 2, 0, 1, 3), encode_pointer(0, 2, 15, -1, 5),
                       result=(2, 2, 0, 1), par=(0, 1), inner=inner)]
    output = 0
    for unit, side, shift in UNIT_INPUTS:
        for code in range(8):
            # A multiplier or shifter input on its own output never settles
            if code == UNIT_SOURCE[unit] and unit in ("mul", "shf"):
                continue
            operands_a = [rows[(3 * output + k) % 16] for k in range(inner)]
            operands_b = [rows[(15 + 5 * output - k) % 16] for k in range(inner)]
            parameters = [case.model.params[k % 8] for k in range(inner)]
            chained = code == UNIT_SOURCE[unit]
            entry, counts = source_timing(source_datapath(unit, side, code), shift, code, chained,
                                          operands_a, operands_b, parameters)
            missed = [other for other, lanes in counts.items() if not lanes]
            if missed:
                raise ModelError("%s input %s code %d is not told from codes %s"
                                 % (unit, "ab"[side], code, missed))
            mop += [entry, encode_run(0, 1)]
            output += 1
            if output % 16 == 0:
                mop.append(encode_give(0xF0))
    phases = (output + 15) // 16
    if output % 16:
        mop.append(encode_give(0xF0))
    mop += [encode_give(0xFF), MOP_END]
    if len(mop) > 128:
        raise ModelError("source list of %d entries" % len(mop))
    case.mop_list(0, mop)
    case.xfer_list(0, batch_transfers(0, phases, 640, 0xA40))
    case.start(mop=True, xfer=True)
    case.add_cycles(phases * 400)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Feed the multiplier its own output on each input, with a zero first parameter
    # The zero makes the product zero, and with the multiplier's two stages every second product after it stays
    # zero whatever the multiplier held before, so a store delay of 2 stores a defined zero. Any other source
    # in place of code 0 stores a product of the parameters and the operand sums instead.
    case.params([0] + [lane_word([rng.randint(-32768, 32767) for _ in range(4)]) for _ in range(7)])
    mop = [encode_defb(0, encode_pointer(0, 2, 0, 1, 3), encode_pointer(0, 2, 15, -1, 5),
                       result=(2, 2, 0, 1), par=(0, 1), inner=8)]
    for mul in ((MUL, PAR), (PAR, MUL)):
        mop += [encode_defa(0, mul=mul, alu1=(OPERAND, OPERAND), alu1_fn=0, store_src=0, scale=12, store_delay=2),
                encode_run(0, 1)]
    mop += [encode_give(0xF0), encode_give(0xFF), MOP_END]
    case.mop_list(0, mop)
    case.xfer_list(0, batch_transfers(0, 1, 704, 0xA50))
    case.start(mop=True, xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    return case


def case_reset():
    case = Case("reset", 1001)
    rng = case.rng
    case.idle(4)

    old = [lane_word([rng.randint(-32768, 32767) for _ in range(4)]) for _ in range(8)]
    new = [lane_word([rng.randint(-32768, 32767) for _ in range(4)]) for _ in range(8)]
    case.samples(0x100, old)
    case.params([lane_word([11 * i + lane for lane in range(4)]) for i in range(1, 9)])

    # Lists for after the resets, and decoys at the bases used before
    add_par = encode_defa(0, alu1=(PAR, OPERAND), alu1_fn=0, store_src=2)
    add_par = find_delays(add_par, 1)
    mop_after = [add_par, encode_defb(0, encode_pointer(0, 1, 0, 1), encode_pointer(0, 1, 0, 1, 1),
                                      result=(1, 1, 0, 1), par=(3, 0), inner=1),
                 encode_run(0, 8), encode_give(0xFF), MOP_END]
    case.mop_list(0, mop_after)
    long_run = find_delays(encode_defa(1, alu1=(PAR, OPERAND), alu1_fn=0, store_src=2), 1)
    case.mop_list(64, [long_run, encode_defb(1, encode_pointer(2, 1, 0, 1), encode_pointer(2, 1, 4, -1),
                                             result=(2, 1, 0, 0), inner=2), encode_run(1, 3000),
                       encode_give(0xFF), MOP_END])
    xfer_after = (encode_send(0x77, 0x100, 8) + encode_transfer(True, 0, 0x100, file=0, ring_first=0, ring_files=4)
                  + encode_swap(0x0F) + encode_wait(0x0F)
                  + encode_transfer(False, 0, 0x180, file=1, ring_first=0, ring_files=4)
                  + encode_send(0x78, 0x180, 8) + encode_send(0x79, 0x200, 4) + XFER_END)
    case.xfer_list(0, xfer_after)
    case.xfer_list(0x40, encode_send(0x99, 0x100, 8) + encode_transfer(True, 0, 0x100, file=2, ring_first=0,
                                                                       ring_files=4)
                   + encode_swap(0x30) + encode_wait(0x30) + XFER_END)
    case.config(1, [64, 0x40])

    # Leave the transfer queue waiting on half files it handed over
    case.drain(16)
    case.start(xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=1, owners=0x30)

    # Reset during a long run of the lanes
    case.start(mop=True)
    case.idle(80)
    case.abort_reset(20, rows=range(16, 24))
    case.status(20)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Reset in the middle of a sample packet
    case.packet(SAMPLE, 0x100, new[:3], length=8)
    case.drain(20)
    case.reset(30)
    for data in new[3:6]:
        case.word(0, data)
    case.forward_packet(length=3)
    case.status(20)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    case.start(xfer=True)
    case.drain(40)

    # Reset in the middle of a forwarded packet, then a forwarded header at once
    case.drain()
    case.packet(4, 0x00010000, [rng.getrandbits(64) for _ in range(2)], chain=2, length=6)
    case.drain(10)
    case.reset(24)
    case.forward_packet(length=4)
    case.forward_packet(length=1)
    case.drain(10)

    # Reset with forwarded words held in the block by e_ready, then a clean packet
    lost = [(1, header(3, SAMPLE, 14, 0x40))] + [(0, rng.getrandbits(64)) for _ in range(14)]
    case.lost_reset(12, 20, lost)
    case.forward_packet(length=2)
    case.drain(10)

    # Reset with channels, the result reader and the lanes busy and e_ready low, then transfer again
    case.samples(0x300, [rng.getrandbits(64) for _ in range(64)])
    busy = encode_transfer(True, 3, 0x300, stride=2, repeat=64, entry=0, pair=1)
    busy += encode_transfer(False, 2, 0x380, stride=4, repeat=16, entry=3)
    busy += encode_send(0x3000, 0x300, 100) + XFER_END
    case.xfer_list(0x80, busy)
    case.config(1, [64, 0x80])
    case.drain(16)
    start = [(1, header(OWN_CHAIN, CONFIG, 1, 0)), (0, 3)]
    case.lost_reset(80, 30, start, rows=range(16, 32), addresses=range(0x380, 0x3C0))
    case.status(20)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    check = encode_transfer(True, 3, 0x310, stride=2, repeat=8, entry=0, pair=0) + encode_wait(0)
    check += encode_transfer(False, 0, 0x3C0, file=1, ring_first=0, ring_files=4)
    check += encode_send(0x3001, 0x3C0, 8) + encode_send(0x3002, 0x300, 16) + XFER_END
    case.xfer_list(0xA0, check)
    case.config(2, [0xA0])
    case.start(xfer=True)
    case.status(40)

    # Reset in the middle of a forwarded packet, then a sample header at once
    case.drain()
    case.packet(1, 0x8, [rng.getrandbits(64)], chain=12, length=5)
    case.drain(10)
    case.reset(40)
    case.samples(0x200, new[4:8])
    case.status(20)

    # Parameters and bases came back as zero
    case.config(0, [3])
    case.status(100)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Write all eight parameters, reset, and sum them in each output without writing them again
    case.params([lane_word([100 * (index + 1) + 7 * lane for lane in range(4)]) for index in range(8)])
    case.drain(10)
    case.reset(24)
    total = find_delays(encode_defa(2, alu2=(PAR, ALU2), alu2_fn=0, store_src=3), 8, search_acc=True)
    operand = encode_pointer(0, 1, 0, 0, 0)
    case.mop_list(96, [total, encode_defb(2, operand, operand, result=(1, 1, 0, 1), par=(0, 1), inner=8),
                       encode_run(2, 4), encode_give(0xFF), MOP_END])
    xfer = encode_swap(0x05) + encode_wait(0x04)
    xfer += encode_transfer(False, 1, 0x3E0, file=1, half=0, ring_first=0, ring_files=4)
    xfer += encode_send(0x3003, 0x3E0, 4) + XFER_END
    case.xfer_list(0xC0, xfer)
    case.config(1, [96, 0xC0])
    case.start(mop=True, xfer=True)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    return case


def case_handshake():
    case = Case("handshake", 1101)
    case.idle(4)
    handshake_store_swap(case)
    handshake_fenced_load(case)
    handshake_stall(case)
    handshake_run_end(case)
    handshake_slow_modem(case)
    handshake_chained_jobs(case)
    handshake_wrapped_list(case)
    handshake_credit_clear(case)
    handshake_arrive_send(case)
    return case


def handshake_store_swap(case):
    """Store 3L under bank contention and swap it straight back to lanes that refill it at once."""
    rng = case.rng

    # Load operands, parameters and the words that the contending loads read
    case.samples(0, [lane_word([rng.randint(-20000, 20000) for _ in range(4)]) for _ in range(16)])
    case.samples(32, [rng.getrandbits(64) for _ in range(8)])
    case.params([lane_word([rng.randint(-9000, 9000) for _ in range(4)]) for _ in range(8)])

    # Add a parameter to one operand per output, one output a cycle
    # The results fill each half file of file 3 from its last entry down, so that the first result after
    # the SWAP of 3L overwrites the entry that the store reads last.
    add = find_delays(encode_defa(0, alu1=(OPERAND, PAR), alu1_fn=0, store_src=2), 1)
    operand = encode_pointer(0, 2, 0, 0, 1)
    case.mop_list(0, [add, encode_defb(0, operand, operand, result=(3, 1, 3, -1), par=(3, 0), inner=1),
                      encode_run(0, 12), encode_give(0x0F), MOP_END])

    # Keep eight loads in flight on every bank while 3L is stored from bank 3 on, then hand 3L straight back
    result_half = dict(file=3, ring_first=3, ring_files=1)
    xfer = encode_transfer(True, 0, 0, stride=8, repeat=2, file=0, ring_first=0, ring_files=2)
    xfer += encode_wait(0) + encode_swap(0xCF)
    xfer += encode_transfer(True, 0, 32, repeat=48, file=2, ring_first=2, ring_files=1)
    xfer += encode_transfer(False, 1, 203, half=0, **result_half)
    xfer += encode_swap(0x40)
    xfer += encode_transfer(False, 1, 207, half=1, **result_half)
    xfer += encode_send(0xB00, 203, 8)
    xfer += encode_transfer(False, 1, 211, half=0, **result_half)
    xfer += encode_send(0xB01, 211, 4)
    case.xfer_list(0, xfer + XFER_END)
    case.config(1, [0, 0])
    case.drain(16)

    # Stream a sample packet through the banks while the store waits for them
    # No load reads words 600 to 759, so the packet needs no ARRIVE. It only slows the store of 3L.
    case.start(mop=True, xfer=True)
    case.idle(40)
    case.samples(600, [rng.getrandbits(64) for _ in range(160)])
    case.add_cycles(400)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def handshake_fenced_load(case):
    """Store 3L, fence with a WAIT 0 and load the stored words back into 2H under contending loads."""
    rng = case.rng
    case.samples(80, [rng.getrandbits(64) for _ in range(4)])
    case.samples(64, [rng.getrandbits(64) for _ in range(4)])
    case.samples(88, [rng.getrandbits(64) for _ in range(4)])
    case.samples(96, [rng.getrandbits(64) for _ in range(8)])

    # Store 2H afterwards and send both, so that the packets show what the load read
    ring = dict(ring_first=0, ring_files=4)
    xfer = encode_transfer(True, 1, 80, file=3, half=0, **ring)
    xfer += encode_transfer(True, 1, 88, file=2, half=1, **ring)
    xfer += encode_wait(0)
    xfer += encode_transfer(True, 0, 96, repeat=24, file=0, ring_first=0, ring_files=1)
    xfer += encode_transfer(False, 1, 64, file=3, half=0, **ring)
    xfer += encode_wait(0)
    xfer += encode_transfer(True, 1, 64, file=2, half=1, **ring)
    xfer += encode_wait(0)
    xfer += encode_transfer(False, 1, 72, file=2, half=1, **ring)
    xfer += encode_send(0xC00, 64, 4) + encode_send(0xC01, 72, 4)
    case.xfer_list(0, xfer + XFER_END)
    case.config(2, [0])
    case.start(xfer=True)
    case.add_cycles(200)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def handshake_stall(case):
    """Stall the issue on 0H while the results already issued hand back 3L for a store and a send."""
    rng = case.rng

    # Subtract a parameter from one operand per output, pointer A from 0L into 0H
    case.samples(0, [lane_word([rng.randint(-20000, 20000) for _ in range(4)]) for _ in range(24)])
    case.params([lane_word([rng.randint(-9000, 9000) for _ in range(4)]) for _ in range(8)])
    subtract = find_delays(encode_defa(1, alu1=(OPERAND, PAR), alu1_fn=1, store_src=2), 1)
    operand = encode_pointer(0, 1, 0, 0, 1)
    pointers = encode_defb(1, operand, operand, result=(3, 1, 0, 1), par=(2, 0), inner=1)
    mop = [subtract, pointers, encode_run(1, 8), encode_give(0x03), MOP_END]
    half = dict(ring_first=0, ring_files=4)

    # Store and send 3L, then load and swap 0H, in one list
    case.mop_list(0, mop)
    xfer = encode_transfer(True, 1, 0, file=0, half=0, **half)
    xfer += encode_transfer(True, 1, 16, file=0, half=1, **half)
    xfer += encode_swap(0xC1)
    xfer += encode_transfer(False, 1, 100, file=3, half=0, **half) + encode_send(0xD00, 100, 4)
    xfer += encode_transfer(True, 1, 4, file=0, half=1, **half) + encode_swap(0x02)
    xfer += encode_transfer(False, 1, 104, file=3, half=1, **half) + encode_send(0xD01, 104, 4)
    case.xfer_list(0, xfer + XFER_END)
    case.config(1, [0, 0])
    case.drain(16)
    case.start(mop=True, xfer=True)
    case.add_cycles(200)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # End the list after the send, so that a status word shows the lanes stalled
    case.mop_list(40, mop)
    xfer = encode_transfer(True, 1, 8, file=0, half=0, **half)
    xfer += encode_transfer(True, 1, 20, file=0, half=1, **half)
    xfer += encode_swap(0xC1)
    xfer += encode_transfer(False, 1, 120, file=3, half=0, **half) + encode_send(0xD02, 120, 4)
    case.xfer_list(100, xfer + XFER_END)
    case.config(1, [40, 100])
    case.start(mop=True, xfer=True)
    case.add_cycles(200)
    case.status(40)
    case.expect_status(mop_busy=1, xfer_busy=0, owners=0x81)

    # Load and swap 0H, so that the run completes
    xfer = encode_transfer(True, 1, 12, file=0, half=1, **half) + encode_swap(0x02)
    xfer += encode_transfer(False, 1, 124, file=3, half=1, **half) + encode_send(0xD03, 124, 4)
    case.xfer_list(140, xfer + XFER_END)
    case.config(2, [140])
    case.start(xfer=True)
    case.add_cycles(200)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def handshake_run_end(case):
    """Keep half files across discrete runs, then hand them back with a GIVE at the end of a job."""
    rng = case.rng
    case.params(lowpass_coefficients(rng))
    case.samples(0, fir_samples(rng, 24, 9000))
    case.samples(40, [rng.getrandbits(64) for _ in range(4)])
    case.samples(48, fir_samples(rng, 24, 14000))
    ring = dict(ring_first=0, ring_files=4)

    # Store 3L and the partly filled 3H of a first job, then reload the ring for a second
    xfer = encode_transfer(True, 0, 0, stride=8, repeat=3, file=0, **ring)
    xfer += encode_transfer(True, 1, 40, file=3, half=1, **ring)
    xfer += encode_swap(0xFF)
    xfer += encode_transfer(False, 1, 200, file=3, half=0, **ring) + encode_send(0xE00, 200, 4)
    xfer += encode_transfer(False, 1, 204, file=3, half=1, **ring) + encode_send(0xE01, 204, 4)
    xfer += encode_transfer(True, 0, 48, stride=8, repeat=3, file=0, **ring)
    xfer += encode_swap(0x7F)
    xfer += encode_transfer(False, 1, 208, file=3, half=0, **ring) + encode_send(0xE02, 208, 4)
    case.xfer_list(0, xfer + XFER_END)

    # Run three discrete outputs, and the queue stops with the half files kept
    case.mop_list(0, [fir_datapath(2, 15), fir_pointers(2, 0, 3), encode_run(2, 6, discrete=True),
                      encode_run(2, 0, load=False, discrete=True), encode_run(2, 0, load=False, discrete=True),
                      MOP_END])
    case.config(1, [0, 0])
    case.drain(16)

    # Wait long enough for the discrete runs, since no packet marks their end
    case.start(mop=True, xfer=True)
    case.add_cycles(200)
    case.status(200)
    case.expect_status(mop_busy=0, xfer_busy=1, owners=0xFF)

    # Continue with three more, which hand back 3L and the first half file of the ring
    case.mop_list(16, [encode_run(2, 0, load=False, discrete=True)] * 3 + [MOP_END])
    case.config(1, [16])
    case.start(mop=True)
    case.add_cycles(200)
    case.status(200)
    case.expect_status(mop_busy=0, xfer_busy=1, owners=0xBE)

    # End the job with a GIVE, then run the second job from the reloaded ring
    case.mop_list(32, [encode_give(0xFF), fir_pointers(2, 0, 3), encode_run(2, 4), encode_give(0xFF), MOP_END])
    case.config(1, [32])
    case.start(mop=True)
    case.add_cycles(300)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)

    # Run six outputs in one loop run, so that 3H holds two results and two older entries
    case.samples(80, fir_samples(rng, 24, 12000))
    case.samples(104, [rng.getrandbits(64) for _ in range(4)])
    xfer = encode_transfer(True, 0, 80, stride=8, repeat=3, file=0, **ring)
    xfer += encode_transfer(True, 1, 104, file=3, half=1, **ring)
    xfer += encode_swap(0xFF)
    xfer += encode_transfer(False, 1, 216, file=3, half=0, **ring) + encode_send(0xE03, 216, 4)
    xfer += encode_transfer(False, 1, 220, file=3, half=1, **ring) + encode_send(0xE04, 220, 4)
    case.xfer_list(64, xfer + XFER_END)
    case.mop_list(64, [fir_datapath(3, 14), fir_pointers(3, 0, 3), encode_run(3, 6), encode_give(0xFF), MOP_END])
    case.config(1, [64, 64])
    case.start(mop=True, xfer=True)
    case.add_cycles(300)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)


def handshake_slow_modem(case):
    """Run the FIR on samples that arrive after the queues start, each load behind an ARRIVE."""
    rng = case.rng

    # Fill the bank words of the stream with old samples before the queues start
    groups = 6
    sample_base = 256
    count = 4 * (groups + 4)
    case.samples(sample_base, fir_samples(rng, count, 6000))
    new = fir_samples(rng, count, 11000)
    case.params(lowpass_coefficients(rng))
    case.mop_list(0, [fir_datapath(0, 15), fir_pointers(0, 0, 3), encode_run(0, 4 * groups), encode_give(0xFF),
                      MOP_END])
    case.xfer_list(0, streamed_fir_transfers(groups, sample_base, 512, 0xC10, lead=4))
    case.config(1, [0, 0])
    case.drain(16)

    # Send the new samples slowly, a half file every 100 cycles, then a word every 26 cycles
    # The start clears the credit, so that the old samples and those of the earlier sections count for no ARRIVE.
    case.start(mop=True, xfer=True, clear=True)
    for index in range(count):
        if index < 16 and index % 4 == 0:
            case.stream_samples(sample_base + index, new[index:index + 4])
            case.idle(100)
        elif index >= 16:
            case.stream_samples(sample_base + index, new[index:index + 1])
            case.idle(26)
    case.add_cycles(400)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0, arrive_waiting=0, credit=0)


def streamed_fir_job(case, groups, sample_base, result_base, tag_base, xfer_base, paced=True):
    """Write the lists of a FIR job on streamed samples, and fill its bank words with old samples.

    Give the new samples, which the job must read in place of the old.
    """
    rng = case.rng
    count = 4 * (groups + 4)
    case.samples(sample_base, fir_samples(rng, count, 5000))
    case.mop_list(0, [fir_datapath(1, 15), fir_pointers(1, 0, 3), encode_run(1, 4 * groups), encode_give(0xFF),
                      MOP_END])
    case.xfer_list(xfer_base, streamed_fir_transfers(groups, sample_base, result_base, tag_base, 4, paced))
    return fir_samples(rng, count, 12000)


def handshake_chained_jobs(case):
    """Send every sample of a second FIR job while the first still runs, ahead of the second job's start.

    Job 1 takes its samples with one ARRIVE, so that its lanes start only
    after its last word and are still busy when job 2's words follow. Job
    2's ARRIVEs then take a half file each from the credit carried over its
    start.
    """
    groups = 2
    case.params(lowpass_coefficients(case.rng))
    first = streamed_fir_job(case, groups, 320, 576, 0xC20, 0, paced=False)
    second = streamed_fir_job(case, groups, 384, 592, 0xC30, 64)
    case.config(1, [0, 0])
    case.drain(16)

    # Stream job 1 in packets of eight words, and job 2 right behind it
    case.start(mop=True, xfer=True, clear=True)
    for index in range(0, len(first), 8):
        case.stream_samples(320 + index, first[index:index + 8])
        case.idle(4)
    case.stream_samples(384, second)

    # Start job 2 once job 1 has sent its results, without a clear
    case.drain(20)
    case.config(2, [64])
    case.start(mop=True, xfer=True)
    case.add_cycles(300)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0, arrive_waiting=0, credit=0)


def handshake_wrapped_list(case):
    """Run a FIR job on streamed samples from a list that passes entry 255, a LOAD across the wrap."""
    list_base = 249
    words = streamed_fir_job(case, 2, 448, 608, 0xC40, list_base)
    case.config(2, [list_base])
    case.drain(16)
    case.start(mop=True, xfer=True, clear=True)
    for index in range(0, len(words), 2):
        case.stream_samples(448 + index, words[index:index + 2])
        case.idle(10)
    case.add_cycles(300)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0, arrive_waiting=0, credit=0)


def handshake_credit_clear(case):
    """Show an ARRIVE that waits in the status word, then clear the credit so that the list goes on."""
    rng = case.rng
    old = [rng.getrandbits(64) for _ in range(12)]
    new = [rng.getrandbits(64) for _ in range(12)]
    case.samples(644, old)

    # Load file 1 and 2L from words 644 to 655 behind two ARRIVEs, then store and send all 12
    ring = dict(ring_first=0, ring_files=4)
    xfer = encode_arrive(8) + encode_transfer(True, 0, 644, file=1, **ring)
    xfer += encode_arrive(4) + encode_transfer(True, 1, 652, file=2, half=0, **ring)
    xfer += encode_wait(0)
    xfer += encode_transfer(False, 0, 676, file=1, **ring)
    xfer += encode_transfer(False, 1, 684, file=2, half=0, **ring)
    xfer += encode_send(0xC50, 676, 12) + XFER_END
    case.xfer_list(0, xfer)
    case.config(2, [0])
    case.drain(16)

    # Send five of the eight words that the first ARRIVE waits for
    case.start(xfer=True, clear=True)
    case.stream_samples(644, new[:5])
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=1, arrive_waiting=1, credit=5)

    # Let the reply leave, then clear, and the load of file 1 takes three old words
    case.drain(10)
    case.clear_credit()
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=1, arrive_waiting=1, credit=0)
    case.drain(10)
    case.stream_samples(652, new[8:])
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0, arrive_waiting=0, credit=0)


def handshake_arrive_send(case):
    """SEND the four words that the ARRIVE right before it takes, the first of them written last.

    The ARRIVE waits with three words of credit, and the word that it waits
    for is the first that the SEND reads. Each pair is a job of its own, and
    that word goes to another bank in each.
    """
    rng = case.rng
    for offset in range(4):
        address = 704 + 5 * offset
        words = [rng.getrandbits(64) for _ in range(4)]
        case.samples(address, [rng.getrandbits(64) for _ in range(4)])
        case.xfer_list(0, encode_arrive(4) + encode_send(0xC60 + offset, address, 4) + XFER_END)
        case.config(2, [0])
        case.drain(16)
        case.start(xfer=True, clear=True)
        case.stream_samples(address + 1, words[1:])
        case.idle(30)
        case.stream_samples(address, words[:1])
        case.drain(10)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0, arrive_waiting=0, credit=0)


CASES = [
    case_workload,
    lambda: case_backpressure(1),
    lambda: case_backpressure(2),
    case_reset,
    case_fir_extremes,
    case_ring_laps,
    case_contention,
    case_mop_runs,
    case_transfer_shapes,
    case_packets,
    case_arithmetic,
    case_handshake,
]


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in CASES:
        build().write()


if __name__ == "__main__":
    main()
