#!/usr/bin/env python3
# ============================================================
# generate_cases.py
# Writes the SLDC testbench cases from the model
# ============================================================
"""Write the SLDC test cases from the reference model.

Usage: python3 model/generate_cases.py --out tests/cases

Every case NAME is written as four files. The three .hex files hold one
hex word per line for $readmemh, open with a // comment line and end with
a terminator word of all F digits. Output is byte-identical on every run.

NAME.in.hex holds the input beats in sending order, 72 bits (18 digits):

    word[71:69]  0
    word[68]     in_last
    word[67]     in_dset
    word[66:64]  in_lane
    word[63:0]   in_data (byte 0 in word[7:0])

The beats are written as bursts of at most 4 beats of one lane, with the
lanes taken round robin. A burst may be started only while in_room of its
lane is 1. Each lane's beats must keep their order, but the lanes are
independent, so a testbench can keep one queue per lane and serve any lane
that has room. The workload needs that to keep every lane busy.

NAME.out.hex holds the expected output beats, 80 bits (20 digits):

    word[79:76]  out_lane
    word[75:73]  0
    word[72]     out_last
    word[71:64]  out_keep
    word[63:0]   out_data, with bytes whose keep bit is 0 set to 0

NAME.stat.hex holds the expected results, 8 bits (2 digits):

    word[7:5]    stat_lane
    word[4:3]    stat_kind (0 record, 1 file mark, 2 end of data set, 3 abort)
    word[2]      stat_crc_err
    word[1]      stat_cmp_err
    word[0]      stat_fmt_err

Output beats and results are listed lane by lane: all of lane 0 in its own
order, then lane 1, and so on. The order between lanes is free, so each lane
is compared with its own list. stat_ok is the inverse of the OR of the three
error flags. The terminators are 18 F, 20 F and FF, and no real word can take
those values (the in_data top bits are 0, no lane is 15, and an abort never
has stat_crc_err set).

NAME.info is plain text with the counts of data sets, beats, bytes and
results for each lane, to size testbench arrays.

The cases use all four lanes:

    workload       back-to-back data sets of mixed compressibility, about
                   15,000 decoded bytes per lane, for bytes_per_cycle
    distances      copies at distances 0, 1 to 12 and 1,012 to 1,024, every
                   destination alignment, counts 2 to 20
    tokens         every control code, every match count, Flush ending at
                   every bit of a beat, all literal values in both schemes,
                   token pairs, empty records, one-beat data sets
    errors         CRC, compare and format errors, each data set in error
                   followed by a good one
    filemarks      runs of 10 to 16 File Marks on every lane at once
    long_dataset   one data set of ten records per lane, for a reset or a
                   lane disable in mid-record
    short_dataset  one single-record data set per lane
    late_end       records whose End of Record lies in a later beat than
                   their last byte, for delivery one beat at a time
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sldc_encoder import DataSetWriter, Prng  # noqa: E402
from sldc_model import (  # noqa: E402
    BEAT_BITS, CONTROL_WIDTH, END_RECORD, FILE_MARK, FLUSH_BOUNDARY, KIND_ABORT,
    KIND_DSET_END, KIND_FILE_MARK, KIND_RECORD, RESET1, RESET2, SCHEME1,
    copy_token, crc_bytes, encode_token, run_lane,
)

LANES = 4
BURST = 4
WORKLOAD_BYTES = 15000
IN_TERMINATOR = "F" * 18
OUT_TERMINATOR = "F" * 20
STAT_TERMINATOR = "FF"


# ------------------------------------------------------------
# Content
# ------------------------------------------------------------

class Content:
    LETTERS = "etaoinshrdlucmfwypvbgkjqxz"

    def __init__(self, prng):
        self.prng = prng
        self.words = []
        for _ in range(240):
            length = prng.between(2, 9)
            word = "".join(self.LETTERS[min(prng.below(26), prng.below(26))] for _ in range(length))
            self.words.append(word)

    def text(self, size):
        prng = self.prng
        out = []
        length = 0
        while length < size:
            count = prng.between(4, 14)
            sentence = [self.words[min(prng.below(240), prng.below(240), prng.below(240))]
                        for _ in range(count)]
            sentence[0] = sentence[0].capitalize()
            line = " ".join(sentence) + (".\n" if prng.below(4) == 0 else ". ")
            out.append(line)
            length += len(line)
        return "".join(out).encode()[:size]

    def random(self, size):
        return self.prng.bytes(size)

    def run(self, size):
        return bytes([self.prng.below(256)]) * size

    def table(self, size):
        prng = self.prng
        base = prng.below(1 << 24)
        pattern = prng.bytes(9)
        out = bytearray()
        row = 0
        while len(out) < size:
            out += (base + row).to_bytes(4, "little")
            out += prng.choice([b"\x01\x00", b"\x02\x00", b"\x07\x10"])
            out.append(prng.choice([0x00, 0x80, 0xFF]))
            out += pattern[:8] + bytes([prng.below(4)])
            row += 1
        return bytes(out[:size])

    def mixed(self, size):
        prng = self.prng
        out = bytearray()
        while len(out) < size:
            part = min(size - len(out), prng.between(60, 700))
            style = prng.below(8)
            if style < 3:
                out += self.text(part)
            elif style < 5:
                out += self.random(part)
            elif style < 6:
                out += self.run(part)
            else:
                out += self.table(part)
        return bytes(out)


def short_data_set(content, size):
    prng = content.prng
    writer = DataSetWriter(prng.choice([1, 1, 2]))
    first = prng.between(size // 3, 2 * size // 3)
    writer.add_record(content.mixed(first))
    writer.add_record(content.mixed(size - first))
    writer.end_marker()
    return writer.finish()


def close_record(writer, mode):
    """End a record with its CRC as literals and End of Record, optionally split."""
    writer.data(crc_bytes(writer.intended), "literal")
    if mode == "flush":
        writer.flush()
    elif mode == "scheme":
        writer.use_scheme(3 - writer.scheme)
    writer.control(END_RECORD)


def misaligned_flush(writer, pad):
    """Flush with a pad pattern, first moving off a 32-bit boundary if needed."""
    if writer.flush_pad_width() == 0:
        writer.use_scheme(3 - writer.scheme)
    writer.flush(pad)


def pad_to_beat(writer):
    writer.flush()
    if writer.position % 64:
        writer.flush()


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

class Case:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.prng = Prng(seed)
        self.content = Content(Prng(seed ^ 0xC0FFEE))
        self.lanes = [[] for _ in range(LANES)]


def build_workload():
    case = Case("workload", "back-to-back data sets of mixed compressibility on every lane", 1)
    prng = case.prng
    content = case.content
    styles = ["mixed", "random", "text", "mixed", "table"]
    for lane in range(LANES):
        total = 0
        index = 0
        while total < WORKLOAD_BYTES:
            style = styles[(index + lane) % len(styles)]
            size = min(prng.between(1200, 3400), WORKLOAD_BYTES - total + 200)
            writer = DataSetWriter(2 if style == "random" else 1)
            written = 0
            while written < size:
                length = min(prng.between(200, 1500), max(size - written, 60))
                if style == "random":
                    payload = content.random(length)
                elif style == "text":
                    payload = content.text(length)
                elif style == "table":
                    payload = content.table(length // 2) + content.mixed(length - length // 2)
                else:
                    payload = content.mixed(length)
                writer.data(payload)
                if prng.below(5) == 0:
                    writer.flush()
                writer.end_record()
                written += length + 4
                if prng.below(6) == 0:
                    writer.file_mark()
            if prng.below(3) == 0:
                writer.flush()
            writer.end_marker()
            junk = prng if index == 2 else None
            case.lanes[lane].append(writer.finish(junk))
            total += written
            index += 1
    return case


def build_distances():
    case = Case("distances", "copy distances 0, 1 to 12 and 1,012 to 1,024 at every alignment", 2)
    prng = case.prng
    counts = list(range(2, 21))
    for lane in range(LANES):
        order = counts[lane * 5 % 19:] + counts[:lane * 5 % 19]

        # distance 0 names the byte about to be written
        writer = DataSetWriter(1)
        writer.literals(prng.bytes(3 + lane))
        writer.copy(2 + lane, distance=0)
        writer.end_marker()
        case.lanes[lane].append(writer.finish())

        groups = [(range(1, 7), 1), (range(7, 13), 1), (range(1012, 1019), 2), (range(1019, 1025), 2)]
        for distances, scheme in groups:
            writer = DataSetWriter(scheme)
            if scheme == 2:
                writer.literals(prng.bytes(1024))
                writer.use_scheme(1)
            for distance in distances:
                for index, count in enumerate(order):
                    target = (index + distance + lane) % 4
                    fresh = distance if distance <= 12 else 1
                    writer.literals(prng.bytes(fresh))
                    while len(writer.sequence) % 4 != target:
                        writer.literal(prng.below(256))
                    writer.copy(count, distance=distance)
                    if len(writer.record) > 700:
                        writer.end_record()
            if writer.record:
                writer.end_record()
            writer.end_marker()
            case.lanes[lane].append(writer.finish())
    return case


def build_tokens():
    case = Case("tokens", "every token code, count field, Flush alignment and pair", 3)
    prng = case.prng
    content = case.content
    boundaries = [2, 3, 4, 5, 6, 7, 8, 9, 14, 15, 16, 17, 30, 31, 32, 33, 270, 271]
    for lane in range(LANES):
        lane_sets = case.lanes[lane]

        # every literal value in both schemes
        writer = DataSetWriter(1)
        values = [(value + lane * 64) % 256 for value in range(256)]
        writer.literals(values)
        writer.use_scheme(2)
        writer.literals(values[::-1])
        writer.literals(b"\xff\xff\xff")
        writer.use_scheme(1)
        writer.literal(0xFF)
        writer.end_record("literal")
        writer.control(RESET2)
        writer.literals(b"\xff\x00\xff\xfe\xff")
        writer.end_record("literal")
        writer.end_marker()
        lane_sets.append(writer.finish())

        # every match count
        extra = [count for count in range(2, 272) if count % LANES == lane and count not in boundaries]
        todo = boundaries + [extra[(index * 37) % len(extra)] for index in range(len(extra))]
        while todo:
            writer = DataSetWriter(2)
            writer.literals(prng.bytes(300))
            writer.use_scheme(1)
            while todo and len(writer.sequence) < 3000:
                count = todo.pop(0)
                writer.literals(prng.bytes(prng.between(0, 3)))
                writer.copy(count, distance=prng.between(1, min(len(writer.sequence), 1024)))
                if len(writer.record) > 1500:
                    writer.end_record()
            if writer.record:
                writer.end_record()
            writer.end_marker()
            lane_sets.append(writer.finish())

        # Flush ending at every bit of a beat
        writer = DataSetWriter(1)
        writer.flush()
        writer.flush()
        filler = prng.bytes(64)
        for step in range(64):
            residue = (step * 23 + lane * 16) % 64
            writer.align(residue - 13, filler)
            writer.flush()
            if step % 16 == 15:
                writer.end_record("literal")
        writer.use_scheme(2)
        writer.literals(b"\x5a\xff")
        writer.flush()
        writer.end_record("literal")
        writer.flush()
        writer.file_mark()
        writer.literal(0x33)
        close_record(writer, "flush")
        writer.flush()
        writer.end_marker()
        lane_sets.append(writer.finish())

        # short records: token pairs in both schemes and every record ending
        writer = DataSetWriter(1 + lane % 2)
        modes = ["direct", "flush", "scheme", "direct"]
        for record in range(104):
            length = (record + lane * 3) % 13
            for index in range(length):
                if prng.below(4) == 0:
                    writer.use_scheme(3 - writer.scheme)
                if writer.scheme == 1 and len(writer.sequence) >= 4 and prng.below(6) == 0:
                    writer.copy(prng.between(2, 3), distance=prng.between(1, 4))
                else:
                    writer.literal(prng.choice([0x00, 0xFF, 0x7F, 0x80, prng.below(256)]))
            close_record(writer, modes[record % 4])
            between = record % 5
            if between == 0:
                writer.file_mark()
            elif between == 1:
                writer.file_mark()
                writer.file_mark()
            elif between == 2:
                writer.flush()
            elif between == 3:
                writer.control(RESET1 if record % 2 else RESET2)
        writer.end_marker()
        lane_sets.append(writer.finish())

        # Reset inside a record, junk after End Marker
        writer = DataSetWriter(1)
        writer.data(content.text(200))
        writer.control(RESET2 if lane % 2 else RESET1)
        writer.data(content.text(150))
        writer.end_record()
        writer.end_marker()
        lane_sets.append(writer.finish(prng, extra_beats=1))

        # one-beat data sets: empty record, file mark, nothing
        writer = DataSetWriter(1)
        writer.literal(0x00)
        writer.copy(3, address=0)
        writer.control(END_RECORD)
        writer.end_marker()
        lane_sets.append(writer.finish())
        writer = DataSetWriter(2)
        writer.file_mark()
        writer.end_marker()
        lane_sets.append(writer.finish())
        writer = DataSetWriter(1 + lane % 2)
        writer.end_marker()
        lane_sets.append(writer.finish())
    return case


def build_errors():
    case = Case("errors", "format, CRC and compare errors, each followed by a good data set", 4)
    prng = case.prng
    content = case.content
    for lane in range(LANES):
        bad = []

        # corrupted literal
        writer = DataSetWriter(1)
        writer.add_record(content.text(150))
        writer.data(content.text(100))
        writer.use_scheme(1 if lane < 2 else 2)
        writer.literal(0x41, corrupt=1 << (lane * 2))
        writer.data(content.text(80))
        writer.end_record()
        writer.add_record(content.mixed(120))
        writer.end_marker()
        bad.append(writer.finish())

        # nonzero Flush pad
        writer = DataSetWriter(1)
        writer.data(content.text(90))
        writer.use_scheme(1)
        if writer.flush_pad_width() == 0:
            writer.literal(0x20)
        width = writer.flush_pad_width()
        writer.flush([1, 1 << (width - 1), 1 << (width // 2), (1 << width) - 1][lane])
        writer.data(content.text(60))
        writer.end_record()
        if lane == 1:
            misaligned_flush(writer, 1)
            writer.file_mark()
        writer.add_record(content.text(70))
        if lane == 2:
            misaligned_flush(writer, 1)
        if lane == 3:
            writer.data(content.text(40))
            misaligned_flush(writer, 1)
            writer.file_mark()
        writer.end_marker()
        bad.append(writer.finish())

        # undefined control codes
        for code in range(7, 15):
            variant = (code + lane) % 4
            writer = DataSetWriter(2 if variant == 3 else 1)
            writer.add_record(content.text(100))
            if variant == 0:
                writer.data(content.text(61 + lane))
                if len(writer.record) % 8 == 0:
                    writer.literal(0x2E)
            elif variant == 2:
                writer.data(content.text(61))
                while len(writer.record) % 8:
                    writer.literal(0x2E)
                writer.flush()
            elif variant == 3:
                writer.data(content.random(40))
                while len(writer.record) % 8:
                    writer.literal(prng.below(256))
            writer.control(code)
            writer.add_record(content.text(50))
            writer.end_marker()
            bad.append(writer.finish())

        # no Reset at the start
        writer = DataSetWriter(1, reset=False)
        if lane == 0:
            writer.literals(b"Hello")
        elif lane == 1:
            writer.control(SCHEME1)
        elif lane == 2:
            writer.file_mark()
        else:
            writer.flush()
            writer.control(RESET1)
        writer.add_record(content.text(120))
        writer.end_marker()
        bad.append(writer.finish())

        # copy of a byte not yet written
        writer = DataSetWriter(1)
        if lane == 0:
            writer.literals(b"abcdefghij")
            writer.copy(4, address=15)
        elif lane == 1:
            writer.add_record(content.text(300))
            writer.control(RESET1)
            writer.literals(b"xyz")
            writer.copy(5, address=100)
        elif lane == 2:
            writer.data(content.random(600))
            writer.use_scheme(1)
            writer.copy(6, address=1023)
        else:
            writer.add_record(content.text(80))
            writer.control(RESET1)
            writer.copy(2, address=0)
        writer.add_record(content.text(50))
        writer.end_marker()
        bad.append(writer.finish())

        # truncated data set and a new in_dset while open
        for closed in (True, False):
            writer = DataSetWriter(1)
            writer.add_record(content.text(150))
            if (lane + closed) % 2:
                pad_to_beat(writer)
                cut = writer.position // 64
                writer.add_record(content.text(150))
            else:
                writer.data(content.text(300))
                cut = writer.position // 64 - 2
                writer.end_record()
            writer.end_marker()
            bad.append(writer.finish().cut(cut, closed))

        # End of Record with no bytes
        writer = DataSetWriter(1)
        if lane == 1:
            writer.add_record(content.text(64))
        elif lane == 2:
            writer.add_record(content.text(64))
            writer.file_mark()
        elif lane == 3:
            writer.add_record(content.text(64))
            writer.flush()
        writer.control(END_RECORD)
        writer.add_record(content.text(90))
        writer.end_marker()
        bad.append(writer.finish())

        # File Mark and End Marker inside a record
        for code in (FILE_MARK, None):
            writer = DataSetWriter(1)
            writer.add_record(content.text(100))
            writer.data(content.text(45 + 8 * lane))
            if lane % 2:
                writer.flush()
            if code is None:
                writer.end_marker()
            else:
                writer.file_mark()
                writer.add_record(content.text(40))
                writer.end_marker()
            bad.append(writer.finish())

        for data_set in bad:
            case.lanes[lane].append(data_set)
            case.lanes[lane].append(short_data_set(content, prng.between(150, 400)))
    return case


def build_filemarks():
    case = Case("filemarks", "runs of ten or more File Marks on every lane at once", 5)
    content = case.content
    for lane in range(LANES):
        writer = DataSetWriter(1)
        writer.add_record(content.text(120))
        for _ in range(12):
            writer.file_mark()
        writer.add_record(content.mixed(60))
        for _ in range(10):
            writer.file_mark()
        writer.add_record(content.text(100))
        writer.end_marker()
        case.lanes[lane].append(writer.finish())

        writer = DataSetWriter(2)
        for _ in range(16):
            writer.file_mark()
        writer.end_marker()
        case.lanes[lane].append(writer.finish())

        writer = DataSetWriter(1)
        for _ in range(11):
            writer.file_mark()
        writer.add_record(content.mixed(200))
        for _ in range(10):
            writer.file_mark()
        writer.end_marker()
        case.lanes[lane].append(writer.finish())
    return case


def build_long_data_set():
    case = Case("long_dataset", "one long data set of many records per lane", 6)
    prng = case.prng
    content = case.content
    for lane in range(LANES):
        writer = DataSetWriter(1)
        for _ in range(10):
            writer.add_record(content.mixed(prng.between(300, 500)))
        writer.end_marker()
        case.lanes[lane].append(writer.finish())
    return case


def build_short_data_set():
    case = Case("short_dataset", "one short single-record data set per lane", 7)
    prng = case.prng
    content = case.content
    for lane in range(LANES):
        writer = DataSetWriter(1)
        writer.add_record(content.mixed(prng.between(100, 200)))
        writer.end_marker()
        case.lanes[lane].append(writer.finish())
    return case


def tail_width(writer, ending):
    """Bits from the current position to the start of End of Record."""
    crc = crc_bytes(writer.intended)
    if ending == "scheme2":
        return CONTROL_WIDTH + sum(9 if value == 0xFF else 8 for value in crc)
    if ending == "copy":
        return encode_token(copy_token(4, 0))[1]
    if ending == "flush":
        crc_end = writer.position + 4 * 9 + CONTROL_WIDTH
        return -(-crc_end // FLUSH_BOUNDARY) * FLUSH_BOUNDARY - writer.position
    return 4 * 9


def close_late(writer, filler, ending, offset):
    """Close a record with its End of Record starting offset bits before a beat boundary.

    Scheme 1 literals from filler are added until the tail lands there. The
    copy ending repeats the last 4 bytes in place of the CRC, so that record
    fails its CRC check.
    """
    writer.use_scheme(1)
    index = 0
    while (writer.position + tail_width(writer, ending) + offset) % BEAT_BITS:
        writer.literal(filler[index % len(filler)])
        index += 1
        if index > 4 * BEAT_BITS:
            raise ValueError("End of Record cannot be placed at offset %d" % offset)
    if ending == "scheme2":
        writer.use_scheme(2)
        writer.data(crc_bytes(writer.intended), "literal")
    elif ending == "copy":
        writer.copy(4, distance=4)
    else:
        writer.data(crc_bytes(writer.intended), "literal")
        if ending == "flush":
            writer.flush()
    writer.control(END_RECORD)
    if ending == "file_mark":
        writer.file_mark()


def build_late_end():
    case = Case("late_end", "records whose End of Record lies in a later beat than their last byte", 8)
    prng = case.prng
    content = case.content
    endings = [("literal", 0), ("literal", 5), ("scheme2", 0), ("flush", 0),
               ("copy", 0), ("file_mark", 0), ("literal", 12), ("scheme2", 7)]
    sizes = [3, 20, 9, 30, 6, 15, 40, 1]
    for lane in range(LANES):
        writer = DataSetWriter(1 + lane % 2)
        filler = prng.bytes(16)
        for index, (ending, offset) in enumerate(endings):
            writer.data(content.text(sizes[(index + lane) % len(sizes)]))
            close_late(writer, filler, ending, offset)
        writer.end_marker()
        data_set = writer.finish()

        # every End of Record must finish in a later beat than the bytes before it
        last_bytes = 0
        for event in data_set.events:
            if event.kind == "bytes":
                last_bytes = event.end
            elif event.kind == "record" and (event.end - 1) // BEAT_BITS <= (last_bytes - 1) // BEAT_BITS:
                raise ValueError("late_end lane %d: End of Record in the beat of its last byte" % lane)
        case.lanes[lane].append(data_set)
    return case


BUILDERS = [
    build_workload,
    build_distances,
    build_tokens,
    build_errors,
    build_filemarks,
    build_long_data_set,
    build_short_data_set,
    build_late_end,
]


# ------------------------------------------------------------
# Expected results
# ------------------------------------------------------------

class LaneView:
    """A lane's input beats, the model's outputs and the writer's intent."""

    def __init__(self, data_sets):
        self.in_beats = [beat for data_set in data_sets for beat in data_set.in_beats()]
        self.data_sets = len(data_sets)
        self.tape_bytes = 8 * len(self.in_beats)
        model = run_lane(self.in_beats)
        self.out_beats = model.out_beats
        self.results = model.results
        self.intent_bytes = bytearray()
        self.intent_results = []
        self.intent_lasts = 0
        for data_set in data_sets:
            data, results, lasts = data_set.expected()
            self.intent_bytes += data
            self.intent_results += results
            self.intent_lasts += lasts

    def out_bytes(self):
        out = bytearray()
        for beat in self.out_beats:
            size = bin(beat.keep).count("1")
            out += beat.data.to_bytes(8, "little")[:size]
        return bytes(out)

    def mismatches(self):
        found = []
        if self.out_bytes() != bytes(self.intent_bytes):
            found.append("decoded bytes differ from the written data")
        if self.results != self.intent_results:
            found.append("results %s, written %s" % (self.results, self.intent_results))
        lasts = sum(beat.last for beat in self.out_beats)
        if lasts != self.intent_lasts:
            found.append("%d out_last beats, written %d" % (lasts, self.intent_lasts))
        return found


def render(case):
    views = [LaneView(data_sets) for data_sets in case.lanes]
    header = "// Generated by model/generate_cases.py (case %s). Do not edit by hand.\n" % case.name

    # input beats, round robin bursts
    lines = [header]
    queues = [list(view.in_beats) for view in views]
    while any(queues):
        for lane, queue in enumerate(queues):
            for beat in queue[:BURST]:
                word = (beat.last << 68) | (beat.dset << 67) | (lane << 64) | beat.data
                lines.append("%018X\n" % word)
            del queue[:BURST]
    lines.append(IN_TERMINATOR + "\n")
    in_text = "".join(lines)

    # output beats, lane by lane
    lines = [header]
    for lane, view in enumerate(views):
        for beat in view.out_beats:
            mask = int.from_bytes(bytes(0xFF if beat.keep >> i & 1 else 0 for i in range(8)), "little")
            word = (lane << 76) | (beat.last << 72) | (beat.keep << 64) | (beat.data & mask)
            lines.append("%020X\n" % word)
    lines.append(OUT_TERMINATOR + "\n")
    out_text = "".join(lines)

    # results, lane by lane
    lines = [header]
    for lane, view in enumerate(views):
        for result in view.results:
            word = (lane << 5) | (result.kind << 3) | (result.crc_err << 2) | (result.cmp_err << 1) | result.fmt_err
            lines.append("%02X\n" % word)
    lines.append(STAT_TERMINATOR + "\n")
    stat_text = "".join(lines)

    return {
        case.name + ".in.hex": in_text,
        case.name + ".out.hex": out_text,
        case.name + ".stat.hex": stat_text,
        case.name + ".info": info_text(case, views),
    }, views


def info_text(case, views):
    lines = [
        "Case %s: %s." % (case.name, case.title),
        "Generated by model/generate_cases.py. Do not edit by hand.",
        "",
    ]
    columns = ["lane", "data_sets", "in_beats", "out_beats", "out_bytes", "results",
               "records", "file_marks", "dset_ends", "aborts", "crc_err", "cmp_err"]
    lines.append("".join("%-12s" % name for name in columns).rstrip())
    totals = [0] * (len(columns) - 1)
    for lane, view in enumerate(views):
        kinds = [result.kind for result in view.results]
        row = [
            view.data_sets,
            len(view.in_beats),
            len(view.out_beats),
            len(view.out_bytes()),
            len(view.results),
            kinds.count(KIND_RECORD),
            kinds.count(KIND_FILE_MARK),
            kinds.count(KIND_DSET_END),
            kinds.count(KIND_ABORT),
            sum(result.crc_err for result in view.results),
            sum(result.cmp_err for result in view.results),
        ]
        totals = [a + b for a, b in zip(totals, row)]
        lines.append("".join("%-12s" % value for value in [lane] + row).rstrip())
    lines.append("".join("%-12s" % value for value in ["total"] + totals).rstrip())
    lines.append("")
    lines.append("Lines before the terminator: in.hex %d, out.hex %d, stat.hex %d." % (totals[1], totals[2], totals[4]))
    lines.append("Largest lane: %d input beats, %d output beats, %d results." % (
        max(len(view.in_beats) for view in views),
        max(len(view.out_beats) for view in views),
        max(len(view.results) for view in views)))
    return "\n".join(lines) + "\n"


def build_all():
    """Return [(case, files, views)] for every case, checked against the writer's intent."""
    built = []
    for builder in BUILDERS:
        case = builder()
        files, views = render(case)
        built.append((case, files, views))
    return built


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="tests/cases", help="directory for the case files (default tests/cases)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failed = False
    for case, files, views in build_all():
        for lane, view in enumerate(views):
            for problem in view.mismatches():
                print("%s lane %d: %s" % (case.name, lane, problem), file=sys.stderr)
                failed = True
        for name, text in files.items():
            with open(os.path.join(args.out, name), "w", newline="\n") as handle:
                handle.write(text)
        print("%-14s %s" % (case.name, ", ".join("%s %d B" % (name.split(".", 1)[1], len(text))
                                               for name, text in files.items())))
    if failed:
        print("model and writer disagree; cases written for inspection", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
