from dataclasses import dataclass

# SIZES
ROWS = 2048
COLUMNS = 4
SLOTS = 16
ENTRIES = 16
LOAD_BEATS = 1024
SEL_BEATS = 8
POUT_BEATS = 256
ALL_ROWS = (1 << ROWS) - 1
MASK32 = 0xFFFFFFFF
MASK256 = (1 << 256) - 1
PACKET_PROGRAM = 0xC5

# ACTIVE ROWS
ACT_ALL = 0
ACT_SET = 1
ACT_CLEAR = 2

# FILTER OPERATIONS
OP_EQ = 0
OP_NE = 1
OP_LT = 2
OP_LE = 3
OP_GT = 4
OP_GE = 5
OP_LTU = 6
OP_LEU = 7
OP_GTU = 8
OP_GEU = 9
OP_PRED = 10
OP_NPRED = 11

# PROJECTION OPERATIONS
OP_ADD = 0
OP_SUB = 1
OP_MIN = 2
OP_MAX = 3
OP_MINU = 4
OP_MAXU = 5
OP_SEL = 6

# REJECTION CODES
REJECT_TYPE = 1
REJECT_COUNT = 2
REJECT_TLAST = 3
REJECT_RESERVED = 4
REJECT_OUTPUTS = 5
REJECT_MACRO = 6
REJECT_LOAD = 7


class Unspecified(Exception):
    """The stream asks for behaviour that the interface note leaves open."""


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


# ENTRY FORMAT

@dataclass(frozen=True)
class Entry:
    op: int = 0
    proj: int = 0
    branch: int = 0
    act: int = ACT_ALL
    sel: int = 0
    pred: int = 0
    out: int = 0
    chain_end: int = 1
    use_imm: int = 0
    col_a: int = 0
    col_b: int = 0
    imm: int = 0

    def encode(self):
        return ((self.imm & MASK32) << 32
                | self.op << 28
                | self.proj << 27
                | self.branch << 26
                | self.act << 24
                | self.sel << 20
                | self.pred << 16
                | self.out << 12
                | self.chain_end << 11
                | self.use_imm << 10
                | self.col_a << 6
                | self.col_b << 4)

    @classmethod
    def decode(cls, word):
        return cls(op=word >> 28 & 0xF,
                   proj=word >> 27 & 1,
                   branch=word >> 26 & 1,
                   act=word >> 24 & 3,
                   sel=word >> 20 & 0xF,
                   pred=word >> 16 & 0xF,
                   out=word >> 12 & 0xF,
                   chain_end=word >> 11 & 1,
                   use_imm=word >> 10 & 1,
                   col_a=word >> 6 & 3,
                   col_b=word >> 4 & 3,
                   imm=word >> 32 & MASK32)

    def reads_pred(self):
        if self.proj:
            return self.op == OP_SEL
        return self.op in (OP_PRED, OP_NPRED)

    def reads_sel(self):
        return self.act in (ACT_SET, ACT_CLEAR)

    def reserved(self):
        if self.act == 3:
            return True
        if self.proj:
            return self.op > OP_SEL
        return self.op > OP_NPRED


# STREAM ENCODING

def header_data(count, final, packet_type=PACKET_PROGRAM, reserved=0):
    return (reserved << 20) | (final & 0xF) << 16 | (count & 0x1F) << 8 | packet_type


def packet_beats(entries, final, count=None, packet_type=PACKET_PROGRAM):
    """Config packet beats (tuser, tlast, data) for a list of Entry or raw 64-bit words."""
    if count is None:
        count = len(entries)
    words = [e.encode() if isinstance(e, Entry) else e for e in entries]
    data = [header_data(count, final, packet_type)]
    for first in range(0, len(words), 4):
        beat = 0
        for m, word in enumerate(words[first:first + 4]):
            beat |= word << (64 * m)
        data.append(beat)
    return [(1, int(n == len(data) - 1), d) for n, d in enumerate(data)]


def load_beats(columns):
    """The 1,024 load beats of four columns of 2,048 values."""
    beats = []
    for n in range(LOAD_BEATS):
        column = columns[n >> 8]
        group = n & 0xFF
        data = 0
        for k in range(8):
            data |= (column[8 * group + k] & MASK32) << (32 * k)
        beats.append((0, int(n == LOAD_BEATS - 1), data))
    return beats


# CONFIG CHECKS

def check_header(header):
    if header & 0xFF != PACKET_PROGRAM:
        return REJECT_TYPE
    count = header >> 8 & 0x1F
    if count == 0 or count > ENTRIES:
        return REJECT_COUNT
    return 0


def check_entries(entries):
    if any(e.reserved() for e in entries):
        return REJECT_RESERVED

    roots = 0
    branches = 0
    last_projection = None
    for e in entries:
        if not e.proj:
            continue
        if e.branch:
            branches += 1
            if last_projection is None or last_projection.branch:
                return REJECT_OUTPUTS
        else:
            roots += 1
        last_projection = e
    if roots > 1 or branches > 1:
        return REJECT_OUTPUTS

    for e in entries:
        if not e.proj:
            if e.reads_sel() and e.out >> 3 == e.sel >> 3:
                return REJECT_MACRO
            if e.reads_pred() and e.out >> 3 == e.pred >> 3:
                return REJECT_MACRO
        if e.reads_sel() and e.reads_pred() and e.sel >> 3 != e.pred >> 3:
            return REJECT_MACRO
    return 0


# ENGINE

class Engine:
    """Ports-level state: column banks, selection store with tags, partial outputs."""

    def __init__(self, strict=True):
        self.strict = strict
        self.columns = [[None] * ROWS for _ in range(COLUMNS)]
        self.slot_value = [0] * SLOTS
        self.slot_known = [0] * SLOTS
        self.slot_tag = [None] * SLOTS
        self.pout = [0] * ROWS
        self.egress = []
        self.irqs = 0
        self.dones = 0
        self.rejections = []
        self.trace = []

    def reset(self):
        # Macro contents survive, but a slot not written since reset is unspecified.
        self.slot_tag = [None] * SLOTS
        self.slot_known = [0] * SLOTS

    # SELECTION STORE

    def read_slot(self, slot, what):
        if self.slot_tag[slot] is not None:
            return self.slot_tag[slot]
        if self.strict and self.slot_known[slot] != ALL_ROWS:
            raise Unspecified(f"{what} reads slot {slot}, which holds unwritten rows")
        return self.slot_value[slot]

    def write_slot(self, slot, vector):
        self.slot_value[slot] = vector
        self.slot_known[slot] = ALL_ROWS
        self.slot_tag[slot] = None

    # PASSES

    def active_rows(self, e):
        if e.act == ACT_ALL:
            return ALL_ROWS
        vector = self.read_slot(e.sel, "sel")
        return vector if e.act == ACT_SET else ALL_ROWS & ~vector

    def operands(self, e, row):
        a = self.columns[e.col_a][row]
        b = e.imm if e.use_imm else self.columns[e.col_b][row]
        if a is None or b is None:
            raise Unspecified(f"row {row} reads a column that was never loaded")
        return a, b

    def filter_pass(self, e):
        active = self.active_rows(e)
        pred = self.read_slot(e.pred, "pred") if e.reads_pred() else 0
        vector = ALL_ROWS & ~active if e.act == ACT_CLEAR else 0
        for row in range(ROWS):
            if not active >> row & 1:
                continue
            if e.op == OP_PRED:
                bit = pred >> row & 1
            elif e.op == OP_NPRED:
                bit = 1 - (pred >> row & 1)
            else:
                bit = int(compare(e.op, *self.operands(e, row)))
            vector |= bit << row
        self.write_slot(e.out, vector)
        return vector

    def projection_pass(self, e, written):
        active = self.active_rows(e)
        pred = self.read_slot(e.pred, "pred") if e.reads_pred() else 0
        for row in range(ROWS):
            if not active >> row & 1:
                continue
            a, b = self.operands(e, row)
            if e.op == OP_SEL:
                value = a if pred >> row & 1 else b
            else:
                value = project(e.op, a, b)
            self.pout[row] = value
            written[row] = True

    def run_program(self, entries):
        written = [False] * ROWS
        j = 0
        while j < len(entries):
            e = entries[j]
            if e.proj:
                self.trace.append(("project", j))
                self.projection_pass(e, written)
                j += 1
                continue

            self.trace.append(("filter", j))
            vector = self.filter_pass(e)
            j += 1
            if e.chain_end or j == len(entries):
                continue

            following = entries[j]
            if following.act == ACT_SET and vector == 0:
                constant = 0
            elif following.act == ACT_CLEAR and vector == ALL_ROWS:
                constant = ALL_ROWS
            else:
                continue

            last = j
            while not entries[last].chain_end and last < len(entries) - 1:
                last += 1
            if any(entries[k].proj for k in range(j, last + 1)):
                raise Unspecified(f"short-circuit at entry {j} would skip a projection")
            self.trace.append(("skip", j, last))
            self.slot_tag[entries[last].out] = constant
            j = last + 1
        return written

    # DRAIN

    def drain(self, final, written):
        if self.slot_tag[final] is not None:
            vector = self.slot_tag[final]
            known = ALL_ROWS
        else:
            vector = self.slot_value[final]
            known = self.slot_known[final]
        for i in range(SEL_BEATS):
            data = vector >> (256 * i) & MASK256
            care = known >> (256 * i) & MASK256
            self.egress.append((1, 0, data, care))
        for a in range(POUT_BEATS):
            data = 0
            care = 0
            for k in range(8):
                row = 8 * a + k
                if written[row]:
                    data |= self.pout[row] << (32 * k)
                    care |= MASK32 << (32 * k)
            self.egress.append((0, int(a == POUT_BEATS - 1), data, care))

    # INGEST

    def run(self, beats):
        """Take every ingest beat of a stream, then return (egress, irqs, dones)."""
        position = 0
        while position < len(beats):
            position = self.batch(beats, position)
        return self.egress, self.irqs, self.dones

    def batch(self, beats, position):
        tuser, tlast, header = beats[position]
        code = 0
        entries = []
        final = 0

        if tuser == 0:
            # A load beat in the header position opens a rejected batch of 1,024 beats.
            code = REJECT_TYPE
            load_start = position
        else:
            count = header >> 8 & 0x1F
            length = 1 + (count + 3) // 4
            packet = beats[position:position + length]
            if len(packet) < length:
                raise Unspecified("stream ends inside a config packet")
            if any(beat[0] != 1 for beat in packet):
                raise Unspecified("load beat inside a config packet")
            code = check_header(header)
            if not code and any(beat[1] != int(n == length - 1) for n, beat in enumerate(packet)):
                code = REJECT_TLAST
            if not code:
                for j in range(count):
                    entries.append(Entry.decode(packet[1 + j // 4][2] >> (64 * (j % 4)) & ((1 << 64) - 1)))
                code = check_entries(entries)
            final = header >> 16 & 0xF
            load_start = position + length

        load = beats[load_start:load_start + LOAD_BEATS]
        if len(load) < LOAD_BEATS:
            raise Unspecified("stream ends inside a load")
        if not code:
            for n, (tuser, tlast, data) in enumerate(load):
                if tuser != 0 or tlast != int(n == LOAD_BEATS - 1):
                    code = REJECT_LOAD
                    break

        if code:
            self.rejections.append(code)
            self.irqs += 1
            return load_start + LOAD_BEATS

        for n, (tuser, tlast, data) in enumerate(load):
            column = self.columns[n >> 8]
            group = n & 0xFF
            for k in range(8):
                column[8 * group + k] = data >> (32 * k) & MASK32

        self.rejections.append(0)
        written = self.run_program(entries)
        self.drain(final, written)
        self.dones += 1
        return load_start + LOAD_BEATS


# ROW OPERATIONS

def compare(op, a, b):
    if op == OP_EQ:
        return a == b
    if op == OP_NE:
        return a != b
    if op == OP_LT:
        return signed(a) < signed(b)
    if op == OP_LE:
        return signed(a) <= signed(b)
    if op == OP_GT:
        return signed(a) > signed(b)
    if op == OP_GE:
        return signed(a) >= signed(b)
    if op == OP_LTU:
        return a < b
    if op == OP_LEU:
        return a <= b
    if op == OP_GTU:
        return a > b
    if op == OP_GEU:
        return a >= b
    raise ValueError(f"filter op {op} reads no column")


def project(op, a, b):
    if op == OP_ADD:
        return (a + b) & MASK32
    if op == OP_SUB:
        return (a - b) & MASK32
    if op == OP_MIN:
        return a if signed(a) <= signed(b) else b
    if op == OP_MAX:
        return a if signed(a) >= signed(b) else b
    if op == OP_MINU:
        return min(a, b)
    if op == OP_MAXU:
        return max(a, b)
    raise ValueError(f"projection op {op} has no value")


# VECTOR FILES

def read_in_file(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            tuser, tlast, data = line.split()
            beats.append((int(tuser, 16), int(tlast, 16), int(data, 16)))
    return beats


def format_in_beat(beat):
    tuser, tlast, data = beat
    return f"{tuser:x} {tlast:x} {data:064x}"


def format_exp_beat(beat):
    tuser, tlast, data, care = beat
    return f"{tuser:x} {tlast:x} {data & care:064x} {care:064x}"
