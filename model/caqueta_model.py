# Caqueta DSP reference model

LANES = 4
BANK_WORDS = 1024
MOP_ENTRIES = 128
XFER_ENTRIES = 256
ROWS = 32

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MAX40 = (1 << 39) - 1
MIN40 = -(1 << 39)

SAMPLE, CONFIG, MOP_LIST, XFER_LIST, RESULT, STATUS_REQUEST, STATUS_REPLY = range(7)

TRANSFER_SIDE = 0
COMPUTE_SIDE = 1


class ModelError(Exception):
    """A case that the specification leaves undefined, or a broken case."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap40(value):
    return signed(value, 40)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def lane_values(word):
    return [signed(word >> (16 * lane), 16) for lane in range(LANES)]


def lane_word(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & MASK16) << (16 * lane)
    return word


def header(chain, ptype, length, address):
    return ((chain & 0xF) << 60) | ((ptype & 0xF) << 56) | ((length & MASK16) << 32) | (address & MASK32)


def step_code(code):
    return {0: 0, 1: 1, 2: 0, 3: -1}[code]


# Arithmetic of the store stage and the units

def store_round(value, scale):
    if scale:
        value = (value + (1 << (scale - 1))) >> scale
    return max(-32768, min(32767, value))


def shifter(function, a, amount):
    if function == 0:
        return a
    if function == 1:
        return a >> amount
    if function == 2:
        return wrap40(a << amount)
    if amount == 0:
        return a
    return (a + (1 << (amount - 1))) >> amount


def alu(function, a, b):
    if function == 0:
        return wrap40(a + b)
    if function == 1:
        return wrap40(a - b)
    if function == 2:
        return a
    if function == 3:
        return wrap40(-a)
    if function == 4:
        return max(a, b)
    if function == 5:
        return min(a, b)
    if function == 6:
        return wrap40(abs(a))
    return max(MIN40, min(MAX40, a + b))


def multiply(a, b):
    return signed(a, 17) * signed(b, 16)


# Macro-operation definitions

class Datapath:
    def __init__(self, entry):
        self.mul_a = field(entry, 2, 0)
        self.mul_b = field(entry, 5, 3)
        self.shf_a = field(entry, 8, 6)
        self.shf_b = field(entry, 11, 9)
        self.alu1_a = field(entry, 14, 12)
        self.alu1_b = field(entry, 17, 15)
        self.alu2_a = field(entry, 20, 18)
        self.alu2_b = field(entry, 23, 21)
        self.alu1_fn = field(entry, 26, 24)
        self.alu2_fn = field(entry, 29, 27)
        self.shf_fn = field(entry, 31, 30)
        self.shf_amount = min(field(entry, 37, 32), 39)
        self.shf_var = field(entry, 38, 38)
        self.store_src = field(entry, 40, 39)
        self.scale = field(entry, 45, 41)
        self.acc_delay = field(entry, 49, 46)
        self.store_delay = field(entry, 53, 50)
        self.par_delay = field(entry, 55, 54)
        if self.store_delay == 0:
            raise ModelError("store_delay 0 is outside 1 to 15")


class Ring:
    def __init__(self, first, files):
        if first + files > 4:
            raise ModelError("ring of %d files from file %d leaves the register bank" % (files, first))
        self.first = first
        self.files = files
        self.size = 8 * files

    def row(self, position):
        return 8 * (self.first + position // 8) + position % 8

    def half(self, position):
        return self.row(position) // 4


class Pointer:
    def __init__(self, bits):
        self.ring = Ring(field(bits, 1, 0), field(bits, 3, 2) + 1)
        self.start = field(bits, 8, 4)
        self.step = step_code(field(bits, 10, 9))
        self.restart = signed(field(bits, 15, 11), 5)
        if self.start >= self.ring.size:
            raise ModelError("pointer start %d outside its ring" % self.start)


class Pointers:
    def __init__(self, entry):
        self.a = Pointer(field(entry, 15, 0))
        self.b = Pointer(field(entry, 31, 16))
        self.result_ring = Ring(field(entry, 33, 32), field(entry, 35, 34) + 1)
        self.result_start = field(entry, 40, 36)
        self.result_step = signed(field(entry, 45, 41), 5)
        self.par_start = field(entry, 48, 46)
        self.par_step = step_code(field(entry, 50, 49))
        self.inner = field(entry, 53, 51) + 1
        self.release = {0: None, 1: "a", 2: "b", 3: None}[field(entry, 55, 54)]
        if self.result_start >= self.result_ring.size:
            raise ModelError("result start %d outside its ring" % self.result_start)
        if self.release and getattr(self, self.release).restart < 0:
            raise ModelError("release pointer %s with a negative restart step" % self.release.upper())


class MacroOpRegister:
    def __init__(self):
        self.datapath = None
        self.pointers = None
        self.position_a = None
        self.position_b = None
        self.position_r = None
        self.counter = None

    def restore(self):
        self.position_a = self.pointers.a.start
        self.position_b = self.pointers.b.start
        self.position_r = self.pointers.result_start


def lane_output(datapath, inner, rda, rdb, par):
    """Run one output of one lane through the unit pipeline.

    The issue cycle of iteration 0 is cycle 0. Every value that the output's
    own iterations do not define is None, and so is every value computed from
    one, so a None result means that the stored value depends on gaps or on
    other outputs.
    """
    last = inner - 1 + datapath.store_delay
    regs = {0: None, 1: None, 2: None, 3: None}
    mul_stage = None

    for cycle in range(last):
        k = cycle - 1
        operand_a = rda[k] if 0 <= k < inner else None
        operand_b = rdb[k] if 0 <= k < inner else None
        kp = cycle - 1 - datapath.par_delay
        parameter = par[kp] if 0 <= kp < inner else None

        def source(code, operand, own=None):
            if code == own:
                if cycle == datapath.acc_delay:
                    return 0
                return None
            if code < 4:
                return regs[code]
            if code == 4:
                return operand
            if code == 5:
                return parameter
            return 0

        chain_open = datapath.acc_delay < cycle < inner + datapath.acc_delay
        own1 = None if chain_open else 2
        own2 = None if chain_open else 3

        mul_a = source(datapath.mul_a, operand_a)
        mul_b = source(datapath.mul_b, operand_b)
        shf_a = source(datapath.shf_a, operand_a)
        shf_b = source(datapath.shf_b, operand_b)
        alu1_a = source(datapath.alu1_a, operand_a, own1)
        alu1_b = source(datapath.alu1_b, operand_b, own1)
        alu2_a = source(datapath.alu2_a, operand_a, own2)
        alu2_b = source(datapath.alu2_b, operand_b, own2)

        # Compute the registers of the next cycle
        # A zero factor gives a zero product whatever the other factor holds
        if (mul_a is not None and signed(mul_a, 17) == 0) or (mul_b is not None and signed(mul_b, 16) == 0):
            product = 0
        elif mul_a is None or mul_b is None:
            product = None
        else:
            product = multiply(mul_a, mul_b)
        if datapath.shf_var:
            amount = None if shf_b is None else min(shf_b & 0x3F, 39)
        else:
            amount = datapath.shf_amount
        shifted = None if shf_a is None or amount is None else shifter(datapath.shf_fn, shf_a, amount)
        sum1 = None if alu1_a is None or alu1_b is None else alu(datapath.alu1_fn, alu1_a, alu1_b)
        sum2 = None if alu2_a is None or alu2_b is None else alu(datapath.alu2_fn, alu2_a, alu2_b)
        regs = {0: mul_stage, 1: shifted, 2: sum1, 3: sum2}
        mul_stage = product

    return regs[datapath.store_src]


# The block

class Block:
    def __init__(self, chain_id=0):
        self.chain_id = chain_id
        self.register_bank = [None] * ROWS
        self.bank = [None] * BANK_WORDS
        self.mop_list = [None] * MOP_ENTRIES
        self.xfer_list = [None] * XFER_ENTRIES
        self.macro_ops = [MacroOpRegister() for _ in range(4)]
        self.own_words = []
        self.forward_words = []
        self.reset()

    def reset(self):
        self.mop_base = 0
        self.xfer_base = 0
        self.params = [0] * 8
        self.owner = [TRANSFER_SIDE] * 8
        self.results_written = 0
        self.samples_written = 0
        self.credit = 0
        self.loaded_since_settle = set()
        self.packet = None
        self.mop_busy = False
        self.mop_pc = 0
        self.mop_run = None
        self.xfer_busy = False
        self.xfer_pc = 0
        self.xfer_repeat = 0
        self.mop_unsettled = False
        self.xfer_unsettled = False
        self.moved_since_settle = False
        self.clear_in_flight()

    # Router

    def west_word(self, sop, data):
        """Take one west word and return True when it is forwarded east."""
        if sop:
            return self.open_packet(data)
        packet = self.packet
        if packet is None or packet["remaining"] == 0:
            self.packet = None
            return False
        index = packet["index"]
        packet["index"] += 1
        packet["remaining"] -= 1
        kind = packet["kind"]
        if kind == "forward":
            self.forward_words.append((0, data))
            return True
        if kind == SAMPLE:
            address = (packet["address"] + index) % BANK_WORDS
            if address in self.loaded_since_settle and self.bank[address] != data:
                raise ModelError("sample word %d arrives after a load that may read it" % address)
            self.bank[address] = data
            self.samples_written += 1
            self.credit = min(self.credit + 1, MASK16)
            self.moved_since_settle = True
        elif kind == CONFIG:
            self.write_register((packet["address"] + index) & 0xFF, data)
        elif kind == MOP_LIST:
            self.mop_list[(packet["address"] + index) % MOP_ENTRIES] = data
        elif kind == XFER_LIST:
            self.xfer_list[(packet["address"] + index) % XFER_ENTRIES] = data & MASK32
        return False

    def open_packet(self, data):
        chain = field(data, 63, 60)
        ptype = field(data, 59, 56)
        length = field(data, 47, 32)
        address = field(data, 31, 0)
        consumed = chain == self.chain_id and ptype in (SAMPLE, CONFIG, MOP_LIST, XFER_LIST, STATUS_REQUEST)
        if chain == self.chain_id and ptype >= 7:
            self.packet = {"kind": "drop", "remaining": length, "index": 0, "address": 0}
            return False
        if not consumed:
            self.packet = {"kind": "forward", "remaining": length, "index": 0, "address": 0}
            self.forward_words.append((1, data))
            return True
        if ptype == STATUS_REQUEST:
            self.packet = None
            self.send_status()
            return False
        mask = {SAMPLE: 0x3FF, CONFIG: 0xFF, MOP_LIST: 0x7F, XFER_LIST: 0xFF}[ptype]
        self.packet = {"kind": ptype, "remaining": length, "index": 0, "address": address & mask}
        return False

    def write_register(self, index, data):
        if index == 0:
            if data & 4:
                self.clear_credit()
            if data & 1:
                self.start_mop()
            if data & 2:
                self.start_xfer()
        elif index == 1:
            self.mop_base = data & 0x7F
        elif index == 2:
            self.xfer_base = data & 0xFF
        elif 8 <= index < 16:
            self.params[index - 8] = data & MASK64

    def start_mop(self):
        if self.mop_unsettled:
            raise ModelError("start of the macro-operation queue before the last run settled")
        if not self.mop_busy:
            self.mop_busy = True
            self.mop_pc = self.mop_base
            self.mop_run = None
            self.mop_unsettled = True
            self.moved_since_settle = True

    def start_xfer(self):
        if self.xfer_unsettled:
            raise ModelError("start of the transfer queue before the last run settled")
        if not self.xfer_busy:
            self.xfer_busy = True
            self.xfer_pc = self.xfer_base
            self.xfer_repeat = 0
            self.xfer_unsettled = True

    def clear_credit(self):
        """Clear the sample credit and finish an ARRIVE that waits.

        The block finishes only the ARRIVE that its queue waits at in that
        cycle, so the clear is refused while the transfer queue may still be
        behind the model.
        """
        if self.xfer_unsettled or (self.xfer_busy and self.moved_since_settle):
            raise ModelError("clear of the sample credit before the transfer queue settled")
        if self.arrive_waiting():
            self.xfer_advance(1)
        self.credit = 0

    def arrive_waiting(self):
        if not self.xfer_busy:
            return False
        entry = self.xfer_entry(0)
        return field(entry, 31, 28) == 6 and self.credit < field(entry, 15, 0)

    def status_word(self):
        owners = sum(1 << h for h in range(8) if self.owner[h] == COMPUTE_SIDE)
        return (int(self.mop_busy) | (int(self.xfer_busy) << 1) | (int(self.arrive_waiting()) << 2) | (owners << 8)
                | ((self.results_written & MASK16) << 16) | ((self.samples_written & MASK16) << 32)
                | (self.credit << 48))

    def send_status(self):
        self.settle()
        self.own_words.append((1, header(self.chain_id, STATUS_REPLY, 1, 0)))
        self.own_words.append((0, self.status_word()))

    # Queues

    def settle(self):
        """Run both queues until neither can move, at a point where the block has caught up."""
        self.run_queues()
        self.mop_unsettled = False
        self.xfer_unsettled = False
        self.moved_since_settle = False
        self.loaded_since_settle = set()

    def run_queues(self):
        """Run both queues as far as they can go now.

        The block may still be behind, so a later start is not yet allowed,
        and a sample word into a bank word that a load has read since the
        last settle is refused, since the block may read it before or after.
        """
        progress = True
        while progress:
            progress = self.mop_step() | self.xfer_step()

    def mop_step(self):
        if not self.mop_busy:
            return False
        if self.mop_run is not None:
            return self.mop_output()
        entry = self.mop_list[self.mop_pc]
        if entry is None:
            raise ModelError("macro-operation entry %d was never written" % self.mop_pc)
        operation = field(entry, 63, 60)
        register = self.macro_ops[field(entry, 59, 58)]
        if operation == 0:
            self.mop_busy = False
            return True
        if operation == 1:
            register.datapath = Datapath(entry)
        elif operation == 2:
            register.pointers = Pointers(entry)
            register.restore()
        elif operation == 3:
            if register.datapath is None or register.pointers is None:
                raise ModelError("RUN of an undefined macro-operation register")
            if field(entry, 55, 55):
                register.counter = field(entry, 15, 0)
            if field(entry, 56, 56):
                register.restore()
            if register.counter is None:
                raise ModelError("RUN with an unknown loop counter")
            if register.counter:
                self.mop_run = (register, field(entry, 57, 57))
                return True
        elif operation == 4:
            for h in range(8):
                if entry >> h & 1 and self.owner[h] == COMPUTE_SIDE:
                    self.owner[h] = TRANSFER_SIDE
        self.mop_pc = (self.mop_pc + 1) % MOP_ENTRIES
        return True

    def mop_output(self):
        register, discrete = self.mop_run
        pointers = register.pointers
        inner = pointers.inner
        a, b = pointers.a, pointers.b
        positions_a = [(register.position_a + k * a.step) % a.ring.size for k in range(inner)]
        positions_b = [(register.position_b + k * b.step) % b.ring.size for k in range(inner)]
        result_ring = pointers.result_ring
        result_half = result_ring.half(register.position_r)

        # Stall before the output until the compute side owns its half files
        halves = {a.ring.half(p) for p in positions_a} | {b.ring.half(p) for p in positions_b}
        halves.add(result_half)
        if any(self.owner[h] != COMPUTE_SIDE for h in halves):
            return False

        # Read operands and parameters
        rows_a = [self.read_row(a.ring.row(p)) for p in positions_a]
        rows_b = [self.read_row(b.ring.row(p)) for p in positions_b]
        par_words = [self.params[(pointers.par_start + k * pointers.par_step) % 8] for k in range(inner)]
        results = []
        for lane in range(LANES):
            value = lane_output(register.datapath, inner,
                                [lane_values(w)[lane] for w in rows_a],
                                [lane_values(w)[lane] for w in rows_b],
                                [lane_values(w)[lane] for w in par_words])
            if value is None:
                raise ModelError("stored value depends on values outside the output")
            results.append(store_round(value, register.datapath.scale))

        # Move the operand pointers and apply the release rule
        if pointers.release == "a":
            self.release_passed(a, register.position_a)
        if pointers.release == "b":
            self.release_passed(b, register.position_b)
        register.position_a = (register.position_a + a.restart) % a.ring.size
        register.position_b = (register.position_b + b.restart) % b.ring.size

        # Write the result and hand a finished half file back
        old_r = register.position_r
        self.register_bank[result_ring.row(old_r)] = lane_word(results)
        self.results_written += 1
        register.position_r = (old_r + pointers.result_step) % result_ring.size
        if result_ring.half(register.position_r) != result_half:
            self.owner[result_half] = TRANSFER_SIDE

        register.counter -= 1
        if discrete or register.counter == 0:
            self.mop_run = None
            self.mop_pc = (self.mop_pc + 1) % MOP_ENTRIES
        return True

    def release_passed(self, pointer, start):
        """Hand back every half file whose end the start passes by its restart step.

        A step that carries the start round the whole ring also hands back the
        half file that it ends in, since the entries read there next are a lap newer.
        """
        passes = (start % 4 + pointer.restart) // 4
        for index in range(passes):
            self.owner[pointer.ring.half((start - start % 4 + 4 * index) % pointer.ring.size)] = TRANSFER_SIDE

    def read_row(self, row):
        word = self.register_bank[row]
        if word is None:
            raise ModelError("register-bank row %d read before it was written" % row)
        return word

    # Transfer queue

    def clear_in_flight(self, loads=True, stores=True):
        if loads:
            self.load_rows = {}
            self.load_words = set()
        if stores:
            self.store_words = {}
            self.store_rows = set()

    def xfer_step(self):
        if not self.xfer_busy:
            return False
        entry = self.xfer_entry(0)
        operation = field(entry, 31, 28)
        if operation == 0:
            self.clear_in_flight()
            self.xfer_busy = False
            return True
        if operation in (1, 2):
            return self.xfer_block(entry, self.xfer_entry(1), operation == 1)
        if operation == 3:
            mask = field(entry, 7, 0)
            if any(mask >> h & 1 and self.owner[h] != TRANSFER_SIDE for h in range(8)):
                return False
            self.clear_in_flight()
            for h in range(8):
                if mask >> h & 1:
                    self.owner[h] = COMPUTE_SIDE
            self.xfer_advance(1)
            return True
        if operation == 4:
            self.clear_in_flight(loads=False)
            second = self.xfer_entry(1)
            tag = field(entry, 15, 0)
            address = field(second, 9, 0)
            length = field(second, 18, 10) + 1
            words = []
            for i in range(length):
                word = self.bank[(address + i) % BANK_WORDS]
                if word is None:
                    raise ModelError("SEND of bank word %d that was never written" % ((address + i) % BANK_WORDS))
                words.append(word)
            self.own_words.append((1, header(self.chain_id, RESULT, length, (tag << 16) | address)))
            self.own_words.extend((0, w) for w in words)
            self.xfer_advance(2)
            return True
        if operation == 5:
            mask = field(entry, 7, 0)
            if any(mask >> h & 1 and self.owner[h] != TRANSFER_SIDE for h in range(8)):
                return False
            self.clear_in_flight()
            self.xfer_advance(1)
            return True
        if operation == 6:
            count = field(entry, 15, 0)
            if self.credit < count:
                return False
            self.credit -= count
            self.xfer_advance(1)
            return True
        self.xfer_advance(1)
        return True

    def xfer_entry(self, offset):
        entry = self.xfer_list[(self.xfer_pc + offset) % XFER_ENTRIES]
        if entry is None:
            raise ModelError("transfer entry %d was never written" % ((self.xfer_pc + offset) % XFER_ENTRIES))
        return entry

    def xfer_advance(self, entries):
        self.xfer_pc = (self.xfer_pc + entries) % XFER_ENTRIES
        self.xfer_repeat = 0

    def xfer_block(self, first, second, load):
        rows, addresses = transfer_targets(first, second, self.xfer_repeat)
        if any(self.owner[row // 4] != TRANSFER_SIDE for row in rows):
            return False
        if load:
            for row, address in zip(rows, addresses):
                word = self.bank[address]
                if word is None:
                    raise ModelError("LOAD of bank word %d that was never written" % address)
                if address in self.store_words and self.store_words[address] != word:
                    raise ModelError("LOAD of bank word %d races a store in flight" % address)
                changes = self.register_bank[row] != word
                if changes and row in self.store_rows:
                    raise ModelError("LOAD into row %d races a store in flight" % row)
                if changes and row in self.load_rows:
                    raise ModelError("two loads in flight write row %d" % row)
                self.load_rows.setdefault(row, self.register_bank[row])
                self.load_words.add(address)
                self.loaded_since_settle.add(address)
                self.register_bank[row] = word
        else:
            for row, address in zip(rows, addresses):
                word = self.read_row(row)
                if row in self.load_rows and self.load_rows[row] != word:
                    raise ModelError("STORE of row %d races a load in flight" % row)
                changes = self.bank[address] != word
                if changes and address in self.load_words:
                    raise ModelError("STORE into bank word %d races a load in flight" % address)
                if changes and address in self.store_words:
                    raise ModelError("two stores in flight write bank word %d" % address)
                self.store_words.setdefault(address, self.bank[address])
                self.store_rows.add(row)
                self.bank[address] = word
        self.xfer_repeat += 1
        if self.xfer_repeat == field(first, 18, 11) + 1:
            self.xfer_advance(2)
        return True


def transfer_targets(first, second, repetition):
    """Give the register-bank rows and bank words of one repetition."""
    shape = field(first, 27, 26)
    file_index = field(first, 25, 24)
    half = field(first, 23, 23)
    entry = field(first, 22, 20)
    pair = field(first, 19, 19)
    ring = Ring(field(first, 10, 9), field(first, 8, 7) + 1)
    address = (field(second, 9, 0) + repetition * field(second, 19, 10)) % BANK_WORDS

    if shape == 0:
        offset = (file_index - ring.first + repetition) % ring.files
        target = ring.first + offset
        rows = [8 * target + i for i in range(8)]
    elif shape == 1:
        offset = (2 * (file_index - ring.first) + half + repetition) % (2 * ring.files)
        target = 2 * ring.first + offset
        rows = [4 * target + i for i in range(4)]
    elif shape == 2:
        row_entry = (entry + repetition) % 8
        rows = [8 * f + row_entry for f in range(4)]
    else:
        row_entry = (entry + repetition) % 8
        rows = [8 * (2 * pair + i) + row_entry for i in range(2)]
    addresses = [(address + i) % BANK_WORDS for i in range(len(rows))]
    return rows, addresses


# Encoders for cases and tests

def encode_pointer(first, files, start, step, restart=0):
    return (first | ((files - 1) << 2) | (start << 4) | ({0: 0, 1: 1, -1: 3}[step] << 9)
            | ((restart & 0x1F) << 11))


def encode_defa(register, mul=(6, 6), shf=(6, 6), alu1=(6, 6), alu2=(6, 6), alu1_fn=0, alu2_fn=0,
                shf_fn=0, shf_amount=0, shf_var=0, store_src=3, scale=0, acc_delay=0,
                store_delay=1, par_delay=0):
    return ((1 << 60) | (register << 58) | mul[0] | (mul[1] << 3) | (shf[0] << 6) | (shf[1] << 9)
            | (alu1[0] << 12) | (alu1[1] << 15) | (alu2[0] << 18) | (alu2[1] << 21)
            | (alu1_fn << 24) | (alu2_fn << 27) | (shf_fn << 30) | (shf_amount << 32)
            | (shf_var << 38) | (store_src << 39) | (scale << 41) | (acc_delay << 46)
            | (store_delay << 50) | (par_delay << 54))


def encode_defb(register, pointer_a, pointer_b, result=(3, 1, 0, 1), par=(0, 1), inner=8, release=None):
    result_first, result_files, result_start, result_step = result
    return ((2 << 60) | (register << 58) | pointer_a | (pointer_b << 16) | (result_first << 32)
            | ((result_files - 1) << 34) | (result_start << 36) | ((result_step & 0x1F) << 41)
            | (par[0] << 46) | ({0: 0, 1: 1, -1: 3}[par[1]] << 49) | ((inner - 1) << 51)
            | ({None: 0, "a": 1, "b": 2}[release] << 54))


def encode_run(register, count=0, load=True, restore=False, discrete=False):
    return ((3 << 60) | (register << 58) | (count & MASK16) | (int(load) << 55)
            | (int(restore) << 56) | (int(discrete) << 57))


def encode_give(mask):
    return (4 << 60) | mask


MOP_END = 0


def encode_transfer(load, shape, address, stride=0, repeat=1, file=0, half=0, entry=0, pair=0,
                    ring_first=0, ring_files=1):
    first = (((1 if load else 2) << 28) | (shape << 26) | (file << 24) | (half << 23) | (entry << 20)
             | (pair << 19) | ((repeat - 1) << 11) | (ring_first << 9) | ((ring_files - 1) << 7))
    second = (address & 0x3FF) | ((stride & 0x3FF) << 10)
    return [first, second]


def encode_swap(mask):
    return [(3 << 28) | mask]


def encode_send(tag, address, length):
    return [(4 << 28) | tag, (address & 0x3FF) | ((length - 1) << 10)]


def encode_wait(mask):
    return [(5 << 28) | mask]


def encode_arrive(count):
    return [(6 << 28) | (count & MASK16)]


XFER_END = [0]
