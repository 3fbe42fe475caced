"""Reference model of Nantucket-CMP."""

from dataclasses import dataclass

BEAT_BYTES = 32
WINDOW_BYTES = 8
LINE_BYTES = 16
LINES = 1024
BUCKET_BANKS = 4
BUCKET_WORDS = 256
DICTIONARY_BANKS = 8
SKETCH_COUNTERS = 1024
COUNTER_MAX = 255
TOKEN_BYTES = 4
MIN_PART = 5
MIN_MATCH = 8
SAMPLE_OFFSETS = (0, 8, 16)
RECORD_HEADER_BYTES = 4
NO_RECORD = 32
MEMORY_CLEAR_CYCLES = 256
HASH_POSITIONS = 3

# register addresses
ID = 0x00
STATUS = 0x01
THRESHOLD = 0x02
SAMPLE_SHIFT = 0x03
EPOCH_BASE = 0x04
EPOCH_LIMIT = 0x05
CONTROL = 0x06
COMMAND = 0x07
COUNTER_BASE = 0x10
EPOCH_STATE = 0x1A
NEXT_EPOCH = 0x1B

COUNTER_NAMES = (
    "pages",
    "beats",
    "tokens",
    "matched_bytes",
    "literal_bytes",
    "dropped_candidates",
    "dropped_samples",
    "promotions",
    "refused_swaps",
    "swaps",
)


# Hash and windows

def rotl16(value, amount):
    value &= 0xFFFF
    amount %= 16
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def window_hash(window):
    if len(window) != WINDOW_BYTES:
        raise ValueError("a window is 8 bytes")
    chunks = [window[2 * i] | (window[2 * i + 1] << 8) for i in range(4)]
    return chunks[0] ^ rotl16(chunks[1], 5) ^ rotl16(chunks[2], 10) ^ rotl16(chunks[3], 15)


def hash_bank(value):
    return value & 0x3


def hash_word(value):
    return (value >> 2) & 0xFF


def hash_tag(value):
    return (value >> 10) & 0x3F


def hash_positions(count):
    if count not in (2, 3, 4):
        raise ValueError("HASH_POSITIONS is 2, 3 or 4")
    step = ((BEAT_BYTES // count) // 8) * 8
    return [j * step for j in range(count)]


# Bucket words

def make_entry(tag, line):
    return ((tag & 0x3F) << 10) | (line & 0x3FF)


def entry_tag(entry):
    return (entry >> 10) & 0x3F


def entry_line(entry):
    return entry & 0x3FF


def bucket_entries(word, half):
    part = (word >> (32 * half)) & 0xFFFFFFFF
    return part & 0xFFFF, part >> 16


def bucket_insert(word, half, tag, line):
    newest, _ = bucket_entries(word, half)
    part = (newest << 16) | make_entry(tag, line)
    mask = 0xFFFFFFFF << (32 * half)
    return (word & ~mask & 0xFFFFFFFFFFFFFFFF) | (part << (32 * half))


def bucket_clear_half(word, half):
    return word & ~(0xFFFFFFFF << (32 * half)) & 0xFFFFFFFFFFFFFFFF


def tag_select(word, half, tag):
    newest, older = bucket_entries(word, half)
    if entry_tag(newest) == tag:
        return entry_line(newest)
    if entry_tag(older) == tag:
        return entry_line(older)
    return None


def dictionary_bank(line):
    return line % DICTIONARY_BANKS


def dictionary_address(half, line):
    return (half << 7) | (line >> 3)


class Memories:
    """Dictionary and bucket bank contents, all zero as after the clear that follows a core reset."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.lines = [[bytes(LINE_BYTES)] * LINES for _ in range(2)]
        self.buckets = [[0] * BUCKET_WORDS for _ in range(BUCKET_BANKS)]

    def insert(self, half, line_number, string):
        key = window_hash(string[:WINDOW_BYTES])
        bank = hash_bank(key)
        word = hash_word(key)
        self.lines[half][line_number] = bytes(string)
        self.buckets[bank][word] = bucket_insert(self.buckets[bank][word], half, hash_tag(key), line_number)

    def clear_bucket_half(self, half):
        for bank in self.buckets:
            for word in range(BUCKET_WORDS):
                bank[word] = bucket_clear_half(bank[word], half)

    def bucket_half(self, half):
        return [[(word >> (32 * half)) & 0xFFFFFFFF for word in bank] for bank in self.buckets]


def rebuild_memories(lines, half=0, memories=None):
    """Fill one half from the lines of a record, in the order the trainer wrote them."""
    if memories is None:
        memories = Memories()
    memories.clear_bucket_half(half)
    for number, string in enumerate(lines):
        memories.insert(half, number, string)
    return memories


@dataclass
class Epoch:
    number: int = 0
    valid: bool = False
    memories: Memories = None
    half: int = 0

    def line(self, number):
        return self.memories.lines[self.half][number]


NO_EPOCH = Epoch()


# Tokens

@dataclass(frozen=True)
class Token:
    position: int
    line: int
    offset: int
    length: int

    def encode(self):
        value = (self.line & 0x3FF) | (self.offset << 10) | (self.length << 11)
        return value.to_bytes(TOKEN_BYTES, "little")


def parse_token(raw):
    value = int.from_bytes(raw, "little")
    return value & 0x3FF, (value >> 10) & 1, (value >> 11) & 0x1F, value >> 16


def leading_equal(data, line):
    count = 0
    for x, y in zip(data, line):
        if x != y:
            break
        count += 1
    return count


# Encoder

@dataclass
class BeatResult:
    data: bytes
    last: bool
    epoch: Epoch
    first: bool
    tokens: list
    page_bytes: bytes
    token_map: int
    literals: int
    matched: int
    dropped: int
    held_line: object = None


class Encoder:
    """Per-page matching state: the page's epoch and the line held for a continuation."""

    def __init__(self, positions=HASH_POSITIONS):
        self.positions = hash_positions(positions)
        self.page_open = False
        self.page_epoch = NO_EPOCH
        self.held = None

    def state(self):
        return (self.page_open, self.page_epoch, self.held)

    def restore(self, state):
        self.page_open, self.page_epoch, self.held = state

    def encode(self, data, last, epoch=NO_EPOCH, taken_bucket_banks=(), taken_dictionary_banks=()):
        data = bytes(data)
        if len(data) != BEAT_BYTES:
            raise ValueError("a beat is 32 bytes")
        first = not self.page_open
        if first:
            self.page_epoch = epoch
            self.held = None
            self.page_open = True
        epoch = self.page_epoch
        dropped = 0

        # bucket arbitration
        bucket_claims = {}
        bucket_winners = []
        for position in self.positions:
            key = window_hash(data[position:position + WINDOW_BYTES])
            bank = hash_bank(key)
            word = hash_word(key)
            lost = bank in taken_bucket_banks
            if not lost and bank in bucket_claims:
                lost = bucket_claims[bank] != word
            if lost:
                if epoch.valid:
                    dropped += 1
                continue
            bucket_claims[bank] = word
            bucket_winners.append((position, key))

        # tag select and dictionary arbitration
        candidates = []
        dictionary_claims = {}
        if epoch.valid:
            for position, key in bucket_winners:
                word = epoch.memories.buckets[hash_bank(key)][hash_word(key)]
                line = tag_select(word, epoch.half, hash_tag(key))
                if line is None:
                    continue
                bank = dictionary_bank(line)
                address = dictionary_address(epoch.half, line)
                lost = bank in taken_dictionary_banks
                if not lost and bank in dictionary_claims:
                    lost = dictionary_claims[bank] != address
                if lost:
                    dropped += 1
                    continue
                dictionary_claims[bank] = address
                candidates.append((position, line))

        # compare
        matches = []
        next_held = None
        for position, line in candidates:
            content = epoch.line(line)
            span = min(LINE_BYTES, BEAT_BYTES - position)
            length = leading_equal(data[position:position + span], content[:span])
            if length < MIN_MATCH:
                continue
            matches.append(Token(position, line, 0, length))
            if position == BEAT_BYTES - WINDOW_BYTES and length == WINDOW_BYTES:
                next_held = (line, content)

        continuation = None
        if self.held is not None:
            line, content = self.held
            length = leading_equal(data[:WINDOW_BYTES], content[WINDOW_BYTES:])
            if length >= MIN_PART:
                continuation = Token(0, line, 1, length)

        # resolve
        covered = [False] * BEAT_BYTES
        tokens = []
        for token in ([continuation] if continuation else []) + matches:
            if covered[token.position]:
                continue
            for i in range(token.position, token.position + token.length):
                covered[i] = True
            tokens.append(token)

        # page content
        starts = {token.position: token for token in tokens}
        page = bytearray()
        token_map = 0
        literals = 0
        position = 0
        while position < BEAT_BYTES:
            token = starts.get(position)
            if token is not None:
                token_map |= 0xF << len(page)
                page += token.encode()
                position += token.length
            else:
                page.append(data[position])
                literals += 1
                position += 1

        if last:
            self.page_open = False
            next_held = None
        self.held = next_held

        return BeatResult(
            data=data,
            last=bool(last),
            epoch=epoch,
            first=first,
            tokens=tokens,
            page_bytes=bytes(page),
            token_map=token_map,
            literals=literals,
            matched=sum(token.length for token in tokens),
            dropped=dropped,
            held_line=None if next_held is None else next_held[0],
        )


# Output beats

@dataclass
class OutBeat:
    data: bytes
    keep: int
    user: int
    last: bool

    @property
    def tdata(self):
        return int.from_bytes(self.data, "little")

    @property
    def token_map(self):
        return self.user & 0xFFFFFFFF

    @property
    def record_start(self):
        return (self.user >> 32) & 0x3F

    @property
    def epoch_number(self):
        return (self.user >> 38) & 0xFFFF

    @property
    def epoch_valid(self):
        return bool((self.user >> 54) & 1)

    @property
    def page_beat(self):
        return bool((self.user >> 55) & 1)

    @property
    def kept(self):
        return bin(self.keep).count("1")

    @property
    def page_length(self):
        if not self.page_beat:
            return 0
        if self.record_start < NO_RECORD:
            return self.record_start
        return self.kept

    @property
    def page_bytes(self):
        return self.data[:self.page_length]

    @property
    def record_bytes(self):
        if self.record_start >= NO_RECORD:
            return b""
        return self.data[self.record_start:self.kept]

    def line(self):
        return "OUT %064x %08x %014x %d" % (self.tdata, self.keep, self.user, int(self.last))


def make_user(token_map, record_start, epoch_number, epoch_valid, page_beat):
    return (
        (token_map & 0xFFFFFFFF)
        | ((record_start & 0x3F) << 32)
        | ((epoch_number & 0xFFFF) << 38)
        | (int(epoch_valid) << 54)
        | (int(page_beat) << 55)
    )


def keep_mask(count):
    return (1 << count) - 1


def pack_beat(result, record=b""):
    """Place a beat's page content and as many record bytes as fit; returns the beat and the bytes used."""
    free = BEAT_BYTES - len(result.page_bytes)
    taken = bytes(record[:free])
    content = result.page_bytes + taken
    epoch = result.epoch
    record_start = len(result.page_bytes) if taken else NO_RECORD
    user = make_user(result.token_map, record_start, epoch.number if epoch.valid else 0, epoch.valid, True)
    data = content + bytes(BEAT_BYTES - len(content))
    return OutBeat(data, keep_mask(len(content)), user, result.last), len(taken)


def record_beat(record):
    taken = bytes(record[:BEAT_BYTES])
    if not taken:
        raise ValueError("a record-only beat needs record bytes")
    data = taken + bytes(BEAT_BYTES - len(taken))
    return OutBeat(data, keep_mask(len(taken)), make_user(0, 0, 0, False, False), False), len(taken)


def in_line(data, last):
    return "IN %064x %d" % (int.from_bytes(bytes(data), "little"), int(bool(last)))


# Decoder

class DecodeError(Exception):
    pass


def decode_beat(page_bytes, token_map, lines):
    out = bytearray()
    i = 0
    while i < len(page_bytes):
        if not (token_map >> i) & 1:
            out.append(page_bytes[i])
            i += 1
            continue
        if (token_map >> i) & 0xF != 0xF or i + TOKEN_BYTES > len(page_bytes):
            raise DecodeError("token map bits at byte %d do not form a token" % i)
        line, offset, length, upper = parse_token(page_bytes[i:i + TOKEN_BYTES])
        if upper:
            raise DecodeError("token at byte %d has upper bits 0x%04x" % (i, upper))
        if length < MIN_PART or length > LINE_BYTES or offset * WINDOW_BYTES + length > LINE_BYTES:
            raise DecodeError("token at byte %d has offset %d and length %d" % (i, offset, length))
        if line >= len(lines):
            raise DecodeError("token at byte %d names line %d beyond the record" % (i, line))
        start = offset * WINDOW_BYTES
        out += lines[line][start:start + length]
        i += TOKEN_BYTES
    if token_map >> len(page_bytes):
        raise DecodeError("token map marks bytes beyond the page content")
    if len(out) != BEAT_BYTES:
        raise DecodeError("beat decodes to %d bytes" % len(out))
    return bytes(out)


# Records

def build_record(epoch_number, lines):
    header = bytes([
        epoch_number & 0xFF,
        (epoch_number >> 8) & 0xFF,
        len(lines) & 0xFF,
        (len(lines) >> 8) & 0xFF,
    ])
    return header + b"".join(bytes(line) for line in lines)


class RecordReader:
    """Collects record bytes and returns each record once its last line has arrived."""

    def __init__(self):
        self.buffer = bytearray()

    @property
    def pending(self):
        return len(self.buffer)

    def feed(self, data):
        self.buffer += data
        records = []
        while len(self.buffer) >= RECORD_HEADER_BYTES:
            count = self.buffer[2] | (self.buffer[3] << 8)
            size = RECORD_HEADER_BYTES + LINE_BYTES * count
            if len(self.buffer) < size:
                break
            epoch_number = self.buffer[0] | (self.buffer[1] << 8)
            body = bytes(self.buffer[RECORD_HEADER_BYTES:size])
            lines = [body[i:i + LINE_BYTES] for i in range(0, len(body), LINE_BYTES)]
            records.append((epoch_number, lines))
            del self.buffer[:size]
        return records


# Trainer

FILLING = "filling"
COMPLETE = "complete"
RECORDING = "recording"
DRAINING = "draining"

# Sample conflicts a bench can name, since this model never has an update in flight or a queue
WORD_BUSY = "update in flight"
QUEUE_FULL = "promotion queue full"


def sketch_indices(string):
    a = window_hash(string[:WINDOW_BYTES])
    b = window_hash(string[WINDOW_BYTES:LINE_BYTES])
    first = (a ^ b) & 0x3FF
    second = ((a ^ rotl16(b, 8)) >> 6) & 0x3FF
    return a, first, second


class Trainer:
    """Transaction-level trainer: promotions happen at once, and samples drop only when told."""

    def __init__(self, memories):
        self.memories = memories
        self.reset()

    def reset(self):
        self.threshold = 8
        self.sample_shift = 4
        self.epoch_limit = 0xFFFF
        self.next_epoch = 0
        self.record_epoch = 0
        self.base_loaded = False
        self.current_epoch = 0
        self.epoch_valid = False
        self.active_half = 0
        self.wp = 0
        self.state = FILLING
        self.sketch = [[0] * SKETCH_COUNTERS for _ in range(2)]
        self.beat_count = 0
        self.sample_step = 0
        self.dropped_samples = 0
        self.promotions = 0
        self.refused_swaps = 0
        self.swaps = 0

    @property
    def idle_half(self):
        return 1 - self.active_half

    @property
    def swap_in_progress(self):
        # The clear is part of the swap, and this model finishes it with the draining page.
        return self.state in (RECORDING, DRAINING)

    def sketch_word(self, row, word):
        counters = self.sketch[row][4 * word:4 * word + 4]
        return sum(value << (8 * i) for i, value in enumerate(counters))

    def observe(self, data, conflict=None):
        """Take an accepted beat; returns the record when a promotion completes the epoch and it may swap."""
        count = self.beat_count
        self.beat_count = (count + 1) & 0xFFFFFFFF
        if self.state != FILLING:
            return None
        shift = max(self.sample_shift, 2)
        if count & ((1 << shift) - 1):
            return None

        # The position steps for every taken sample, dropped ones too.
        offset = SAMPLE_OFFSETS[self.sample_step]
        self.sample_step = (self.sample_step + 1) % len(SAMPLE_OFFSETS)
        string = bytes(data[offset:offset + LINE_BYTES])
        if conflict == WORD_BUSY:
            self.dropped_samples += 1
            return None
        return self.add_sample(string, queue_full=conflict == QUEUE_FULL)

    def add_sample(self, string, queue_full=False):
        _, first, second = sketch_indices(string)
        old = (self.sketch[0][first], self.sketch[1][second])
        new = tuple(min(value + 1, COUNTER_MAX) for value in old)
        self.sketch[0][first] = new[0]
        self.sketch[1][second] = new[1]
        if not min(old) < self.threshold <= min(new):
            return None

        # A full queue loses only the promotion. The counts above stay updated.
        if queue_full:
            self.dropped_samples += 1
            return None
        return self.promote(string)

    def promote(self, string):
        self.memories.insert(self.idle_half, self.wp, string)
        self.wp += 1
        self.promotions += 1
        if self.wp == LINES:
            self.state = COMPLETE
            return self.request_swap()
        return None

    def refusal(self):
        if self.swap_in_progress:
            return "in progress"
        if self.wp == 0:
            return "empty"
        if not self.base_loaded:
            return "no base"
        if self.next_epoch == self.epoch_limit:
            return "limit"
        return None

    def request_swap(self):
        """Start a swap if none of the refusal rules holds; returns the record, or None when refused."""
        if self.refusal() is not None:
            self.refused_swaps += 1
            return None
        self.state = RECORDING

        # numbering at the start
        self.record_epoch = self.next_epoch
        self.next_epoch = (self.next_epoch + 1) & 0xFFFF
        return build_record(self.record_epoch, self.memories.lines[self.idle_half][:self.wp])

    def complete_swap(self):
        self.active_half = self.idle_half
        self.current_epoch = self.record_epoch
        self.epoch_valid = True
        self.swaps += 1
        self.state = DRAINING

    def clear(self):
        self.sketch = [[0] * SKETCH_COUNTERS for _ in range(2)]
        self.memories.clear_bucket_half(self.idle_half)
        self.wp = 0
        self.state = FILLING

    def write_base(self, value):
        # A swap already started keeps its record number, so a base written now names the next one.
        self.next_epoch = value & 0xFFFF
        self.base_loaded = True

    def epoch(self):
        if not self.epoch_valid:
            return NO_EPOCH
        return Epoch(self.current_epoch, True, self.memories, self.active_half)


# Block

class Block:
    """Transaction-level block: one output beat per accepted beat, record bytes as soon as they fit.

    Swaps and clears finish as soon as the rules allow, so the trace it gives is one legal outcome,
    not the cycle-exact one.
    """

    def __init__(self, positions=HASH_POSITIONS):
        self.positions = positions
        self.memories = Memories()
        self.trainer = Trainer(self.memories)
        self.encoder = Encoder(positions)
        self.snapshot_registers = {}
        self.reset()

        # We start where the clear after the power-on reset has finished.
        self.clear_cycles = 0

    def reset(self):
        self.memories.clear()
        self.trainer.reset()
        self.encoder = Encoder(self.positions)
        self.record = bytearray()
        self.record_hold = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.clear_cycles = MEMORY_CLEAR_CYCLES

    @property
    def clearing(self):
        return self.clear_cycles > 0

    def cycle(self, moving=True):
        """Count one clock cycle of the memory clear; a stalled cycle clears nothing."""
        if moving and self.clear_cycles:
            self.clear_cycles -= 1

    @property
    def record_pending(self):
        return self.trainer.state == RECORDING

    @property
    def ready(self):
        if self.clearing:
            return False
        return not (self.record_hold and self.record_pending and not self.encoder.page_open)

    def beat(self, data, last, taken_bucket_banks=(), taken_dictionary_banks=(), sample_conflict=None):
        if not self.ready:
            raise RuntimeError("in_tready is low")
        result = self.encoder.encode(
            data, last, self.trainer.epoch(), taken_bucket_banks, taken_dictionary_banks)
        self.start_record(self.trainer.observe(data, sample_conflict))
        out, taken = pack_beat(result, self.record)
        del self.record[:taken]
        self.count(result)
        self.after_pack()
        return out, result

    def idle(self):
        if not self.record:
            return None
        out, taken = record_beat(self.record)
        del self.record[:taken]
        self.after_pack()
        return out

    def start_record(self, record):
        if record is not None:
            self.record += record

    def after_pack(self):
        if self.trainer.state == RECORDING and not self.record:
            self.trainer.complete_swap()
        if self.trainer.state == DRAINING and not self.encoder.page_open:
            self.trainer.clear()

    def count(self, result):
        values = self.counters
        values["beats"] += 1
        values["pages"] += int(result.last)
        values["tokens"] += len(result.tokens)
        values["matched_bytes"] += result.matched
        values["literal_bytes"] += result.literals
        values["dropped_candidates"] += result.dropped
        for name in values:
            values[name] &= 0xFFFFFFFF

    def write(self, address, value):
        trainer = self.trainer
        if address == THRESHOLD:
            trainer.threshold = value & 0xFF
        elif address == SAMPLE_SHIFT:
            trainer.sample_shift = value & 0xF
        elif address == EPOCH_BASE:
            trainer.write_base(value)
        elif address == EPOCH_LIMIT:
            trainer.epoch_limit = value & 0xFFFF
        elif address == CONTROL:
            self.record_hold = bool(value & 1)
        elif address == COMMAND:
            # swap before snapshot, so the snapshot counts a swap refused at once
            if value & 1:
                self.start_record(trainer.request_swap())
            if value & 2:
                self.take_snapshot()

    def counter_values(self):
        values = dict(self.counters)
        values["dropped_samples"] = self.trainer.dropped_samples & 0xFFFFFFFF
        values["promotions"] = self.trainer.promotions & 0xFFFFFFFF
        values["refused_swaps"] = self.trainer.refused_swaps & 0xFFFFFFFF
        values["swaps"] = self.trainer.swaps & 0xFFFFFFFF
        return values

    def take_snapshot(self):
        trainer = self.trainer
        values = self.counter_values()
        registers = {COUNTER_BASE + i: values[name] for i, name in enumerate(COUNTER_NAMES)}
        registers[EPOCH_STATE] = (
            trainer.current_epoch
            | (int(trainer.epoch_valid) << 16)
            | (int(trainer.base_loaded) << 17)
            | (trainer.wp << 18)
        )
        registers[NEXT_EPOCH] = trainer.next_epoch
        self.snapshot_registers = registers
        return registers


# Register ring

RING_ID = 0x4E540001
OP_READ = 1
OP_WRITE = 2
DONE_BIT = 1 << 47
BUSY_BIT = 1 << 46
HOP_SHIFT = 42
DATA_MASK = 0xFFFFFFFF

FIELD_MASKS = {THRESHOLD: 0xFF, SAMPLE_SHIFT: 0xF, EPOCH_BASE: 0xFFFF, EPOCH_LIMIT: 0xFFFF, CONTROL: 0x1}
RING_DEFAULTS = {THRESHOLD: 8, SAMPLE_SHIFT: 4, EPOCH_BASE: 0, EPOCH_LIMIT: 0xFFFF, CONTROL: 0}
SNAPSHOT_ADDRESSES = range(COUNTER_BASE, NEXT_EPOCH + 1)


def make_frame(op, address, data=0, hop=0, done=False, busy=False):
    return (
        (int(done) << 47)
        | (int(busy) << 46)
        | ((hop & 0xF) << HOP_SHIFT)
        | ((op & 0x3) << 40)
        | ((address & 0xFF) << 32)
        | (data & DATA_MASK)
    )


class RingNode:
    """Ring side of the register node. The caller says whether the core is in reset or the crossing busy."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadows = dict(RING_DEFAULTS)
        self.copies = dict.fromkeys(SNAPSHOT_ADDRESSES, 0)
        self.snapshot_held = False

    def load_snapshot(self, registers):
        self.copies.update(registers)
        self.snapshot_held = True

    def read(self, address, core_in_reset, crossing_busy):
        if address == ID:
            return RING_ID, False
        if address == STATUS:
            return int(core_in_reset) | (int(crossing_busy) << 1) | (int(self.snapshot_held) << 2), False
        if address in self.shadows:
            return self.shadows[address], False
        if address in SNAPSHOT_ADDRESSES:
            if core_in_reset:
                return 0, True
            return self.copies[address], False
        return 0, False

    def answer(self, frame, core_in_reset=False, crossing_busy=False):
        """Returns the frame sent on, and the (address, value) write that crosses to the core, if any."""
        if frame & DONE_BIT:
            return frame, None
        hop = (frame >> HOP_SHIFT) & 0xF
        if hop:
            return frame - (1 << HOP_SHIFT), None

        op = (frame >> 40) & 0x3
        address = (frame >> 32) & 0xFF
        data = frame & DATA_MASK
        busy = False
        write = None
        if op == OP_READ:
            data, busy = self.read(address, core_in_reset, crossing_busy)
        elif op == OP_WRITE and THRESHOLD <= address <= COMMAND:
            if core_in_reset or crossing_busy:
                busy = True
            else:
                write = (address, data)
                if address in self.shadows:
                    self.shadows[address] = data & FIELD_MASKS[address]

        # An answer changes done, busy and read data only. Writes to read-only addresses fall through.
        sent = (frame & ~(DONE_BIT | BUSY_BIT | DATA_MASK)) | DONE_BIT | (int(busy) << 46) | data
        return sent, write
