"""Tests of the reference model and the trace checker."""

import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import check_trace
import make_traces
import nantucket_model as model


def window_with_hash(target, seed):
    # The hash is linear and takes the first chunk unrotated, so we solve for bytes 0 and 1.
    generator = random.Random(seed)
    tail = bytes(generator.randrange(256) for _ in range(6))
    rest = model.window_hash(bytes(2) + tail)
    first = target ^ rest
    return bytes([first & 0xFF, first >> 8]) + tail


def key(bank, word, tag):
    return (tag << 10) | (word << 2) | bank


def epoch_of(lines, number=5, half=1):
    memories = model.Memories()
    # The other half holds unrelated entries that tag select must ignore.
    filler = [window_with_hash(key(b, w, 0), b * 256 + w) * 2 for b in range(4) for w in range(0, 256, 17)]
    model.rebuild_memories(filler, 1 - half, memories)
    model.rebuild_memories(lines, half, memories)
    return model.Epoch(number, True, memories, half)


def encode_page(beats, epoch, positions=4):
    encoder = model.Encoder(positions)
    results = []
    for i, data in enumerate(beats):
        results.append(encoder.encode(data, i == len(beats) - 1, epoch))
    return results


def token_bytes(line, offset, length):
    return model.Token(0, line, offset, length).encode()


def noise(seed, count):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(count))


# Lines whose first windows fall in bucket bank 2 or 3 and whose second windows fall in banks 0 and 1
X = window_with_hash(key(2, 0x33, 5), 1) + window_with_hash(key(0, 0x01, 0x21), 2)
Y_SAME_WORD = window_with_hash(key(2, 0x33, 9), 3) + window_with_hash(key(1, 0x02, 0x22), 4)
Y_OTHER_WORD = window_with_hash(key(2, 0x44, 9), 5) + window_with_hash(key(1, 0x02, 0x22), 6)
Y_OTHER_BANK = window_with_hash(key(3, 0x44, 9), 7) + window_with_hash(key(1, 0x02, 0x22), 8)

# Windows with no candidate, in banks that leave position 24 (head) or position 0 (tail) alone.
HEAD_FILL = b"".join(window_with_hash(key(bank, 0x80 + bank, 0x30), 60 + bank) for bank in (0, 1, 3))
TAIL_FILL = b"".join(window_with_hash(key(bank, 0x90 + bank, 0x31), 70 + bank) for bank in (1, 2, 3))


# Hash and layout

@pytest.mark.parametrize(
    "window, value, bank, word, tag",
    [
        (bytes(8), 0x0000, 0, 0x00, 0x00),
        (bytes([1, 0, 0, 0, 0, 0, 0, 0]), 0x0001, 1, 0x00, 0x00),
        (bytes([0, 0, 1, 0, 0, 0, 0, 0]), 0x0020, 0, 0x08, 0x00),
        (bytes([0, 0, 0, 0, 0, 0, 0, 0x80]), 0x4000, 0, 0x00, 0x10),
        (bytes([0, 0, 0, 0, 0xFF, 0xFF, 0, 0]), 0xFFFF, 3, 0xFF, 0x3F),
        (b"ABCDEFGH", 0x7B13, 3, 0xC4, 0x1E),
    ],
)
def test_hash_worked_examples(window, value, bank, word, tag):
    result = model.window_hash(window)
    assert result == value
    assert (model.hash_bank(result), model.hash_word(result), model.hash_tag(result)) == (bank, word, tag)


def test_hash_positions():
    assert model.hash_positions(4) == [0, 8, 16, 24]
    assert model.hash_positions(3) == [0, 8, 16]
    assert model.hash_positions(2) == [0, 16]
    with pytest.raises(ValueError):
        model.hash_positions(5)


def test_default_positions_follow_rtl():
    text = (ROOT / "rtl" / "nantucket.sv").read_text()
    match = re.search(r"parameter\s+int\s+HASH_POSITIONS\s*=\s*(\d+)", text)
    assert match and int(match.group(1)) == model.HASH_POSITIONS
    assert model.Encoder().positions == model.hash_positions(model.HASH_POSITIONS)
    assert model.Block().encoder.positions == model.hash_positions(model.HASH_POSITIONS)


def test_bucket_word_layout():
    word = model.bucket_insert(0, 1, 0x15, 0x2A3)
    assert word == 0x000056A3_00000000
    word = model.bucket_insert(word, 1, 0x01, 0x002)
    assert word == 0x56A30402_00000000
    word = model.bucket_insert(word, 0, 0x3F, 0x3FF)
    assert word == 0x56A30402_0000FFFF
    assert model.tag_select(word, 1, 0x15) == 0x2A3
    assert model.tag_select(word, 1, 0x01) == 0x002
    assert model.tag_select(word, 1, 0x3F) is None
    assert model.bucket_clear_half(word, 1) == 0x0000FFFF


def test_dictionary_placement():
    assert model.dictionary_bank(0x2A3) == 3
    assert model.dictionary_address(1, 0x2A3) == 0xD4
    assert model.dictionary_address(0, 0x2A3) == 0x54


def test_token_layout():
    assert model.Token(0, 0x123, 1, 13).encode() == bytes([0x23, 0x6D, 0x00, 0x00])
    assert token_bytes(0, 0, 16) == bytes([0x00, 0x80, 0x00, 0x00])


# Matching

def test_zero_page_without_epoch():
    results = encode_page([bytes(32)] * 4, model.NO_EPOCH)
    for result in results:
        assert result.tokens == []
        assert result.page_bytes == bytes(32)
        assert result.token_map == 0
        assert result.dropped == 0
    out, _ = model.pack_beat(results[0])
    assert out.user == model.make_user(0, 32, 0, False, True)
    assert out.keep == 0xFFFFFFFF


def test_zero_page():
    epoch = epoch_of([bytes(16)])
    results = encode_page([bytes(32)] * 4, epoch)

    # All four windows share one bucket read and one line read. The first beat has no held line,
    # and every later beat takes the continuation of the previous one's position 24.
    first = token_bytes(0, 0, 16) * 2
    later = token_bytes(0, 1, 8) + token_bytes(0, 0, 16) + token_bytes(0, 0, 8)
    assert results[0].page_bytes == first
    assert results[0].token_map == 0xFF
    for result in results[1:]:
        assert result.page_bytes == later
        assert result.token_map == 0xFFF
    assert all(result.dropped == 0 for result in results)
    assert results[-1].held_line is None
    for result in results:
        assert model.decode_beat(result.page_bytes, result.token_map, [bytes(16)]) == bytes(32)


def test_zero_page_at_three_positions():
    # Epoch 7 in half 1 with a zero line 5, and no window at byte 24
    memories = model.Memories()
    memories.insert(1, 5, bytes(16))
    assert memories.buckets[0][0] == model.make_entry(0, 5) << 32
    assert (model.dictionary_bank(5), model.dictionary_address(1, 5)) == (5, 0x80)
    epoch = model.Epoch(7, True, memories, 1)
    results = encode_page([bytes(32)] * 4, epoch, 3)

    for result in results:
        tokens = [(t.position, t.line, t.offset, t.length) for t in result.tokens]
        assert tokens == [(0, 5, 0, 16), (16, 5, 0, 16)]
        assert result.page_bytes == bytes.fromhex("0580000005800000")
        assert result.token_map == 0xFF
        assert (result.matched, result.dropped, result.held_line) == (32, 0, None)

        alone, _ = model.pack_beat(result)
        assert (alone.keep, alone.record_start) == (0xFF, 32)
        assert (alone.epoch_number, alone.epoch_valid, alone.page_beat) == (7, True, True)
        shared, taken = model.pack_beat(result, bytes(64))
        assert (shared.keep, shared.record_start, taken) == (0xFFFFFFFF, 8, 24)


def test_repeated_string():
    phrase = X
    epoch = epoch_of([phrase])
    (result,) = encode_page([phrase * 2], epoch)
    assert result.page_bytes == token_bytes(0, 0, 16) * 2
    assert [(t.position, t.length) for t in result.tokens] == [(0, 16), (16, 16)]
    assert result.matched == 32
    assert result.literals == 0

    data = noise(10, 8) + phrase + noise(11, 8)
    (result,) = encode_page([data], epoch)
    assert result.page_bytes == data[:8] + token_bytes(0, 0, 16) + data[24:]
    assert result.token_map == 0xF00


def test_match_shorter_than_line():
    epoch = epoch_of([X])
    data = X[:11] + bytes([X[11] ^ 0xFF]) + noise(12, 20)
    (result,) = encode_page([data], epoch)
    assert [(t.position, t.length) for t in result.tokens] == [(0, 11)]
    assert result.page_bytes == token_bytes(0, 0, 11) + data[11:]

    data = X[:7] + bytes([X[7] ^ 0xFF]) + noise(13, 24)
    (result,) = encode_page([data], epoch)
    assert result.tokens == []


def test_continuation_across_beats():
    epoch = epoch_of([X])
    beats = [HEAD_FILL + X[:8], X[8:] + TAIL_FILL]
    first, second = encode_page(beats, epoch)
    assert first.page_bytes == beats[0][:24] + token_bytes(0, 0, 8)
    assert first.held_line == 0
    assert second.page_bytes == token_bytes(0, 1, 8) + beats[1][8:]
    assert second.token_map == 0xF
    assert model.decode_beat(second.page_bytes, second.token_map, [X]) == beats[1]


def test_continuation_holds_through_gaps_and_ends_at_tlast():
    epoch = model.Epoch(5, True, model.rebuild_memories([X]), 0)
    block = model.Block(4)
    block.trainer.epoch = lambda: epoch
    beats = [HEAD_FILL + X[:8], X[8:] + TAIL_FILL]

    block.beat(beats[0], False)
    assert block.idle() is None
    _, result = block.beat(beats[1], True)
    assert result.tokens[0] == model.Token(0, 0, 1, 8)

    block.beat(beats[0], True)
    _, result = block.beat(beats[1], False)
    assert result.tokens == []
    assert result.page_bytes == beats[1]


def test_partial_and_short_continuation():
    epoch = epoch_of([X])
    head = HEAD_FILL + X[:8]

    tail = X[8:14] + bytes([X[14] ^ 0xFF]) + X[15:] + TAIL_FILL
    _, result = encode_page([head, tail], epoch)
    assert result.tokens == [model.Token(0, 0, 1, 6)]
    assert result.page_bytes == token_bytes(0, 1, 6) + tail[6:]

    tail = X[8:12] + bytes([X[12] ^ 0xFF]) + X[13:] + TAIL_FILL
    _, result = encode_page([head, tail], epoch)
    assert result.tokens == []
    assert result.page_bytes == tail


def test_continuation_goes_before_a_longer_match():
    line = X[8:] + X[8:]
    epoch = epoch_of([X, line])
    head = HEAD_FILL + X[:8]
    tail = line + noise(29, 16)
    _, result = encode_page([head, tail], epoch)
    # The held part wins at byte 0 and the 16-byte candidate at position 0 starts inside it.
    assert result.tokens == [model.Token(0, 0, 1, 8), model.Token(8, 1, 0, 8)]
    assert result.page_bytes == token_bytes(0, 1, 8) + token_bytes(1, 0, 8) + tail[16:]


def test_newest_entry_of_a_tag_wins():
    # Both entries carry the same tag, so the newer line is taken although the older one matches longer.
    newer = X[:8] + TAIL_FILL[:8]
    epoch = epoch_of([X, newer])
    (result,) = encode_page([X + TAIL_FILL[8:]], epoch)
    assert result.tokens == [model.Token(0, 1, 0, 8)]


def test_cleared_entry_names_line_zero():
    # A window with tag 0 meets the cleared entry of an unused bucket word and compares with line 0.
    window = window_with_hash(key(1, 0x55, 0), 80)
    line = window[:7] + bytes([window[7] ^ 1]) + window
    epoch = epoch_of([line])
    (result,) = encode_page([window + TAIL_FILL], epoch)
    assert result.tokens == []

    line = window + bytes(8)
    other = window_with_hash(key(1, 0x56, 0), 81)
    epoch = epoch_of([line, X])
    (result,) = encode_page([other[:7] + bytes([other[7]]) + TAIL_FILL], epoch)
    assert result.tokens == []
    data = window[:7] + bytes([window[7]]) + bytes(8) + TAIL_FILL[8:]
    (result,) = encode_page([data], epoch)
    assert result.tokens == [model.Token(0, 0, 0, 16)]


def test_shared_bucket_read():
    epoch = epoch_of([X, Y_SAME_WORD])
    (result,) = encode_page([X + Y_SAME_WORD], epoch)
    assert [(t.position, t.line, t.length) for t in result.tokens] == [(0, 0, 16), (16, 1, 16)]
    assert result.dropped == 0


def test_bucket_bank_conflict():
    epoch = epoch_of([X, Y_OTHER_WORD])
    (result,) = encode_page([X + Y_OTHER_WORD], epoch)
    assert [(t.position, t.line) for t in result.tokens] == [(0, 0)]
    assert result.page_bytes == token_bytes(0, 0, 16) + Y_OTHER_WORD
    assert result.dropped == 1

    (result,) = encode_page([Y_OTHER_WORD + X], epoch)
    assert [(t.position, t.line) for t in result.tokens] == [(0, 1)]
    assert result.dropped == 1


def test_dictionary_bank_conflict():
    filler = [window_with_hash(key(3, 100 + i, 1), 40 + i) + noise(50 + i, 8) for i in range(7)]
    lines = [X] + filler + [Y_OTHER_BANK]
    epoch = epoch_of(lines)
    (result,) = encode_page([X + Y_OTHER_BANK], epoch)
    assert [(t.position, t.line) for t in result.tokens] == [(0, 0)]
    assert result.dropped == 1

    lines = [X] + filler[:6] + [Y_OTHER_BANK]
    epoch = epoch_of(lines)
    (result,) = encode_page([X + Y_OTHER_BANK], epoch)
    assert [(t.position, t.line) for t in result.tokens] == [(0, 0), (16, 7)]
    assert result.dropped == 0


@pytest.mark.parametrize("positions, second_window_drops", [(4, 2), (3, 1)])
def test_trainer_takeover_drops_lookups(positions, second_window_drops):
    epoch = epoch_of([X, Y_OTHER_BANK])
    encoder = model.Encoder(positions)
    result = encoder.encode(X + Y_OTHER_BANK, True, epoch, taken_bucket_banks=(2,))
    assert [t.line for t in result.tokens] == [1]
    assert result.dropped == 1

    result = encoder.encode(X + Y_OTHER_BANK, True, epoch, taken_dictionary_banks=(1,))
    assert [t.line for t in result.tokens] == [0]
    assert result.dropped == 1

    # Banks 0 and 1 serve only the second windows, which have no candidate, yet still count.
    result = encoder.encode(X + Y_OTHER_BANK, True, epoch, taken_bucket_banks=(0, 1))
    assert len(result.tokens) == 2
    assert result.dropped == second_window_drops


def test_no_drops_counted_without_epoch():
    (result,) = encode_page([X + Y_OTHER_WORD], model.NO_EPOCH)
    assert result.dropped == 0
    assert result.tokens == []


@pytest.mark.parametrize("positions, expected", [(4, [(8, 16)]), (3, [(8, 16)]), (2, [])])
def test_fewer_positions(positions, expected):
    epoch = epoch_of([X, Y_OTHER_BANK])
    data = noise(34, 8) + X + noise(35, 8)
    (result,) = encode_page([data], epoch, positions)
    assert [(t.position, t.length) for t in result.tokens] == expected

    (result,) = encode_page([X + Y_OTHER_BANK], epoch, positions)
    assert [(t.position, t.length) for t in result.tokens] == [(0, 16), (16, 16)]

    # Only position 24 can hold a line for the next beat.
    results = encode_page([HEAD_FILL + X[:8], X[8:] + TAIL_FILL], epoch, positions)
    assert bool(results[1].tokens) == (positions == 4)


# Round trip

def test_round_trip_random_page():
    generator = random.Random(3)
    beats = [bytes(generator.randrange(256) for _ in range(32)) for _ in range(128)]
    lines = [beats[i][offset:offset + 16] for i, offset in zip(range(0, 128, 3), [0, 8, 16] * 50)]
    epoch = epoch_of(lines)
    results = encode_page(beats, epoch)
    assert sum(len(r.tokens) for r in results) >= len(lines) // 2
    for data, result in zip(beats, results):
        assert model.decode_beat(result.page_bytes, result.token_map, lines) == data


def test_round_trip_structured_pages_through_a_swap():
    generator = random.Random(5)
    stream = make_traces.word_stream(generator, make_traces.vocabulary(generator, 24))
    block = model.Block(4)
    block.write(model.EPOCH_BASE, 40)
    block.write(model.THRESHOLD, 1)
    block.write(model.SAMPLE_SHIFT, 2)

    reader = model.RecordReader()
    dictionaries = {}
    outputs = []
    for page in range(6):
        if page == 3:
            block.write(model.COMMAND, 1)
        for beat in range(32):
            data = b"".join(next(stream) for _ in range(4))
            out, _ = block.beat(data, beat == 31)
            outputs.append((data, out))
            extra = block.idle() if beat % 2 else None
            for item in [out] + ([extra] if extra else []):
                for number, lines in reader.feed(item.record_bytes):
                    dictionaries[number] = lines

    assert list(dictionaries) == [40]
    assert block.trainer.epoch_valid and block.trainer.current_epoch == 40
    tokens = 0
    for data, out in outputs:
        lines = dictionaries.get(out.epoch_number, []) if out.epoch_valid else []
        assert model.decode_beat(out.page_bytes, out.token_map, lines) == data
        tokens += bin(out.token_map).count("1") // 4
    assert tokens > 50
    assert block.counters["tokens"] == tokens


# Packing and records

def test_pack_with_record_bytes():
    epoch = epoch_of([X])
    (result,) = encode_page([X + noise(32, 16)], epoch)
    assert len(result.page_bytes) == 20
    record = bytes(range(100, 130))
    out, taken = model.pack_beat(result, record)
    assert taken == 12
    assert out.keep == 0xFFFFFFFF
    assert out.data == result.page_bytes + record[:12]
    assert out.user == 0x00C00154_0000000F
    assert (out.record_start, out.epoch_number, out.epoch_valid, out.page_beat) == (20, 5, True, True)
    assert out.last

    out, taken = model.pack_beat(result, bytes(5))
    assert taken == 5
    assert out.keep == 0x01FFFFFF

    out, taken = model.record_beat(bytes(range(10)))
    assert taken == 10
    assert out.keep == 0x3FF
    assert out.user == 0
    assert out.record_bytes == bytes(range(10))
    assert not out.last

    (literal,) = encode_page([noise(33, 32)], model.NO_EPOCH)
    out, taken = model.pack_beat(literal, record)
    assert taken == 0
    assert out.record_start == 32


def test_record_format_and_reader():
    lines = [bytes([i] * 16) for i in range(3)]
    record = model.build_record(0x1234, lines)
    assert record[:4] == bytes([0x34, 0x12, 0x03, 0x00])
    assert len(record) == 4 + 48
    reader = model.RecordReader()
    assert reader.feed(record[:30]) == []
    assert reader.feed(record[30:] + record[:2]) == [(0x1234, lines)]
    assert reader.pending == 2


# Trainer

def distinct_beat(i):
    return bytes((i * 37 + j * 11 + (j >> 3) * 101) & 0xFF for j in range(32))


def fresh_trainer(threshold, shift=2):
    trainer = model.Trainer(model.Memories())
    trainer.threshold = threshold
    trainer.sample_shift = shift
    return trainer


@pytest.mark.parametrize("shift, period", [(0, 4), (2, 4), (3, 8)])
def test_sampling_schedule(shift, period):
    trainer = fresh_trainer(1, shift)
    beats = [distinct_beat(i) for i in range(6 * period)]
    for data in beats:
        trainer.observe(data)
    expected = [beats[n * period][offset:offset + 16] for n, offset in enumerate([0, 8, 16, 0, 8, 16])]
    assert trainer.wp == 6
    assert trainer.memories.lines[1][:6] == expected


def test_sketch_indices_and_counters():
    string = b"ABCDEFGH" + bytes(8)
    key_a, first, second = model.sketch_indices(string)
    # a = 0x7B13 and b = 0, so both indices come from a alone.
    assert (key_a, first, second) == (0x7B13, 0x313, 0x1EC)
    trainer = fresh_trainer(3)
    trainer.add_sample(string)
    trainer.add_sample(string)
    assert trainer.sketch[0][0x313] == 2 and trainer.sketch[1][0x1EC] == 2
    assert trainer.sketch_word(0, 0x313 >> 2) == 2 << 24
    assert trainer.wp == 0
    trainer.add_sample(string)
    assert trainer.wp == 1


def test_promotion_at_threshold_one():
    trainer = fresh_trainer(1)
    string = distinct_beat(1)[:16]
    trainer.add_sample(string)
    assert trainer.wp == 1 and trainer.promotions == 1
    trainer.add_sample(string)
    assert trainer.wp == 1
    assert trainer.memories.lines[1][0] == string


def test_promotion_at_threshold_255():
    trainer = fresh_trainer(255)
    beat = distinct_beat(2)
    strings = [beat[offset:offset + 16] for offset in (0, 8, 16)]
    for _ in range(254 * 4 * 3):
        trainer.observe(beat)
    assert trainer.wp == 0
    _, first, second = model.sketch_indices(strings[0])
    assert trainer.sketch[0][first] == 254 and trainer.sketch[1][second] == 254

    for _ in range(3 * 4):
        trainer.observe(beat)
    assert trainer.wp == 3
    assert trainer.memories.lines[1][:3] == strings

    for _ in range(30 * 4):
        trainer.observe(beat)
    assert trainer.wp == 3
    assert trainer.sketch[0][first] == 255


def test_threshold_zero_never_promotes():
    trainer = fresh_trainer(0)
    for i in range(64):
        trainer.observe(distinct_beat(i % 3))
    assert trainer.wp == 0


def test_promotion_keeps_active_half():
    trainer = fresh_trainer(1)
    memories = trainer.memories
    memories.buckets = [[0x0000_0000_ABCD_1234] * 256 for _ in range(4)]
    strings = [X, Y_OTHER_WORD, X[:8] + Y_OTHER_WORD[8:]]
    for string in strings:
        trainer.add_sample(string)
    word = memories.buckets[2][0x33]
    assert word == (model.make_entry(5, 2) << 32) | (model.make_entry(5, 0) << 48) | 0xABCD1234
    assert memories.buckets[2][0x44] == (model.make_entry(9, 1) << 32) | 0xABCD1234
    assert memories.buckets[0][0x00] == 0xABCD1234


def test_bucket_rebuild_from_record():
    trainer = fresh_trainer(1)
    generator = random.Random(9)
    stream = make_traces.word_stream(generator, make_traces.vocabulary(generator, 40))
    for _ in range(2000):
        trainer.observe(b"".join(next(stream) for _ in range(4)))
    trainer.write_base(3)
    assert trainer.wp > 100
    record = trainer.request_swap()
    ((number, lines),) = model.RecordReader().feed(record)
    assert number == 3 and len(lines) == trainer.wp

    rebuilt = model.rebuild_memories(lines, 1)
    assert rebuilt.bucket_half(1) == trainer.memories.bucket_half(1)
    assert rebuilt.lines[1][:trainer.wp] == trainer.memories.lines[1][:trainer.wp]


def test_swap_refused_when_empty():
    trainer = fresh_trainer(1)
    trainer.write_base(1)
    assert trainer.request_swap() is None
    assert trainer.refused_swaps == 1
    assert trainer.state == model.FILLING


def test_swap_refused_without_base():
    trainer = fresh_trainer(1)
    trainer.add_sample(X)
    assert trainer.request_swap() is None
    assert trainer.refused_swaps == 1
    trainer.write_base(9)
    assert trainer.request_swap() is not None
    assert trainer.refused_swaps == 1


def test_swap_refused_at_limit():
    trainer = fresh_trainer(1)
    trainer.add_sample(X)
    trainer.epoch_limit = 0x0010
    trainer.write_base(0x0010)
    assert trainer.request_swap() is None
    trainer.write_base(0x000F)
    record = trainer.request_swap()
    assert record[:4] == bytes([0x0F, 0x00, 0x01, 0x00])
    assert trainer.next_epoch == 0x0010
    trainer.complete_swap()
    trainer.clear()
    trainer.add_sample(Y_OTHER_WORD)
    assert trainer.request_swap() is None
    assert trainer.refused_swaps == 2


def test_limit_is_checked_when_a_swap_starts():
    trainer = fresh_trainer(1)
    trainer.add_sample(X)
    trainer.write_base(0x0030)
    assert trainer.request_swap()[:2] == bytes([0x30, 0x00])

    # A limit equal to the started swap's number does not stop it.
    trainer.epoch_limit = 0x0030
    trainer.complete_swap()
    assert trainer.current_epoch == 0x0030 and trainer.swaps == 1
    trainer.clear()

    trainer.add_sample(Y_OTHER_WORD)
    trainer.epoch_limit = 0x0031
    assert trainer.request_swap() is None
    assert trainer.refusal() == "limit" and trainer.refused_swaps == 1


def test_swap_refused_while_in_progress():
    trainer = fresh_trainer(1)
    trainer.add_sample(X)
    trainer.write_base(2)
    assert trainer.request_swap() is not None
    assert trainer.request_swap() is None
    trainer.complete_swap()
    assert trainer.request_swap() is None
    assert trainer.refused_swaps == 2

    # The swap lasts until the clear, and a refusal leaves the numbering alone.
    trainer.clear()
    assert trainer.refusal() == "empty"
    trainer.add_sample(Y_OTHER_WORD)
    assert trainer.request_swap()[:2] == bytes([0x03, 0x00])


def test_epoch_numbered_when_the_swap_starts():
    trainer = fresh_trainer(1)
    trainer.add_sample(X)
    trainer.write_base(0x1234)
    record = trainer.request_swap()
    assert record[:4] == bytes([0x34, 0x12, 0x01, 0x00])
    assert (trainer.record_epoch, trainer.next_epoch) == (0x1234, 0x1235)
    assert (trainer.current_epoch, trainer.epoch_valid) == (0, False)

    trainer.complete_swap()
    assert (trainer.current_epoch, trainer.next_epoch) == (0x1234, 0x1235)

    # numbers wrap at 16 bits
    trainer.clear()
    trainer.add_sample(Y_OTHER_WORD)
    trainer.write_base(0xFFFF)
    trainer.epoch_limit = 0x0000
    assert trainer.request_swap()[:2] == bytes([0xFF, 0xFF])
    assert trainer.next_epoch == 0x0000


def test_dropped_sample_still_steps_the_position():
    trainer = fresh_trainer(1)
    beats = [distinct_beat(i) for i in range(12)]
    trainer.observe(beats[0], model.WORD_BUSY)
    assert trainer.dropped_samples == 1
    assert not any(any(row) for row in trainer.sketch)
    for data in beats[1:]:
        trainer.observe(data)
    assert trainer.wp == 2
    assert trainer.memories.lines[1][:2] == [beats[4][8:24], beats[8][16:32]]


def test_full_queue_loses_only_the_promotion():
    trainer = fresh_trainer(1)
    data = distinct_beat(3)
    string = data[:16]
    _, first, second = model.sketch_indices(string)
    trainer.observe(data, model.QUEUE_FULL)
    assert trainer.sketch[0][first] == 1 and trainer.sketch[1][second] == 1
    assert (trainer.wp, trainer.promotions, trainer.dropped_samples) == (0, 0, 1)

    # The counts have crossed T already, so the string is never promoted afterwards.
    for _ in range(12):
        trainer.observe(data)
    assert trainer.sketch[0][first] == 2
    assert trainer.wp == 2 and string not in trainer.memories.lines[1][:2]

    # A full queue costs nothing when the sample does not cross T.
    trainer = fresh_trainer(3)
    trainer.observe(data, model.QUEUE_FULL)
    assert trainer.sketch[0][first] == 1 and trainer.dropped_samples == 0


def test_automatic_swap_refused_once_then_commanded():
    trainer = fresh_trainer(1)
    # With a zero second half, b = 0 and the row 0 index is a[9:0], so every string finds a zero counter.
    for i in range(model.LINES):
        trainer.add_sample(window_with_hash(i, i) + bytes(8))
    assert trainer.wp == model.LINES
    assert trainer.state == model.COMPLETE
    assert trainer.refused_swaps == 1
    for i in range(64):
        trainer.observe(distinct_beat(i))
    assert trainer.wp == model.LINES and trainer.refused_swaps == 1
    trainer.write_base(0x0100)
    record = trainer.request_swap()
    assert len(record) == 4 + 16 * model.LINES
    assert record[:4] == bytes([0x00, 0x01, 0x00, 0x04])


def test_block_swap_keeps_open_page_on_old_epoch():
    block = model.Block(4)
    block.write(model.THRESHOLD, 1)
    block.write(model.SAMPLE_SHIFT, 2)
    block.write(model.EPOCH_BASE, 0x0020)
    block.beat(X + X, False)
    block.write(model.COMMAND, 1)
    assert block.record_pending

    # Literal-only beats leave no free bytes, so the record goes out in a gap.
    out = block.idle()
    assert out.record_bytes == bytes([0x20, 0x00, 0x01, 0x00]) + X
    assert block.idle() is None
    assert block.trainer.epoch_valid and block.trainer.state == model.DRAINING

    out, _ = block.beat(noise(41, 16) + X, True)
    assert not out.epoch_valid and out.token_map == 0
    assert block.trainer.state == model.FILLING and block.trainer.wp == 0
    assert block.trainer.active_half == 1

    out, result = block.beat(X + X, True)
    assert (out.epoch_valid, out.epoch_number) == (True, 0x0020)
    assert result.page_bytes == token_bytes(0, 0, 16) * 2

    snapshot = block.take_snapshot()
    assert snapshot[model.EPOCH_STATE] == 0x0020 | (1 << 16) | (1 << 17)
    assert snapshot[model.NEXT_EPOCH] == 0x0021
    assert snapshot[model.COUNTER_BASE + 0] == 2
    assert snapshot[model.COUNTER_BASE + 1] == 3
    assert snapshot[model.COUNTER_BASE + 2] == 2
    assert snapshot[model.COUNTER_BASE + 3] == 32
    assert snapshot[model.COUNTER_BASE + 4] == 64
    assert snapshot[model.COUNTER_BASE + 7] == 1
    assert snapshot[model.COUNTER_BASE + 9] == 1

    # A second swap fills half 0, and the clear after it empties half 1 and the sketch.
    for i in range(8):
        block.beat(distinct_beat(i), i == 7)
    assert block.trainer.wp == 2
    block.write(model.COMMAND, 1)
    record = block.idle().record_bytes + block.idle().record_bytes
    assert block.idle() is None
    ((number, lines),) = model.RecordReader().feed(record)
    assert number == 0x0021
    assert block.trainer.active_half == 0 and block.trainer.wp == 0
    assert block.memories.bucket_half(1) == model.Memories().bucket_half(1)
    assert block.memories.bucket_half(0) == model.rebuild_memories(lines, 0).bucket_half(0)
    assert not any(any(row) for row in block.trainer.sketch)


def test_record_hold_stops_input_at_page_boundary():
    block = model.Block(4)
    block.write(model.THRESHOLD, 1)
    block.write(model.SAMPLE_SHIFT, 2)
    block.write(model.EPOCH_BASE, 1)
    block.write(model.CONTROL, 1)
    for i in range(8):
        block.beat(distinct_beat(i), i == 7)
    assert block.trainer.wp == 2
    block.beat(bytes(32), False)
    block.write(model.COMMAND, 1)
    assert block.ready
    out, _ = block.beat(bytes(range(32)), True)
    assert not out.record_bytes
    assert not block.ready
    with pytest.raises(RuntimeError):
        block.beat(bytes(32), False)
    out = block.idle()
    assert out.record_bytes and not out.page_beat
    block.idle()
    assert block.ready and block.trainer.epoch_valid


def trained_block(base, hold=False):
    block = model.Block(4)
    block.write(model.THRESHOLD, 1)
    block.write(model.SAMPLE_SHIFT, 2)
    block.write(model.EPOCH_BASE, base)
    block.write(model.CONTROL, int(hold))
    for i in range(8):
        block.beat(distinct_beat(i), i == 7)
    assert block.trainer.wp == 2
    return block


def drain_record(block):
    record = bytearray()
    while True:
        out = block.idle()
        if out is None:
            return model.RecordReader().feed(bytes(record))
        assert (out.epoch_valid, out.epoch_number, out.page_beat) == (False, 0, False)
        record += out.record_bytes


def test_clearing_record_hold_releases_the_input():
    block = trained_block(1, hold=True)
    block.write(model.COMMAND, 1)
    assert not block.ready
    block.write(model.CONTROL, 0)
    assert block.ready and block.record_pending
    block.beat(bytes(32), True)
    block.write(model.CONTROL, 1)
    assert not block.ready


def test_base_written_during_a_swap_numbers_the_next_one():
    block = trained_block(0x0020)
    block.write(model.COMMAND, 1)
    block.write(model.EPOCH_BASE, 0x0040)
    assert block.take_snapshot()[model.NEXT_EPOCH] == 0x0040
    ((number, lines),) = drain_record(block)
    assert number == 0x0020 and len(lines) == 2
    assert block.trainer.current_epoch == 0x0020

    for i in range(8):
        out, _ = block.beat(distinct_beat(i + 8), i == 7)
        assert (out.epoch_valid, out.epoch_number) == (True, 0x0020)
    block.write(model.COMMAND, 1)
    assert block.take_snapshot()[model.NEXT_EPOCH] == 0x0041
    ((number, _),) = drain_record(block)
    assert number == 0x0040

    # A base written after completion but before the clear also waits for the next swap.
    block.beat(distinct_beat(20), False)
    for i in range(8):
        block.beat(distinct_beat(i + 30), False)
    block.write(model.COMMAND, 1)
    drain_record(block)
    assert block.trainer.state == model.DRAINING
    block.write(model.EPOCH_BASE, 0x0077)
    block.beat(distinct_beat(40), True)
    assert block.trainer.current_epoch == 0x0041 and block.trainer.next_epoch == 0x0077


def test_swap_command_refused_until_the_clear_ends():
    block = trained_block(5)
    block.beat(distinct_beat(9), False)
    block.write(model.COMMAND, 1)
    drain_record(block)
    assert block.trainer.state == model.DRAINING and block.trainer.wp == 3
    block.write(model.COMMAND, 1)
    assert block.trainer.refused_swaps == 1 and block.trainer.next_epoch == 6

    block.beat(distinct_beat(10), True)
    assert block.trainer.state == model.FILLING and block.trainer.wp == 0
    for i in range(4):
        block.beat(distinct_beat(i + 11), False)
    block.write(model.COMMAND, 1)
    assert block.record_pending and block.trainer.refused_swaps == 1


def test_sample_count_runs_through_a_swap():
    block = trained_block(5)
    beats = [distinct_beat(i + 100) for i in range(17)]
    block.write(model.COMMAND, 1)

    # Beat counts 8 and 12 pass while the swap is in progress and are not sampled. Counts 0
    # and 4 took positions 0 and 8, so count 16 takes position 16.
    block.beat(beats[0], False)
    drain_record(block)
    for i in range(1, 8):
        block.beat(beats[i], i == 7)
    assert block.trainer.state == model.FILLING and block.trainer.wp == 0
    for data in beats[8:]:
        block.beat(data, False)
    assert block.trainer.beat_count == 25
    assert block.trainer.wp == 3
    expected = [beats[8][16:32], beats[12][0:16], beats[16][8:24]]
    assert block.memories.lines[0][:3] == expected


def test_swap_and_snapshot_in_one_write():
    block = model.Block(4)
    block.write(model.EPOCH_BASE, 0x0010)
    block.write(model.COMMAND, 3)
    snapshot = block.snapshot_registers
    assert snapshot[model.COUNTER_BASE + 8] == 1
    assert snapshot[model.NEXT_EPOCH] == 0x0010

    block = trained_block(0x0010)
    block.write(model.COMMAND, 3)
    snapshot = block.snapshot_registers
    assert snapshot[model.COUNTER_BASE + 8] == 0 and snapshot[model.COUNTER_BASE + 9] == 0
    assert snapshot[model.NEXT_EPOCH] == 0x0011
    assert snapshot[model.EPOCH_STATE] == (1 << 17) | (2 << 18)


def test_dropped_samples_counter():
    block = model.Block(4)
    block.write(model.THRESHOLD, 1)
    block.write(model.SAMPLE_SHIFT, 2)
    block.beat(distinct_beat(0), False, sample_conflict=model.QUEUE_FULL)
    block.beat(distinct_beat(1), False, sample_conflict=model.WORD_BUSY)
    block.beat(distinct_beat(2), False)
    block.beat(distinct_beat(3), False)
    block.beat(distinct_beat(4), False, sample_conflict=model.WORD_BUSY)
    values = block.counter_values()
    assert values["dropped_samples"] == 2 and values["promotions"] == 0
    assert block.take_snapshot()[model.COUNTER_BASE + 6] == 2


def test_memory_clear_after_reset_counts_moving_cycles():
    block = trained_block(0x0100)
    block.write(model.COMMAND, 1)
    block.reset()
    assert block.clearing and not block.ready
    with pytest.raises(RuntimeError):
        block.beat(bytes(32), False)

    for cycle in range(model.MEMORY_CLEAR_CYCLES - 1):
        if cycle % 3 == 0:
            block.cycle(moving=False)
        block.cycle(moving=True)
    for _ in range(50):
        block.cycle(moving=False)
    assert block.clearing
    block.cycle(moving=True)
    assert block.ready

    # Epoch state is back to zero, with no base and nothing in the memories.
    trainer = block.trainer
    state = (trainer.current_epoch, trainer.next_epoch, trainer.record_epoch, trainer.epoch_valid)
    assert state == (0, 0, 0, False) and not trainer.base_loaded
    assert block.memories.bucket_half(1) == model.Memories().bucket_half(1)
    assert block.idle() is None


# Trace checker

def run_checker(tmp_path, lines, name="trace.log"):
    path = tmp_path / name
    path.write_text("\n".join(lines) + "\n")
    output = []
    checker = check_trace.Checker(4)
    checker.run(*check_trace.read_log(path))
    passed = checker.report(output.append)
    return passed, output, checker, check_trace.main([str(path), "--positions", "4"])


def test_committed_traces_are_current():
    for name, with_takeovers in (("swap.log", False), ("takeover.log", True)):
        committed = (ROOT / "tests" / "cases" / name).read_text().splitlines()
        assert committed == make_traces.scenario(with_takeovers)


def test_checker_passes_clean_trace(tmp_path):
    lines = make_traces.scenario(False)
    passed, output, checker, status = run_checker(tmp_path, lines)
    assert passed and status == 0
    assert checker.records == 2 and checker.record_beats > 0
    assert sorted(checker.epochs) == [0x0100, 0x0200]
    assert all("decodes to its input" in text for text in output if text.startswith("page"))


def test_checker_explains_single_takeovers(tmp_path):
    passed, output, checker, status = run_checker(tmp_path, make_traces.scenario(True))
    assert passed and status == 0
    assert len(checker.explained) > 5
    assert not checker.differences


def corrupt(lines, index, byte, mask):
    fields = lines[index].split()
    value = int(fields[1], 16) ^ (mask << (8 * byte))
    fields[1] = "%064x" % value
    lines = list(lines)
    lines[index] = " ".join(fields)
    return lines


def first_out(lines, test):
    for index, text in enumerate(lines):
        if text.startswith("OUT "):
            beat = check_trace.parse_line(text)[1]
            if test(beat):
                return index, beat
    raise AssertionError("no such beat in the trace")


def test_checker_fails_on_corrupted_token(tmp_path):
    lines = make_traces.scenario(False)
    index, beat = first_out(lines, lambda b: b.page_beat and b.token_map & 0xF)
    passed, output, checker, status = run_checker(tmp_path, corrupt(lines, index, 2, 0x01))
    assert not passed and status == 1
    assert any(text.startswith("differs line %d " % (index + 1)) for text in output)
    assert any("does not decode" in text for text in output)


def test_checker_fails_on_corrupted_literal(tmp_path):
    lines = make_traces.scenario(False)
    index, beat = first_out(lines, lambda b: b.page_beat and b.token_map == 0)
    passed, output, _, status = run_checker(tmp_path, corrupt(lines, index, 5, 0x80))
    assert not passed and status == 1
    assert any(text.startswith("differs line %d " % (index + 1)) for text in output)


def test_checker_fails_on_corrupted_record(tmp_path):
    lines = make_traces.scenario(False)
    index, beat = first_out(lines, lambda b: len(b.record_bytes) > 8)
    passed, output, _, status = run_checker(tmp_path, corrupt(lines, index, beat.record_start + 6, 0x10))
    assert not passed and status == 1


def test_checker_fails_on_lost_beat(tmp_path):
    lines = make_traces.scenario(False)
    index, _ = first_out(lines, lambda b: b.page_beat and not b.last)
    passed, output, _, status = run_checker(tmp_path, lines[:index] + lines[index + 1:])
    assert not passed and status == 1


def record_trace(number, lines):
    record = model.build_record(number, lines)
    trace = []
    while record:
        out, taken = model.record_beat(record)
        record = record[taken:]
        trace.append(out.line())
    return trace


def page_trace(beats, epoch, positions=4, **taken):
    # The trainer takes the given banks from the last beat only.
    encoder = model.Encoder(positions)
    trace = []
    for i, data in enumerate(beats):
        last = i == len(beats) - 1
        result = encoder.encode(data, last, epoch, **(taken if last else {}))
        trace += [model.in_line(data, result.last), model.pack_beat(result)[0].line()]
    return trace


def test_checker_default_positions(tmp_path):
    lines = [X, Y_OTHER_BANK]
    epoch = model.Epoch(7, True, model.rebuild_memories(lines), 0)

    # Only 4 positions see X at byte 24 and continue it into the last beat.
    beats = [X + Y_OTHER_BANK, HEAD_FILL + X[:8], X[8:] + TAIL_FILL]
    for positions in (3, 4):
        path = tmp_path / ("positions_%d.log" % positions)
        path.write_text("\n".join(record_trace(7, lines) + page_trace(beats, epoch, positions)) + "\n")
        assert check_trace.main([str(path), "--positions", str(positions)]) == 0
        assert check_trace.main([str(path)]) == (0 if positions == model.HASH_POSITIONS else 1)


# Lookups of X + Y_OTHER_BANK request bucket banks 2, 0, 3, 1 and dictionary banks 0 and 1.
BUSY_BEATS = [X + Y_OTHER_BANK] * 15


def test_checker_does_not_explain_two_takeovers(tmp_path):
    lines = [X, Y_OTHER_BANK]
    epoch = model.Epoch(7, True, model.rebuild_memories(lines), 0)
    trace = record_trace(7, lines)

    single = page_trace(BUSY_BEATS + [X + Y_OTHER_BANK], epoch, taken_dictionary_banks=(1,))
    passed, output, checker, status = run_checker(tmp_path, trace + single)
    assert passed and status == 0
    assert len(checker.explained) == 1

    double = page_trace(BUSY_BEATS + [X + Y_OTHER_BANK], epoch, taken_dictionary_banks=(0, 1))
    passed, output, checker, status = run_checker(tmp_path, trace + double)
    assert not passed and status == 1
    assert not checker.explained


# X + X leaves bucket banks 1 and 3 and dictionary bank 1 free, and Y_OTHER_BANK twice leaves
# bucket banks 0 and 2 and dictionary bank 0 free.
@pytest.mark.parametrize(
    "taken, light_beat",
    [
        ({"taken_bucket_banks": (3,)}, X + X),
        ({"taken_dictionary_banks": (1,)}, X + X),
        ({"taken_bucket_banks": (2,)}, Y_OTHER_BANK + Y_OTHER_BANK),
        ({"taken_dictionary_banks": (0,)}, Y_OTHER_BANK + Y_OTHER_BANK),
    ],
)
def test_checker_reports_takeover_of_lightly_used_bank(tmp_path, taken, light_beat):
    lines = [X, Y_OTHER_BANK]
    epoch = model.Epoch(7, True, model.rebuild_memories(lines), 0)
    record = record_trace(7, lines)
    target = X + Y_OTHER_BANK

    # Busy in each of the last 15 beats
    trace = record + page_trace([light_beat] + BUSY_BEATS + [target], epoch, **taken)
    passed, output, checker, status = run_checker(tmp_path, trace)
    assert passed and status == 0
    assert len(checker.explained) == 1

    # Free in one of them
    beats = [light_beat] + BUSY_BEATS[1:] + [target]
    passed, output, checker, status = run_checker(tmp_path, record + page_trace(beats, epoch, **taken))
    assert not passed and status == 1
    assert not checker.explained
    assert any("in only 14 beats before it" in text for text in output)

    beats = BUSY_BEATS[:7] + [light_beat] + BUSY_BEATS[8:] + [target]
    passed, output, checker, status = run_checker(tmp_path, record + page_trace(beats, epoch, **taken))
    assert not passed and status == 1
    assert not checker.explained

    # A record-only beat before the last beat shows a gap in the input
    page = page_trace(BUSY_BEATS + [target], epoch, **taken)
    gap = record_trace(8, lines)
    passed, output, checker, status = run_checker(tmp_path, record + page[:-2] + gap + page[-2:])
    assert not passed and status == 1
    assert not checker.explained
    assert any("in only 0 beats before it" in text for text in output)


def test_checker_fails_on_stale_or_unknown_epoch(tmp_path):
    lines = [X, Y_OTHER_BANK]
    epoch = model.Epoch(7, True, model.rebuild_memories(lines), 0)
    beats = [X + Y_OTHER_BANK] * 10
    trace = record_trace(7, lines) + page_trace(beats, model.NO_EPOCH)

    passed, _, _, status = run_checker(tmp_path, trace + page_trace(beats, epoch))
    assert passed and status == 0

    passed, output, _, status = run_checker(tmp_path, trace + page_trace(beats, model.NO_EPOCH))
    assert not passed and status == 1
    assert any("does not use it" in text for text in output)

    unknown = model.Epoch(8, True, epoch.memories, 0)
    passed, output, _, status = run_checker(tmp_path, trace + page_trace(beats, unknown))
    assert not passed and status == 1
    assert any("whose record has not been sent" in text for text in output)


def test_checker_fails_on_record_line_not_from_input(tmp_path):
    lines = [X, Y_OTHER_BANK, bytes(range(16))]
    epoch = model.Epoch(7, True, model.rebuild_memories(lines), 0)
    trace = record_trace(7, lines) + page_trace([X + Y_OTHER_BANK], epoch)
    passed, output, _, status = run_checker(tmp_path, trace)
    assert not passed and status == 1
    assert any("no sampled input string" in text for text in output)


def test_checker_fails_on_epoch_fields_of_a_record_only_beat(tmp_path):
    lines = make_traces.scenario(False)
    index, beat = first_out(lines, lambda b: not b.page_beat)
    for user in (beat.user | (1 << 54), beat.user | (0x0100 << 38)):
        changed = list(lines)
        changed[index] = model.OutBeat(beat.data, beat.keep, user, beat.last).line()
        passed, output, _, status = run_checker(tmp_path, changed)
        assert not passed and status == 1
        assert any(text.startswith("differs line %d: record-only beat" % (index + 1)) for text in output)


# Register ring

@pytest.mark.parametrize(
    "frame, crossing_busy, sent",
    [
        (0x0100_0000_0000, False, 0x8100_4E54_0001),
        (0x0202_0000_0014, False, 0x8202_0000_0014),
        (0x0202_0000_0014, True, 0xC202_0000_0014),
        (0x0E02_0000_0014, False, 0x0A02_0000_0014),
        (0x8100_4E54_0001, True, 0x8100_4E54_0001),
    ],
)
def test_ring_frame_examples(frame, crossing_busy, sent):
    assert model.RingNode().answer(frame, crossing_busy=crossing_busy)[0] == sent


def test_ring_answer_changes_only_done_busy_and_read_data():
    generator = random.Random(12)
    node = model.RingNode()
    kept = ~(model.DONE_BIT | model.BUSY_BIT | model.DATA_MASK) & ((1 << 48) - 1)
    for _ in range(400):
        op = generator.randrange(4)
        address = generator.choice([0x00, 0x01, 0x02, 0x06, 0x07, 0x08, 0x10, 0x1B, 0x1C, 0xFF])
        frame = model.make_frame(op, address, generator.getrandbits(32))
        core_in_reset = generator.random() < 0.3
        sent, _ = node.answer(frame, core_in_reset, generator.random() < 0.3)
        assert sent & model.DONE_BIT
        assert sent & kept == frame & kept
        if op != model.OP_READ:
            assert sent & model.DATA_MASK == frame & model.DATA_MASK


@pytest.mark.parametrize("address", [model.ID, model.STATUS, model.COUNTER_BASE, model.EPOCH_STATE,
                                     model.NEXT_EPOCH, 0x08, 0x1C])
def test_ring_write_to_read_only_address_is_ignored(address):
    node = model.RingNode()
    node.load_snapshot({model.COUNTER_BASE: 7, model.EPOCH_STATE: 0x30005, model.NEXT_EPOCH: 6})
    before = [node.answer(model.make_frame(model.OP_READ, a))[0] for a in range(0x20)]
    for core_in_reset, crossing_busy in ((False, False), (True, True)):
        frame = model.make_frame(model.OP_WRITE, address, 0xDEADBEEF)
        sent, write = node.answer(frame, core_in_reset, crossing_busy)
        assert write is None
        assert sent == frame | model.DONE_BIT
    assert [node.answer(model.make_frame(model.OP_READ, a))[0] for a in range(0x20)] == before


def test_ring_registers():
    node = model.RingNode()

    def read(address, **state):
        return node.answer(model.make_frame(model.OP_READ, address), **state)[0]

    # accepted writes keep their fields, and COMMAND reads 0
    assert node.answer(model.make_frame(model.OP_WRITE, model.THRESHOLD, 0x1FF))[1] == (model.THRESHOLD, 0x1FF)
    assert read(model.THRESHOLD) & model.DATA_MASK == 0xFF
    assert node.answer(model.make_frame(model.OP_WRITE, model.COMMAND, 3))[1] == (model.COMMAND, 3)
    assert read(model.COMMAND) & model.DATA_MASK == 0

    # a refused write changes nothing on either side
    sent, write = node.answer(model.make_frame(model.OP_WRITE, model.EPOCH_BASE, 9), core_in_reset=True)
    assert sent & model.BUSY_BIT and write is None
    assert read(model.EPOCH_BASE) & model.DATA_MASK == 0

    # counter copies, STATUS and the reset state
    node.load_snapshot({model.COUNTER_BASE + 9: 4})
    assert read(model.COUNTER_BASE + 9) & model.DATA_MASK == 4
    in_reset = model.make_frame(model.OP_READ, model.COUNTER_BASE + 9, 0, done=True, busy=True)
    assert read(model.COUNTER_BASE + 9, core_in_reset=True) == in_reset
    assert read(model.STATUS, core_in_reset=True, crossing_busy=True) & model.DATA_MASK == 0x7
    node.reset()
    assert read(model.STATUS) & model.DATA_MASK == 0
    assert read(model.THRESHOLD) & model.DATA_MASK == 8
    assert read(model.EPOCH_LIMIT) & model.DATA_MASK == 0xFFFF
