# Bathinda-DMA reference model

from dataclasses import dataclass, field
from enum import IntEnum

LINE_BYTES = 64
WORD_BYTES = 8
WORDS_PER_LINE = 8
PAGE_BYTES = 4096
VA_LIMIT = 1 << 57
BEAT_MASK = (1 << 128) - 1
DATA_MASK = (1 << 64) - 1
WORD_MASK = (1 << 72) - 1

RESET_INFLIGHT = 64
RESET_MAX_LENGTH = 0xFFFF_FFFF
MAX_INFLIGHT = 64
IOTLB_WAYS = 4


# Configurations

@dataclass(frozen=True)
class Config:
    top: str
    tracker_depth: int
    iotlb_sets: int
    chunk_fifo_depth: int


CONFIGS = {config.top: config for config in (
    Config("bathinda_dma", tracker_depth=32, iotlb_sets=64, chunk_fifo_depth=8),
    Config("bathinda_dma_large", tracker_depth=64, iotlb_sets=128, chunk_fifo_depth=16),
)}
DEFAULT_CONFIG = "bathinda_dma"


def config_named(config):
    if isinstance(config, Config):
        return config
    if config not in CONFIGS:
        raise ValueError(f"unknown configuration '{config}', expected one of {', '.join(CONFIGS)}")
    return CONFIGS[config]


class Status(IntEnum):
    DONE = 0
    SOURCE_FAULT = 1
    DESTINATION_FAULT = 2
    UNCORRECTABLE = 3
    REJECTED = 4
    INVALIDATION_DONE = 5


class Opcode(IntEnum):
    COPY = 1
    LIMITS = 2
    INVALIDATION = 3


class WordState(IntEnum):
    CLEAN = 0
    CORRECTED = 1
    UNCORRECTABLE = 2


def line_base(address):
    return address & ~(LINE_BYTES - 1)


def weight(value):
    return bin(value).count("1")


# Error correction

H_COLUMNS = ([value for value in range(256) if weight(value) == 3]
             + [value for value in range(256) if weight(value) == 5][:8])


def check_bits(data):
    check = 0
    for bit, column in enumerate(H_COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def encode_word(data):
    return check_bits(data) << 64 | data


def decode_word(word):
    data = word & DATA_MASK
    syndrome = (word >> 64) ^ check_bits(data)

    if syndrome == 0:
        return data, WordState.CLEAN
    if syndrome in H_COLUMNS:
        return data ^ 1 << H_COLUMNS.index(syndrome), WordState.CORRECTED
    if weight(syndrome) == 1:
        return data, WordState.CORRECTED
    return data, WordState.UNCORRECTABLE


def pack_line(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << 72 * index
    return value


def unpack_line(value):
    return [value >> 72 * index & WORD_MASK for index in range(WORDS_PER_LINE)]


def encode_line(data):
    words = [int.from_bytes(data[8 * index:8 * index + 8], "little")
             for index in range(WORDS_PER_LINE)]
    return pack_line(encode_word(word) for word in words)


def line_data_bytes(value):
    return b"".join((word & DATA_MASK).to_bytes(8, "little") for word in unpack_line(value))


# Command packets and records

@dataclass(frozen=True)
class Field:
    name: str
    beat: int
    low: int
    width: int


@dataclass(frozen=True)
class Layout:
    opcode: int
    beats: int
    fields: tuple

    def encode(self, **values):
        beats = [0] * self.beats
        beats[0] = self.opcode
        for item in self.fields:
            value = values[item.name]
            if not 0 <= value < 1 << item.width:
                raise ValueError(f"{item.name} {value:x} does not fit its {item.width}-bit field")
            beats[item.beat] |= value << item.low
        return tuple(beats)

    def decode(self, beats):
        return {item.name: beats[item.beat] >> item.low & ((1 << item.width) - 1)
                for item in self.fields}

    def has_reserved_bits(self, beats):
        defined = [0] * self.beats
        defined[0] = 0xF
        for item in self.fields:
            defined[item.beat] |= ((1 << item.width) - 1) << item.low
        return any(beat & ~mask & BEAT_MASK for beat, mask in zip(beats, defined))


COPY = Layout(Opcode.COPY, 2, (
    Field("tag", 0, 8, 16),
    Field("pasid", 0, 24, 20),
    Field("length", 0, 44, 32),
    Field("src", 1, 0, 57),
    Field("dst", 1, 64, 57),
))

LIMITS = Layout(Opcode.LIMITS, 1, (
    Field("tag", 0, 8, 16),
    Field("inflight", 0, 24, 7),
    Field("max_length", 0, 32, 32),
))

INVALIDATION = Layout(Opcode.INVALIDATION, 1, (
    Field("scope", 0, 4, 2),
    Field("tag", 0, 8, 16),
    Field("pasid", 0, 24, 20),
    Field("vpn", 0, 44, 45),
))

LAYOUTS = {layout.opcode: layout for layout in (COPY, LIMITS, INVALIDATION)}


@dataclass(frozen=True)
class Record:
    tag: int
    status: Status
    byte_count: int = 0
    va: int = 0

    def pack(self):
        return self.tag | self.status << 16 | self.byte_count << 19 | self.va << 51


@dataclass(frozen=True)
class LineRead:
    tag: int
    line: int


@dataclass(frozen=True)
class LineWrite:
    tag: int
    line: int
    data: int
    enables: int


# Chunks

@dataclass(frozen=True)
class Chunk:
    offset: int
    size: int
    src: int
    dst: int

    @property
    def destination_page(self):
        return self.dst >> 12

    @property
    def source_pages(self):
        return list(range(self.src >> 12, ((self.src + self.size - 1) >> 12) + 1))

    def source_lines(self):
        return list(range(line_base(self.src), self.src + self.size, LINE_BYTES))

    def destination_lines(self):
        return list(range(line_base(self.dst), self.dst + self.size, LINE_BYTES))

    def used_source_bytes(self, line):
        return max(self.src, line), min(self.src + self.size, line + LINE_BYTES)

    def destination_enables(self, line):
        first = max(self.dst, line)
        end = min(self.dst + self.size, line + LINE_BYTES)
        return ((1 << (end - first)) - 1) << (first - line)


def cut_chunks(src, dst, length):
    offset = 0
    while offset < length:
        size = min(PAGE_BYTES - (dst + offset) % PAGE_BYTES, length - offset)
        yield Chunk(offset, size, src + offset, dst + offset)
        offset += size


def rotate_amount(src, dst):
    """Byte position in the destination line that source line byte 0 moves to."""
    return (dst - src) % LINE_BYTES


def word_bytes_mask(word):
    return 0xFF << WORD_BYTES * word


# Memory behind the line port

def initial_word(line, word):
    value = (line << 6 | word << 3 | 5) ^ 0x9E37_79B9_7F4A_7C15
    value = (value ^ value >> 30) * 0xBF58_476D_1CE4_E5B9 & DATA_MASK
    value = (value ^ value >> 27) * 0x94D0_49BB_1331_11EB & DATA_MASK
    return value ^ value >> 31


class Memory:
    """Slice data array, stored as 72-bit words with their check bits."""

    def __init__(self, initial=initial_word):
        self.initial = initial
        self.words = {}
        self.flips = {}

    def stored(self, line, word):
        key = (line, word)
        if key not in self.words:
            self.words[key] = encode_word(self.initial(line, word))
        return self.words[key]

    def flip(self, line, word, bit):
        self.flips[(line, word)] = self.flips.get((line, word), 0) ^ 1 << bit

    def flipped_bits(self, line, word):
        return weight(self.flips.get((line, word), 0))

    def read_line(self, line):
        return pack_line(self.stored(line, word) ^ self.flips.get((line, word), 0)
                         for word in range(WORDS_PER_LINE))

    def write_line(self, line, data, enables):
        for word in range(WORDS_PER_LINE):
            word_enables = enables >> WORD_BYTES * word & 0xFF
            given = data >> 72 * word & WORD_MASK

            # merge partial words and recompute their check bits
            if word_enables == 0xFF:
                self.words[(line, word)] = given
            elif word_enables:
                merged = self.stored(line, word) & DATA_MASK
                for byte in range(WORD_BYTES):
                    if word_enables >> byte & 1:
                        lane = 0xFF << 8 * byte
                        merged = merged & ~lane | given & lane
                self.words[(line, word)] = encode_word(merged)

    def data(self, line):
        return b"".join((self.stored(line, word) & DATA_MASK).to_bytes(8, "little")
                        for word in range(WORDS_PER_LINE))

    def read_bytes(self, address, count):
        result = bytearray()
        while len(result) < count:
            line = (address + len(result)) >> 6
            start = (address + len(result)) % LINE_BYTES
            result += self.data(line)[start:start + count - len(result)]
        return bytes(result)


# Translation

@dataclass(frozen=True)
class Translation:
    ppn: int
    read: bool
    write: bool

    @classmethod
    def from_perm(cls, ppn, perm):
        return cls(ppn, bool(perm & 1), bool(perm & 2))

    def allows(self, write):
        return self.write if write else self.read


class PageTable(dict):
    """MMU view: (pasid, vpn) to Translation, a missing key is a fault."""

    def map(self, pasid, vpn, ppn, perm):
        self[(pasid, vpn)] = Translation.from_perm(ppn, perm)


@dataclass
class TlbEntry:
    """The values that an IOTLB entry for one page may hold.

    present is set only when an entry for the page is certain to be installed,
    that is, when no fill into its set can have replaced it since.
    """
    translations: set
    present: bool
    filled_in_window: bool = True


@dataclass(frozen=True)
class Fault:
    status: Status
    va: int


@dataclass(frozen=True)
class ChunkTranslation:
    destination_ppn: int
    source_ppns: dict


@dataclass(frozen=True)
class Lookup:
    """Result of one page lookup, with the fill that a miss would make.

    kept holds the entry values that a hit would leave in place instead.
    """
    ppn: int | None
    fill: Translation | None
    kept: frozenset


class IotlbSet:
    """Ways and pseudo-LRU tree of one set, followed while their order is known.

    A set is exact while at most one copy uses it between drains and every fill
    into it is certain. The tree holds the pair bit and the bits of ways 0-1 and
    2-3, each None until a lookup or fill sets it.
    """

    def __init__(self):
        self.exact = True
        self.ways = [None] * IOTLB_WAYS
        self.tree = [None] * 3
        self.users = set()
        self.fillers = set()
        self.evicted = {}
        self.settled = []

    def touch(self, way):
        self.tree[0] = 0 if way >= 2 else 1
        self.tree[1 + way // 2] = 1 - way % 2

    def victim(self):
        pair = self.tree[0]
        if pair is None or self.tree[1 + pair] is None:
            return None
        return 2 * pair + self.tree[1 + pair]


class Iotlb:
    def __init__(self, set_count, note):
        self.set_count = set_count
        self.note = note
        self.entries = {}
        self.sets = [IotlbSet() for _ in range(set_count)]
        self.window_keys = set()

    def set_index(self, vpn):
        return vpn % self.set_count

    def set_of(self, key):
        return self.sets[self.set_index(key[1])]

    def keys_in_set(self, index):
        return [key for key in self.entries if self.set_index(key[1]) == index]

    def walked_sets(self, scope, vpn):
        return [self.set_index(vpn)] if scope == 2 else range(self.set_count)

    def sets_between(self, low, high):
        if high - low + 1 >= self.set_count:
            return range(self.set_count)
        return sorted({self.set_index(vpn) for vpn in range(low, high + 1)})

    # Order of events in a set

    def use(self, key, serial):
        """A copy looks up or fills the key; a second copy in a window loses the set's order."""
        state = self.set_of(key)
        if state.exact and state.users - {serial}:
            self.lose_order(state)
            self.disturb(state, serial)
        state.users.add(serial)
        self.window_keys.add(key)

    def lose_order(self, state):
        if not state.exact:
            return
        state.exact = False
        state.tree = [None] * 3

        # entries evicted in this window may still be in place for other copies
        for key, entry in state.evicted.items():
            if key in self.entries:
                self.entries[key].translations |= entry.translations
            else:
                self.entries[key] = entry
        state.evicted = {}

        # a fill in this window may then have replaced any entry of the set
        if state.fillers:
            index = self.sets.index(state)
            for key in self.keys_in_set(index):
                self.entries[key].present = False

    def log(self, key, serial, text):
        """Keeps a lookup whose result holds only while no other copy changes its set."""
        self.set_of(key).settled.append((serial, text))

    def disturb(self, state, serial):
        for user, text in state.settled:
            if user != serial:
                self.note(text)
        state.settled = [(user, text) for user, text in state.settled if user == serial]

    def unsettle(self, indices, serial):
        for index in indices:
            state = self.sets[index]
            state.users.add(serial)
            self.lose_order(state)
            self.disturb(state, serial)

    def settle(self):
        """An inexact set that holds no entry and no copy in flight is empty again."""
        occupied = {self.set_index(key[1]) for key in self.entries}
        for index, state in enumerate(self.sets):
            if not state.exact and not state.users and index not in occupied:
                self.sets[index] = IotlbSet()

    # Lookups, fills and invalidations

    def look(self, keys, serial):
        """One lookup of each key in order, pointing the tree away from every way found."""
        for key in keys:
            self.use(key, serial)
            state = self.set_of(key)
            if state.exact and key in state.ways:
                state.touch(state.ways.index(key))

    def fill(self, key, translation, serial, certain, kept=frozenset()):
        self.use(key, serial)
        state = self.set_of(key)
        concurrent = bool(state.fillers - {serial})
        state.fillers.add(serial)
        if not certain:
            self.lose_order(state)

        if state.exact:
            self.fill_way(state, key)
        if state.exact:
            self.entries[key] = TlbEntry({translation} | kept, True)
            return
        self.disturb(state, serial)

        # mark the other entries of the set as possibly replaced
        for other_key, entry in self.entries.items():
            if other_key != key and self.set_index(other_key[1]) == self.set_index(key[1]):
                entry.present = False

        # install or widen the entry
        entry = self.entries.get(key)
        if certain:
            self.entries[key] = TlbEntry({translation} | kept, not concurrent)
        elif entry is None:
            self.entries[key] = TlbEntry({translation}, False)
        else:
            entry.translations.add(translation)
            entry.present = entry.present and not concurrent
            entry.filled_in_window = True

    def fill_way(self, state, key):
        """Takes the key's own way, else the lowest empty way, else the tree's victim."""
        if key in state.ways:
            way = state.ways.index(key)
        elif None in state.ways:
            way = state.ways.index(None)
        else:
            way = state.victim()
            if way is None:
                self.lose_order(state)
                return
            replaced = state.ways[way]
            entry = self.entries.pop(replaced)
            if replaced in state.evicted:
                entry.translations |= state.evicted[replaced].translations
            state.evicted[replaced] = entry
        state.ways[way] = key
        state.touch(way)

    def invalidate(self, scope, pasid, vpn):
        for index in self.walked_sets(scope, vpn):
            state = self.sets[index]
            in_scope = [key for key in dict.fromkeys(self.keys_in_set(index) + list(state.evicted))
                        if scope == 0 or key[0] == pasid and (scope == 1 or key[1] == vpn)]
            removed = bool(in_scope)
            for key in in_scope:
                state.evicted.pop(key, None)
                if key not in self.entries:
                    continue
                if key in state.ways:
                    state.ways[state.ways.index(key)] = None

                # keep pages of copies still in flight, which may look them up again
                if self.entries[key].filled_in_window or key in self.window_keys:
                    self.entries[key].present = False
                else:
                    del self.entries[key]

            if removed and state.users:
                self.lose_order(state)
                self.disturb(state, None)
        self.settle()

    def clear(self):
        self.entries = {}
        self.sets = [IotlbSet() for _ in range(self.set_count)]
        self.window_keys = set()

    def end_window(self):
        for state in self.sets:
            state.users = set()
            state.fillers = set()
            state.evicted = {}
            state.settled = []
        self.window_keys = set()
        for entry in self.entries.values():
            entry.filled_in_window = False
        self.settle()


# Engine

@dataclass
class Pending:
    """A packet sent since the last drain, with what its copy touched."""
    description: str
    record: Record | None = None
    pages: set = field(default_factory=set)
    read_bytes: dict = field(default_factory=dict)
    written_bytes: dict = field(default_factory=dict)


def overlapping_lines(first, second):
    return sorted(line for line, mask in first.items() if mask & second.get(line, 0))


class Engine:
    def __init__(self, page_table=None, memory=None, config=DEFAULT_CONFIG):
        self.config = config_named(config)
        self.page_table = PageTable() if page_table is None else page_table
        self.memory = Memory() if memory is None else memory
        self.iotlb = Iotlb(self.config.iotlb_sets, self.note)
        self.inflight_limit = RESET_INFLIGHT
        self.max_length = RESET_MAX_LENGTH
        self.records = []
        self.reads = []
        self.writes = []
        self.notes = []
        self.pending = []
        self.serial = 0

    # Environment

    def map(self, pasid, vpn, ppn, perm):
        users = [p.description for p in self.pending if (pasid, vpn) in p.pages]
        if users and self.page_table.get((pasid, vpn)) != Translation.from_perm(ppn, perm):
            self.note(f"page {pasid:x}:{vpn:x} changes while {', '.join(users)} may still "
                      f"translate it, so either mapping may be used")
        self.page_table.map(pasid, vpn, ppn, perm)

    def flip(self, line, word, bit):
        users = [p.description for p in self.pending
                 if p.read_bytes.get(line, 0) & word_bytes_mask(word)]
        if users:
            self.note(f"line {line:x} word {word} changes while {', '.join(users)} "
                      f"may still read it")
        self.memory.flip(line, word, bit)

    def drain(self):
        self.pending = []
        self.iotlb.end_window()

    def core_reset(self):
        lost = [pending.record for pending in self.pending if pending.record is not None]
        self.records = [record for record in self.records
                        if not any(record is other for other in lost)]

        for pending in self.pending:
            if pending.record is not None:
                self.note(f"{pending.description} was in progress at a core reset, "
                          f"so no record is expected")
            if pending.written_bytes:
                self.note(f"the destination of {pending.description} is not specified "
                          f"after the core reset")
        self.pending = []
        self.iotlb.clear()
        self.inflight_limit = RESET_INFLIGHT
        self.max_length = RESET_MAX_LENGTH

    def mmu_reset(self):
        """Outstanding misses are requested again, so no record changes."""

    def note(self, text):
        self.notes.append(text)

    # Command port

    def copy(self, tag, pasid, src, dst, length):
        return self.send(COPY.encode(tag=tag, pasid=pasid, src=src, dst=dst, length=length))

    def set_limits(self, tag, inflight, max_length):
        return self.send(LIMITS.encode(tag=tag, inflight=inflight, max_length=max_length))

    def invalidate(self, tag, scope, pasid, vpn):
        return self.send(INVALIDATION.encode(tag=tag, scope=scope, pasid=pasid, vpn=vpn))

    def send(self, beats):
        opcode = beats[0] & 0xF
        tag = beats[0] >> 8 & 0xFFFF
        layout = LAYOUTS.get(opcode)

        # reject unknown opcodes and reserved bits
        if layout is None:
            if len(beats) != 1:
                raise ValueError("a packet with an unknown opcode is one beat long")
            return self.reject(tag)
        if len(beats) != layout.beats:
            raise ValueError(f"opcode {opcode} takes {layout.beats} beats")
        if layout.has_reserved_bits(beats):
            return self.reject(tag)

        fields = layout.decode(beats)
        if opcode == Opcode.COPY:
            return self.run_copy(**fields)
        if opcode == Opcode.LIMITS:
            return self.apply_limits(**fields)
        return self.run_invalidation(**fields)

    def reject(self, tag):
        return self.finish(Pending(f"packet {tag:x}"), Record(tag, Status.REJECTED))

    def finish(self, pending, record):
        pending.record = record
        self.records.append(record)
        self.pending.append(pending)
        return record

    def apply_limits(self, tag, inflight, max_length):
        if not 1 <= inflight <= MAX_INFLIGHT or max_length == 0:
            return self.reject(tag)
        self.inflight_limit = inflight
        self.max_length = max_length
        return None

    def run_invalidation(self, tag, scope, pasid, vpn):
        if scope == 3 or (scope == 0 and pasid) or (scope < 2 and vpn):
            return self.reject(tag)
        self.iotlb.invalidate(scope, pasid, vpn)
        pending = Pending(f"invalidation {tag:x}")
        return self.finish(pending, Record(tag, Status.INVALIDATION_DONE))

    # Copies

    def run_copy(self, tag, pasid, src, dst, length):
        if (length == 0 or length > self.max_length
                or src < dst + length and dst < src + length
                or src + length > VA_LIMIT or dst + length > VA_LIMIT):
            return self.reject(tag)

        self.serial += 1
        pending = Pending(f"copy {tag:x}")
        record = Record(tag, Status.DONE, length)
        resume = None

        for chunk in cut_chunks(src, dst, length):
            translated = self.translate(pasid, chunk, pending)
            if isinstance(translated, Fault):
                record = Record(tag, translated.status, chunk.offset, translated.va)
                resume = chunk.offset
                break

            source, bad_word = self.read_source(tag, chunk, translated.source_ppns, pending)

            # stop at the destination line that takes the first bad byte
            stop = None
            if bad_word is not None:
                first_bad = chunk.dst + max(bad_word, chunk.src) - chunk.src
                stop = line_base(first_bad)
            self.write_destination(tag, chunk, translated.destination_ppn, source, stop,
                                   pending)

            if bad_word is not None:
                record = Record(tag, Status.UNCORRECTABLE, max(stop - dst, 0), bad_word)
                resume = chunk.offset + chunk.size
                break

        if resume is not None:
            self.fill_after_abort(pasid, src + resume, dst + resume, length - resume)
        self.check_hazards(pending)
        return self.finish(pending, record)

    def translate(self, pasid, chunk, pending):
        requests = [(chunk.destination_page, True)]
        requests += [(vpn, False) for vpn in chunk.source_pages]
        keys = [(pasid, vpn) for vpn, write in requests]

        self.iotlb.look(keys, self.serial)
        results = []
        for vpn, write in requests:
            pending.pages.add((pasid, vpn))
            results.append((vpn, write, self.lookup(pasid, vpn, write, pending)))

        # report the destination first, then source pages in ascending order
        faults = [(vpn, write) for vpn, write, result in results if result.ppn is None]
        if len(faults) > 1:
            kind = "destination" if faults[0][1] else "source"
            self.note(f"{pending.description} has {len(faults)} faulting pages in the chunk "
                      f"at offset {chunk.offset:x}; the record reports {kind} page "
                      f"{faults[0][0]:x}")

        # fill misses in page order, each followed by a lookup of every page
        for vpn, write, result in results:
            if result.fill is not None:
                self.iotlb.fill((pasid, vpn), result.fill, self.serial, not faults,
                                result.kept)
                self.iotlb.look(keys, self.serial)

        if faults:
            vpn, write = faults[0]
            if write:
                return Fault(Status.DESTINATION_FAULT, chunk.dst)
            return Fault(Status.SOURCE_FAULT, max(chunk.src, vpn << 12))

        return ChunkTranslation(results[0][2].ppn,
                                {vpn: result.ppn for vpn, write, result in results[1:]})

    def lookup(self, pasid, vpn, write, pending):
        key = (pasid, vpn)
        current = self.page_table.get(key)
        missed = current.ppn if current is not None and current.allows(write) else None

        # collect every outcome that the IOTLB state allows
        entry = self.iotlb.entries.get(key)
        usable = set()
        may_miss = entry is None or not entry.present
        hidden_read = False
        if entry is not None:
            for translation in entry.translations:
                if translation.allows(write):
                    usable.add(translation)
                else:
                    may_miss = True
                    hidden_read |= not write
        hits = {translation.ppn for translation in usable}
        outcomes = hits | ({missed} if may_miss else set())

        chosen = missed if may_miss else min(hits)
        result = "a fault" if chosen is None else f"frame {chosen:x}"
        if len(outcomes) > 1:
            self.note(f"page {pasid:x}:{vpn:x} may hit a stale IOTLB entry, so its "
                      f"translation is not specified; the model gives {result}")

        # keep a certain result that another order of events in the set could change
        held = set(entry.translations) if entry is not None else set()
        evicted = self.iotlb.set_of(key).evicted.get(key)
        if evicted is not None:
            held |= evicted.translations
        possible = {translation.ppn for translation in held if translation.allows(write)}
        if len(outcomes) == 1 and len(possible | {missed}) > 1:
            self.iotlb.log(key, self.serial,
                           f"{pending.description} looks up page {pasid:x}:{vpn:x} while "
                           f"packets in flight with it change IOTLB set "
                           f"{self.iotlb.set_index(vpn):x}, so its translation is not "
                           f"specified; the model gives {result}")
        if hidden_read and missed is not None:
            self.note(f"page {pasid:x}:{vpn:x} is held without read permission and now "
                      f"allows reading; the model treats the source hit as a miss")

        if may_miss:
            return Lookup(chosen, current, frozenset(usable))
        return Lookup(chosen, None, frozenset())

    def fill_after_abort(self, pasid, src, dst, length):
        """Pages of the rest of an aborted copy may have been translated."""
        if length <= 0:
            return
        ranges = ((src >> 12, (src + length - 1) >> 12), (dst >> 12, (dst + length - 1) >> 12))
        for low, high in ranges:
            self.iotlb.unsettle(self.iotlb.sets_between(low, high), self.serial)
        for (map_pasid, vpn), translation in list(self.page_table.items()):
            if map_pasid == pasid and any(low <= vpn <= high for low, high in ranges):
                self.iotlb.fill((pasid, vpn), translation, self.serial, False)

    def read_source(self, tag, chunk, source_ppns, pending):
        """Returns the chunk's source lines by VA and the first bad word that it uses."""
        source = {}
        bad_words = []

        for line in chunk.source_lines():
            pa_line = source_ppns[line >> 12] << 6 | (line >> 6) % 64
            self.reads.append(LineRead(tag, pa_line))
            first, end = chunk.used_source_bytes(line)
            used = ((1 << (end - first)) - 1) << (first - line)
            pending.read_bytes[pa_line] = pending.read_bytes.get(pa_line, 0) | used

            # correct each word and find the used uncorrectable ones
            data = bytearray()
            for word, value in enumerate(unpack_line(self.memory.read_line(pa_line))):
                corrected, state = decode_word(value)
                data += corrected.to_bytes(8, "little")
                if not used & word_bytes_mask(word):
                    continue
                if self.memory.flipped_bits(pa_line, word) >= 3:
                    self.note(f"line {pa_line:x} word {word} has three or more flipped bits, "
                              f"so its effect on {pending.description} is not specified")
                if state == WordState.UNCORRECTABLE:
                    bad_words.append(line + WORD_BYTES * word)
            source[line] = bytes(data)

        return source, min(bad_words, default=None)

    def write_destination(self, tag, chunk, destination_ppn, source, stop, pending):
        for line in chunk.destination_lines():
            if stop is not None and line >= stop:
                break
            enables = chunk.destination_enables(line)

            # gather the line's bytes, driving 0 where no byte is enabled
            data = bytearray(LINE_BYTES)
            for index in range(LINE_BYTES):
                if enables >> index & 1:
                    address = line + index - chunk.dst + chunk.src
                    data[index] = source[line_base(address)][address % LINE_BYTES]

            pa_line = destination_ppn << 6 | (line >> 6) % 64
            value = encode_line(data)
            self.memory.write_line(pa_line, value, enables)
            self.writes.append(LineWrite(tag, pa_line, value, enables))
            pending.written_bytes[pa_line] = pending.written_bytes.get(pa_line, 0) | enables

    def check_hazards(self, pending):
        lines = overlapping_lines(pending.read_bytes, pending.written_bytes)
        if lines:
            self.note(f"{pending.description} reads bytes that it writes through another "
                      f"mapping (line {lines[0]:x}), so its destination is not specified")

        for other in self.pending:
            lines = (overlapping_lines(pending.written_bytes, other.written_bytes)
                     + overlapping_lines(pending.written_bytes, other.read_bytes)
                     + overlapping_lines(pending.read_bytes, other.written_bytes))
            if lines:
                self.note(f"{pending.description} and {other.description} are in flight "
                          f"together on line {lines[0]:x}, so the result there is not specified")


# Scenario files

class CaseError(Exception):
    pass


ARGUMENTS = {"map": 4, "copy": 5, "limits": 3, "inval": 4, "flip": 3, "drain": 0, "expect": 4}


def parse_number(text, where):
    try:
        return int(text, 16)
    except ValueError:
        raise CaseError(f"{where}: '{text}' is not a hex number") from None


def run_case(lines, name="case", config=DEFAULT_CONFIG):
    engine = Engine(config=config)

    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        directive, arguments = words[0], words[1:]
        where = f"{name}:{number}"

        # check the directive and its argument count
        if directive not in ARGUMENTS:
            raise CaseError(f"{where}: unknown directive '{directive}'")
        if len(arguments) != ARGUMENTS[directive]:
            raise CaseError(f"{where}: {directive} takes {ARGUMENTS[directive]} values")
        values = [parse_number(text, where) for text in arguments]

        # apply it to the model
        try:
            if directive == "map":
                pasid, vpn, ppn, perm = values
                if pasid >> 20 or vpn >> 45 or ppn >> 52 or perm > 3:
                    raise ValueError("map value out of range")
                engine.map(pasid, vpn, ppn, perm)
            elif directive == "copy":
                engine.copy(*values)
            elif directive == "limits":
                engine.set_limits(*values)
            elif directive == "inval":
                engine.invalidate(*values)
            elif directive == "flip":
                pa_line, word, bit = values
                if pa_line >> 58 or word > 7 or bit > 71:
                    raise ValueError("flip value out of range")
                engine.flip(pa_line, word, bit)
            elif directive == "drain":
                engine.drain()
        except ValueError as error:
            raise CaseError(f"{where}: {error}") from None

    return engine
