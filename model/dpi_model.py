"""Reference model of lobelia-dpi"""

from dataclasses import dataclass, field

WINDOW_BYTES = 64
BEATS = 4
STATES = 128
CLASSES = 32

# register addresses
REG_CTRL = 0x0000
REG_STATUS = 0x0001
REG_FRAME_ERRORS = 0x0004
REG_WINDOWS = 0x0005
REG_RECORDS = 0x0006
REG_TABLE_LO = 0x0010
REG_TABLE_HI = 0x0011
REG_TABLE_WRITE = 0x0012
REG_CLASS_WRITE = 0x0013
REG_DEPTH0 = 0x0020


@dataclass
class Meta:
    flow: int
    offset: int
    length: int
    state: int
    done: int

    @classmethod
    def unpack(cls, word):
        return cls(flow=(word >> 40) & 0xFFFFFF,
                   offset=(word >> 24) & 0xFFFF,
                   length=(word >> 8) & 0xFFFF,
                   state=(word >> 1) & 0x7F,
                   done=word & 1)

    def pack(self):
        return ((self.flow & 0xFFFFFF) << 40
                | (self.offset & 0xFFFF) << 24
                | (self.length & 0xFFFF) << 8
                | (self.state & 0x7F) << 1
                | (self.done & 1))


@dataclass
class Record:
    flow: int
    tag: int
    offset: int

    def pack(self):
        return (self.flow & 0xFFFFFF) << 24 | (self.tag & 0xFF) << 16 | (self.offset & 0xFFFF)


class UnwrittenEntry(Exception):
    pass


class Tables:
    """Class map and transition banks as the register port writes them."""

    def __init__(self):
        self.class_map = [None] * 256
        self.words = {}

    def copy(self):
        other = Tables()
        other.class_map = list(self.class_map)
        other.words = dict(self.words)
        return other

    @staticmethod
    def place(state, cls):
        # bank c[4:3], word {s, c[2]}, entry c[1:0]
        bank = (cls >> 3) & 3
        word = ((state & 0x7F) << 1) | ((cls >> 2) & 1)
        return bank, word, cls & 3

    def set_entry(self, state, cls, next_state, accept, tag):
        bank, word, slot = self.place(state, cls)
        entry = (tag & 0xFF) << 8 | (accept & 1) << 7 | (next_state & 0x7F)
        old = self.words.get((bank, word), 0)
        mask = 0xFFFF << (16 * slot)
        self.words[(bank, word)] = (old & ~mask) | (entry << (16 * slot))

    def entry(self, state, cls):
        bank, word, slot = self.place(state, cls)
        if (bank, word) not in self.words:
            raise UnwrittenEntry(f"state {state:#x} class {cls} reads unwritten bank {bank} word {word:#x}")
        value = (self.words[(bank, word)] >> (16 * slot)) & 0xFFFF
        return value & 0x7F, (value >> 7) & 1, value >> 8

    def byte_class(self, byte):
        cls = self.class_map[byte]
        if cls is None:
            raise UnwrittenEntry(f"class map entry {byte:#04x} unwritten")
        return cls

    def register_writes(self):
        """Register writes that load every written word and the whole class map."""
        writes = []
        staged_lo = staged_hi = None
        for (bank, word), value in sorted(self.words.items()):
            lo = value & 0xFFFFFFFF
            hi = value >> 32
            # skip a staging half that already holds the value
            if lo != staged_lo:
                writes.append((REG_TABLE_LO, lo))
                staged_lo = lo
            if hi != staged_hi:
                writes.append((REG_TABLE_HI, hi))
                staged_hi = hi
            writes.append((REG_TABLE_WRITE, bank << 8 | word))
        for byte, cls in enumerate(self.class_map):
            if cls is not None:
                writes.append((REG_CLASS_WRITE, (cls & 0x1F) << 8 | byte))
        return writes

    def apply_register_write(self, address, data, staging):
        """Apply one register write as the block does while drained."""
        if address == REG_TABLE_LO:
            staging[0] = data
        elif address == REG_TABLE_HI:
            staging[1] = data
        elif address == REG_TABLE_WRITE:
            bank = (data >> 8) & 3
            word = data & 0xFF
            self.words[(bank, word)] = staging[1] << 32 | staging[0]
        elif address == REG_CLASS_WRITE:
            self.class_map[data & 0xFF] = (data >> 8) & 0x1F


def build_dfa(patterns, class_of_byte, state_ids):
    """Aho-Corasick DFA over byte classes.

    patterns: list of (bytes, tag). class_of_byte: 256 classes.
    state_ids: state numbers to use, the first one being the start state.
    Returns (tables, start_state).
    """
    tables = Tables()
    tables.class_map = list(class_of_byte)
    used = sorted(set(class_of_byte))

    # trie over classes
    goto = [{}]
    output = [None]
    for text, tag in patterns:
        node = 0
        for byte in text:
            cls = class_of_byte[byte]
            if cls not in goto[node]:
                goto[node][cls] = len(goto)
                goto.append({})
                output.append(None)
            node = goto[node][cls]
        if output[node] is None:
            output[node] = tag
    if len(goto) > len(state_ids):
        raise ValueError(f"{len(goto)} trie nodes, {len(state_ids)} state numbers")

    # failure links, breadth first
    fail = [0] * len(goto)
    order = []
    queue = list(goto[0].values())
    while queue:
        node = queue.pop(0)
        order.append(node)
        for cls, child in goto[node].items():
            back = fail[node]
            while back and cls not in goto[back]:
                back = fail[back]
            fail[child] = goto[back].get(cls, 0)
            if output[child] is None:
                output[child] = output[fail[child]]
            queue.append(child)

    # full transition function, with the accept flag on the edge into a matching node
    def step(node, cls):
        while node and cls not in goto[node]:
            node = fail[node]
        return goto[node].get(cls, 0)

    for node in range(len(goto)):
        for cls in used:
            target = step(node, cls)
            tag = output[target]
            tables.set_entry(state_ids[node], cls, state_ids[target],
                             1 if tag is not None else 0, tag or 0)
    # fill the rest of each written word so that no entry is undefined
    for (bank, word) in list(tables.words):
        state = word >> 1
        for slot in range(4):
            cls = bank << 3 | (word & 1) << 2 | slot
            if cls not in used:
                tables.set_entry(state, cls, state_ids[0], 0, 0)
    return tables, state_ids[0]


def window_bytes(beats):
    """The 64 payload bytes of four 128-bit beats."""
    data = []
    for beat in beats:
        data.extend((beat >> (8 * j)) & 0xFF for j in range(16))
    return data


def scan_window(tables, header, payload, depth=None):
    """Scan one window. Returns (metadata word, list of Record).

    depth: None for the base revision, else the sixteen depth limits of the
    final revision.
    """
    meta = Meta.unpack(header)
    if meta.done or meta.offset >= meta.length:
        meta.done = 1
        return meta.pack(), []

    count = min(WINDOW_BYTES, meta.length - meta.offset)
    records = []

    # final revision: abandon a window that reaches past the largest limit
    if depth is not None and meta.offset + count - 1 > max(depth):
        state = meta.state
        for index in range(count):
            state, accept, tag = tables.entry(state, tables.byte_class(payload[index]))
            position = meta.offset + index
            if accept and position <= depth[tag >> 4]:
                records.append(Record(meta.flow, tag, position))
        out = Meta(meta.flow, meta.offset + count, meta.length, meta.state, 1)
        return out.pack(), records

    state = meta.state
    for index in range(count):
        state, accept, tag = tables.entry(state, tables.byte_class(payload[index]))
        position = meta.offset + index
        if accept and (depth is None or position <= depth[tag >> 4]):
            records.append(Record(meta.flow, tag, position))

    offset = meta.offset + count
    out = Meta(meta.flow, offset, meta.length, state, 1 if offset == meta.length else 0)
    return out.pack(), records


@dataclass
class Window:
    header: int
    beats: list = field(default_factory=list)
    aborted: bool = False


def frame_beats(beats):
    """Split a stream of (first, data, meta) beats into windows as the input does.

    Returns (windows, frame_errors, stray) where stray lists the indices of
    dropped beats. A trailing partial window is returned without its missing
    beats and is neither complete nor aborted.
    """
    windows = []
    stray = []
    errors = 0
    due = 0
    current = None
    for index, (first, data, meta) in enumerate(beats):
        if first:
            if due != 0:
                current.aborted = True
                errors += 1
            current = Window(header=meta, beats=[data])
            windows.append(current)
            due = 1
        elif due == 0:
            stray.append(index)
            errors += 1
        else:
            current.beats.append(data)
            due = (due + 1) % BEATS
    return windows, errors, stray
