#!/usr/bin/env python3
"""Check the transfers in a bench log against the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nantucket_model as model

# A page may still use the old epoch when its first beat passed dictionary arbitration before the
# last record byte was packed. Stages 4 to 10 hold seven beats, and we allow one more for the swap
# register.
EPOCH_LAG_BEATS = 8

# A trainer request takes a bank only after waiting through moving cycles in which lookups kept
# that bank busy, so we accept a takeover only on a bank that the lookups of each of the last 15
# beats requested. The trace has no cycle numbers, and we take consecutive beats as consecutive
# moving cycles unless a record-only beat between them shows a gap.
TAKEOVER_BUSY_BEATS = 15


def parse_hex(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def parse_line(text):
    fields = text.split()
    if len(fields) == 3 and fields[0] == "IN":
        data = parse_hex(fields[1])
        if data is None or data >> 256 or fields[2] not in ("0", "1"):
            return ("IN", None, False)
        return ("IN", data.to_bytes(model.BEAT_BYTES, "little"), fields[2] == "1")
    if len(fields) == 5 and fields[0] == "OUT":
        values = [parse_hex(field) for field in fields[1:4]]
        if None in values or values[0] >> 256 or fields[4] not in ("0", "1"):
            return ("OUT", None)
        data = values[0].to_bytes(model.BEAT_BYTES, "little")
        return ("OUT", model.OutBeat(data, values[1], values[2], fields[4] == "1"))
    return None


def read_log(path):
    inputs = []
    outputs = []
    with open(path) as log:
        for number, text in enumerate(log, 1):
            transfer = parse_line(text)
            if transfer is None:
                continue
            if transfer[0] == "IN":
                inputs.append((number,) + transfer[1:])
            else:
                outputs.append((number, transfer[1]))
    return inputs, outputs


def token_list(page_bytes, token_map):
    tokens = []
    i = 0
    while i < len(page_bytes):
        if (token_map >> i) & 1:
            line, offset, length, _ = model.parse_token(page_bytes[i:i + model.TOKEN_BYTES])
            tokens.append("%d:%d/%d@%d" % (line, offset * model.WINDOW_BYTES, length, i))
            i += model.TOKEN_BYTES
        else:
            i += 1
    return "[" + " ".join(tokens) + "]"


def compare(result, beat):
    differences = []
    if beat.last != result.last:
        differences.append("tlast %d, input tlast %d" % (beat.last, result.last))
    if beat.page_bytes != result.page_bytes or beat.token_map != result.token_map:
        differences.append(
            "page bytes %d map %08x tokens %s, expected %d map %08x tokens %s"
            % (
                len(beat.page_bytes),
                beat.token_map,
                token_list(beat.page_bytes, beat.token_map),
                len(result.page_bytes),
                result.token_map,
                token_list(result.page_bytes, result.token_map),
            )
        )
    return differences


class Page:
    def __init__(self, number, fields, epoch, lines):
        self.number = number
        self.fields = fields
        self.epoch = epoch
        self.lines = lines
        self.beats = 0
        self.decode_error = None


class Checker:
    def __init__(self, positions):
        self.encoder = model.Encoder(positions)
        self.reader = model.RecordReader()
        self.epochs = {}
        self.latest_record = None
        self.page_beats = 0
        self.record_beats = 0
        self.records = 0
        self.page = None
        self.pages = []
        self.differences = []
        self.explained = []
        self.notes = []
        self.sampled = set()
        self.bucket_runs = [0] * model.BUCKET_BANKS
        self.dictionary_runs = [0] * model.DICTIONARY_BANKS

    def differ(self, where, text):
        self.differences.append("%s: %s" % (where, text))

    def run(self, inputs, outputs):
        for _, data, _ in inputs:
            if data is not None:
                for offset in model.SAMPLE_OFFSETS:
                    self.sampled.add(data[offset:offset + model.LINE_BYTES])

        index = 0
        for line_number, beat in outputs:
            where = "line %d" % line_number
            if beat is None:
                self.differ(where, "output beat has unknown or unreadable fields")
                continue
            if beat.keep == 0 or beat.keep & (beat.keep + 1) or beat.keep >> model.BEAT_BYTES:
                self.differ(where, "tkeep %08x is not a contiguous run from byte 0" % beat.keep)
            if not beat.page_beat:
                self.check_record_beat(where, beat)
                self.bucket_runs = [0] * model.BUCKET_BANKS
                self.dictionary_runs = [0] * model.DICTIONARY_BANKS
                continue
            if index >= len(inputs):
                self.differ(where, "page beat with no input beat left to pair it with")
                continue
            input_line, data, last = inputs[index]
            index += 1
            if self.page is None:
                page_number, beat_number = len(self.pages), 0
            else:
                page_number, beat_number = self.page.number, self.page.beats
            where = "line %d (input line %d, page %d beat %d)" % (
                line_number, input_line, page_number, beat_number)
            if data is None:
                self.differ(where, "input beat has unknown or unreadable fields")
                continue
            self.check_page_beat(where, beat, data, last)
            self.take_record(where, beat.record_bytes)

        if index < len(inputs):
            self.differ("end of log", "%d input beats have no output beat" % (len(inputs) - index))
        if self.page is not None:
            self.notes.append("page %d has no tlast beat in the log" % self.page.number)
        if self.reader.pending:
            self.notes.append("%d record bytes of an unfinished record at the end" % self.reader.pending)

    def check_record_beat(self, where, beat):
        self.record_beats += 1
        if beat.record_start != 0 or beat.token_map or beat.epoch_number or beat.epoch_valid or beat.last:
            self.differ(
                where,
                "record-only beat with record_start %d, token map %08x, epoch %d, epoch valid %d, tlast %d"
                % (beat.record_start, beat.token_map, beat.epoch_number, beat.epoch_valid, beat.last),
            )
        self.take_record(where, beat.record_bytes)

    def take_record(self, where, data):
        if not data:
            return
        for epoch_number, lines in self.reader.feed(data):
            self.records += 1
            self.epochs[epoch_number] = (model.rebuild_memories(lines), lines)
            self.latest_record = (epoch_number, self.page_beats)
            strangers = [n for n, line in enumerate(lines) if line not in self.sampled]
            if strangers:
                self.differ(
                    where,
                    "record of epoch %d has %d lines that are no sampled input string (first %d)"
                    % (epoch_number, len(strangers), strangers[0]),
                )
        buffer = self.reader.buffer
        if len(buffer) >= model.RECORD_HEADER_BYTES:
            count = buffer[2] | (buffer[3] << 8)
            if count == 0 or count > model.LINES:
                self.differ(where, "record header gives %d lines" % count)
                buffer.clear()

    def open_page(self, where, beat):
        number = len(self.pages)
        epoch = model.NO_EPOCH
        lines = []
        if beat.epoch_valid:
            known = self.epochs.get(beat.epoch_number)
            if known is None:
                self.differ(where, "page uses epoch %d, whose record has not been sent" % beat.epoch_number)
                epoch = None
            else:
                memories, lines = known
                epoch = model.Epoch(beat.epoch_number, True, memories, 0)
        elif beat.epoch_number:
            self.differ(where, "epoch number %d without epoch valid" % beat.epoch_number)

        if self.latest_record is not None:
            latest, completed = self.latest_record
            stale = not beat.epoch_valid or beat.epoch_number != latest
            if stale and self.page_beats - completed > EPOCH_LAG_BEATS:
                self.differ(
                    where,
                    "page starts %d beats after the record of epoch %d but does not use it"
                    % (self.page_beats - completed, latest),
                )

        self.page = Page(number, (beat.epoch_valid, beat.epoch_number), epoch, lines)
        self.pages.append(self.page)

    def check_page_beat(self, where, beat, data, last):
        self.page_beats += 1
        if self.page is None:
            self.open_page(where, beat)
        elif (beat.epoch_valid, beat.epoch_number) != self.page.fields:
            self.differ(where, "epoch fields change within the page")
        page = self.page
        page.beats += 1

        if beat.record_start < model.NO_RECORD and beat.record_start >= beat.kept:
            self.differ(where, "record_start %d marks no record byte" % beat.record_start)

        # We skip the model on a page whose epoch has no record, which is reported once above.
        if page.epoch is not None:
            self.check_encoding(where, beat, data, last, page.epoch)
        self.count_requests(data, page.epoch)

        if page.decode_error is None:
            try:
                decoded = model.decode_beat(beat.page_bytes, beat.token_map, page.lines)
                if decoded != data:
                    page.decode_error = "beat %d decodes to other bytes" % (page.beats - 1)
            except model.DecodeError as error:
                page.decode_error = "beat %d: %s" % (page.beats - 1, error)

        if last:
            self.page = None

    def check_encoding(self, where, beat, data, last, epoch):
        before = self.encoder.state()
        result = self.encoder.encode(data, last, epoch)
        differences = compare(result, beat)
        if not differences:
            return
        after = self.encoder.state()
        takeover = self.explain(before, data, last, epoch, beat)
        if takeover is not None and takeover[1] >= TAKEOVER_BUSY_BEATS:
            self.explained.append("%s: explained by a trainer takeover of %s" % (where, takeover[0]))
            return
        self.encoder.restore(after)
        for text in differences:
            self.differ(where, text)
        if takeover is not None:
            self.notes.append(
                "%s: a takeover of %s would give this beat, but lookups requested that bank in only "
                "%d beats before it" % (where, takeover[0], takeover[1]))

    def explain(self, before, data, last, epoch, beat):
        """Finds a takeover that gives the beat seen, with the count of beats that kept its bank busy."""
        choices = [("bucket bank %d" % b, self.bucket_runs[b], (b,), ()) for b in range(model.BUCKET_BANKS)]
        choices += [("dictionary bank %d" % b, self.dictionary_runs[b], (), (b,))
                    for b in range(model.DICTIONARY_BANKS)]
        found = None
        for name, busy, bucket_banks, dictionary_banks in choices:
            self.encoder.restore(before)
            result = self.encoder.encode(data, last, epoch, bucket_banks, dictionary_banks)
            if compare(result, beat):
                continue
            if busy >= TAKEOVER_BUSY_BEATS:
                return name, busy
            if found is None:
                found = (name, busy)
        return found

    def count_requests(self, data, epoch):
        # Losers of an arbitration still request the bank, and we leave out no window of a page
        # without an epoch, which can only allow more takeovers.
        bucket_banks = set()
        dictionary_banks = set()
        claims = {}
        for position in self.encoder.positions:
            key = model.window_hash(data[position:position + model.WINDOW_BYTES])
            bank = model.hash_bank(key)
            word = model.hash_word(key)
            bucket_banks.add(bank)
            if claims.setdefault(bank, word) != word or epoch is None or not epoch.valid:
                continue
            line = model.tag_select(epoch.memories.buckets[bank][word], epoch.half, model.hash_tag(key))
            if line is not None:
                dictionary_banks.add(model.dictionary_bank(line))

        for bank in range(model.BUCKET_BANKS):
            self.bucket_runs[bank] = self.bucket_runs[bank] + 1 if bank in bucket_banks else 0
        for bank in range(model.DICTIONARY_BANKS):
            self.dictionary_runs[bank] = self.dictionary_runs[bank] + 1 if bank in dictionary_banks else 0

    def report(self, out):
        for page in self.pages:
            if page.decode_error is None:
                out("page %d: %d beats, decodes to its input" % (page.number, page.beats))
            else:
                out("page %d: %d beats, does not decode to its input (%s)" % (
                    page.number, page.beats, page.decode_error))
        for text in self.explained:
            out("explained %s" % text)
        for text in self.differences:
            out("differs %s" % text)
        for text in self.notes:
            out("note: %s" % text)
        failed_pages = sum(page.decode_error is not None for page in self.pages)
        out(
            "%d page beats, %d record-only beats, %d records, %d pages: %d differences, %d explained, "
            "%d pages fail to decode"
            % (self.page_beats, self.record_beats, self.records, len(self.pages),
               len(self.differences), len(self.explained), failed_pages)
        )
        return not self.differences and failed_pages == 0 and self.page_beats > 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Tokens print as line:first line byte/length@output byte.",
    )
    parser.add_argument("log", help="bench log with IN and OUT lines")
    parser.add_argument(
        "--positions", type=int, default=model.HASH_POSITIONS, choices=(2, 3, 4), help="HASH_POSITIONS"
    )
    arguments = parser.parse_args(argv)

    inputs, outputs = read_log(arguments.log)
    checker = Checker(arguments.positions)
    checker.run(inputs, outputs)
    passed = checker.report(print)
    if checker.page_beats == 0:
        print("no page beats in the log")
    print("TRACE PASS" if passed else "TRACE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
