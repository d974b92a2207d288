#!/usr/bin/env python3
import argparse
import pathlib
import sys
import zlib
from dataclasses import dataclass, field

# SIZES
STRIPS = 4
GROUPS = 1024
PIXELS = 16
COUNT_BITS = 12
COUNT_MASK = (1 << COUNT_BITS) - 1
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
OUT_FIFO_DEPTH = 24
MAX_RECORD_BITS = 284

# WORD MARKERS
FRAME_SYNC = 0xC35A96
BURST_MARKER = 0xB5
TRAILER_MARKER = 0xE7

MERGE_ORDERS = ("round_robin", "sequential", "reverse", "random")


def burst_words_for(out_fifo_depth):
    return out_fifo_depth // 2 - 1


BURST_WORDS = burst_words_for(OUT_FIFO_DEPTH)


# PIXEL DATA

@dataclass
class StripFrame:
    hits: list = field(default_factory=lambda: [0] * GROUPS)
    counts: list = field(default_factory=lambda: [[0] * PIXELS for _ in range(GROUPS)])

    def set_hit(self, group, pixel, count):
        self.hits[group] |= 1 << pixel
        self.counts[group][pixel] = count & COUNT_MASK

    def clear_hit(self, group, pixel):
        self.hits[group] &= ~(1 << pixel)
        self.counts[group][pixel] = 0

    def copy(self):
        return StripFrame(list(self.hits), [list(row) for row in self.counts])

    def normalized(self):
        # Counts of pixels without a hit are ignored by the encoder and read back as 0.
        result = self.copy()
        for group in range(GROUPS):
            for pixel in range(PIXELS):
                if not result.hits[group] >> pixel & 1:
                    result.counts[group][pixel] = 0
        return result


def empty_frame():
    return [StripFrame() for _ in range(STRIPS)]


# STRIP CODES

def skip_code(distance):
    if 1 <= distance <= 8:
        return (distance - 1) << 1, 4
    if 9 <= distance <= 1032:
        return 1 | (distance - 9) << 1, 11
    raise ValueError(f"skip distance {distance} has no code")


def change_code(delta):
    if not 0 <= delta < PIXELS:
        raise ValueError(f"in-group delta {delta} has no code")
    return 1 | delta << 1, 5


TERMINATOR = (0, 1)


def strip_records(frame, previous_hits):
    records = []
    last_group = -1
    for group in range(GROUPS):
        hit = frame.hits[group]
        change = hit ^ previous_hits[group]
        if not hit and not change:
            continue

        record = [skip_code(group - last_group)]
        last_pixel = -1
        for pixel in range(PIXELS):
            if change >> pixel & 1:
                record.append(change_code(pixel - last_pixel - 1))
                last_pixel = pixel
        record.append(TERMINATOR)
        for pixel in range(PIXELS):
            if hit >> pixel & 1:
                record.append((frame.counts[group][pixel] & COUNT_MASK, COUNT_BITS))

        records.append(record)
        last_group = group

    end_code = skip_code(GROUPS - last_group)
    return records, end_code


def strip_fields(frame, previous_hits):
    records, end_code = strip_records(frame, previous_hits)
    return [code for record in records for code in record] + [end_code]


def pack(fields):
    words = []
    buffer = 0
    filled = 0
    for value, width in fields:
        if value >> width:
            raise ValueError(f"value {value:#x} does not fit in {width} bits")
        buffer |= value << filled
        filled += width
        while filled >= WORD_BITS:
            words.append(buffer & WORD_MASK)
            buffer >>= WORD_BITS
            filled -= WORD_BITS
    if filled:
        words.append(buffer)
    return words


def encode_strip(frame, previous_hits):
    return pack(strip_fields(frame, previous_hits))


# HEADERS AND TRAILER

def frame_header(number, tag, first):
    return (FRAME_SYNC << 40
            | int(first) << 32
            | (tag & 0xFFFF) << 16
            | number & 0xFFFF)


def burst_header(number, tag, first, strip, first_burst, burst_words):
    if not 1 <= burst_words < 64:
        raise ValueError(f"BURST_WORDS {burst_words} does not fit its field")
    return (BURST_MARKER << 56
            | burst_words << 36
            | int(first_burst) << 35
            | strip << 33
            | int(first) << 32
            | (tag & 0xFFFF) << 16
            | number & 0xFFFF)


def frame_crc(words):
    return zlib.crc32(b"".join(word.to_bytes(8, "little") for word in words))


def frame_trailer(words):
    return TRAILER_MARKER << 56 | len(words) << 32 | frame_crc(words)


# BURSTS AND MERGER

def strip_bursts(payload, strip, number, tag, first, burst_words):
    bursts = []
    for start in range(0, len(payload), burst_words):
        header = burst_header(number, tag, first, strip, start == 0, burst_words)
        bursts.append([header] + payload[start:start + burst_words])
    return bursts


def merge_order(burst_counts, order="round_robin", rng=None):
    if not isinstance(order, str):
        return list(order)
    sent = [0] * STRIPS
    sequence = []
    pointer = 0
    while True:
        waiting = [strip for strip in range(STRIPS) if sent[strip] < burst_counts[strip]]
        if not waiting:
            return sequence
        if order == "round_robin":
            strip = min(waiting, key=lambda s: (s - pointer) % STRIPS)
            pointer = (strip + 1) % STRIPS
        elif order == "sequential":
            strip = waiting[0]
        elif order == "reverse":
            strip = waiting[-1]
        elif order == "random":
            strip = rng.choice(waiting)
        else:
            raise ValueError(f"unknown merge order {order}")
        sent[strip] += 1
        sequence.append(strip)


def merge_bursts(bursts, sequence):
    taken = [0] * STRIPS
    words = []
    for strip in sequence:
        words += bursts[strip][taken[strip]]
        taken[strip] += 1
    if taken != [len(strip_list) for strip_list in bursts]:
        raise ValueError(f"merge sequence sends {taken} bursts, strips hold {[len(b) for b in bursts]}")
    return words


# ENCODER

@dataclass
class EncodedFrame:
    number: int
    tag: int
    first: bool
    payloads: list
    sequence: list
    words: list


class Encoder:
    def __init__(self, out_fifo_depth=OUT_FIFO_DEPTH):
        self.burst_words = burst_words_for(out_fifo_depth)
        self.number = 0
        self.first_pending = True
        self.previous = None

    def clear(self):
        self.first_pending = True

    def encode(self, frame, tag=0, order="round_robin", rng=None):
        first = self.first_pending
        previous = [[0] * GROUPS] * STRIPS if first else self.previous
        number = self.number

        payloads = [encode_strip(frame[strip], previous[strip]) for strip in range(STRIPS)]
        bursts = [strip_bursts(payloads[strip], strip, number, tag, first, self.burst_words)
                  for strip in range(STRIPS)]
        sequence = merge_order([len(strip_list) for strip_list in bursts], order, rng)

        words = [frame_header(number, tag, first)] + merge_bursts(bursts, sequence)
        words.append(frame_trailer(words))

        self.previous = [list(frame[strip].hits) for strip in range(STRIPS)]
        self.first_pending = False
        self.number = (number + 1) & 0xFFFF
        return EncodedFrame(number, tag, first, payloads, sequence, words)


# DECODER

class DecodeError(Exception):
    def __init__(self, check, index, text):
        super().__init__(f"word {index}: {check}: {text}")
        self.check = check
        self.index = index


class StripParser:
    def __init__(self, strip, previous_hits):
        self.strip = strip
        self.previous_hits = previous_hits
        self.frame = StripFrame()
        self.buffer = 0
        self.filled = 0
        self.words = 0
        self.index = None
        self.done = False
        self.steps = self._parse()
        next(self.steps)

    def feed(self, word, index):
        self.index = index
        self.buffer |= word << self.filled
        self.filled += WORD_BITS
        self.words += 1
        try:
            next(self.steps)
        except StopIteration:
            self.done = True
            if self.buffer:
                raise DecodeError("padding", index,
                                  f"strip {self.strip}: bits above the end code are {self.buffer:#x}")

    def _error(self, check, text):
        return DecodeError(check, self.index, f"strip {self.strip}: {text}")

    def _take(self, width):
        while self.filled < width:
            yield
        value = self.buffer & ((1 << width) - 1)
        self.buffer >>= width
        self.filled -= width
        return value

    def _parse(self):
        last_group = -1
        while True:
            if (yield from self._take(1)):
                distance = (yield from self._take(10)) + 9
            else:
                distance = (yield from self._take(3)) + 1
            group = last_group + distance
            if group == GROUPS:
                return
            if group > GROUPS:
                raise self._error("skip", f"skip of {distance} from group {last_group} passes the end")

            change = 0
            pixel = -1
            while (yield from self._take(1)):
                pixel += (yield from self._take(4)) + 1
                if pixel >= PIXELS:
                    raise self._error("change", f"group {group}: change code points past pixel 15")
                change |= 1 << pixel

            hit = change ^ self.previous_hits[group]
            if not hit and not change:
                raise self._error("record", f"group {group} has a record without hit or change")
            for pixel in range(PIXELS):
                if hit >> pixel & 1:
                    self.frame.counts[group][pixel] = yield from self._take(COUNT_BITS)
            self.frame.hits[group] = hit
            last_group = group


@dataclass
class DecodedFrame:
    number: int
    tag: int
    first: bool
    burst_words: int
    strips: list
    payload_words: list
    sequence: list
    start: int
    end: int


class Decoder:
    def __init__(self, previous=None, number=None):
        self.previous = previous
        self.number = number

    def decode(self, words, lasts=None):
        frames = []
        index = 0
        while index < len(words):
            frame = self._frame(words, lasts, index)
            frames.append(frame)
            index = frame.end + 1
        return frames

    @staticmethod
    def _word(words, index):
        if index >= len(words):
            raise DecodeError("truncated", index, "link stream ends inside a frame")
        return words[index]

    def _frame(self, words, lasts, start):
        # FRAME HEADER
        header = self._word(words, start)
        if header >> 40 != FRAME_SYNC:
            raise DecodeError("sync", start, f"expected a frame header, found {header:016x}")
        if header >> 33 & 0x7F:
            raise DecodeError("header_zero", start, f"bits 39:33 of {header:016x} are not zero")
        number = header & 0xFFFF
        tag = header >> 16 & 0xFFFF
        first = bool(header >> 32 & 1)

        # A core reset restarts the numbering at 0 with a first frame.
        if self.number is not None and number != (self.number + 1) & 0xFFFF and not (number == 0 and first):
            raise DecodeError("frame_number", start, f"frame {number} follows frame {self.number}")
        if first:
            previous = [[0] * GROUPS] * STRIPS
        elif self.previous is None:
            raise DecodeError("first", start, f"frame {number} is not a first frame and no earlier frame is known")
        else:
            previous = self.previous

        # BURSTS
        parsers = [StripParser(strip, previous[strip]) for strip in range(STRIPS)]
        started = [False] * STRIPS
        sequence = []
        burst_words = None
        index = start + 1
        while not all(parser.done for parser in parsers):
            word = self._word(words, index)
            open_strips = [parser.strip for parser in parsers if not parser.done]
            if word >> 56 == TRAILER_MARKER:
                raise DecodeError("strip_end", index, f"trailer before the end code of strips {open_strips}")
            if word >> 56 != BURST_MARKER:
                raise DecodeError("burst_marker", index, f"expected a burst header, found {word:016x}")
            if word >> 42 & 0x3FFF:
                raise DecodeError("burst_zero", index, f"bits 55:42 of {word:016x} are not zero")
            if word & 0x1FFFFFFFF != header & 0x1FFFFFFFF:
                raise DecodeError("burst_frame", index,
                                  f"burst header {word:016x} disagrees with frame header {header:016x}")
            strip = word >> 33 & 3
            if parsers[strip].done:
                raise DecodeError("burst_strip", index, f"burst of strip {strip} after its end code")
            if bool(word >> 35 & 1) == started[strip]:
                raise DecodeError("first_burst", index, f"strip {strip}: first-burst flag is {word >> 35 & 1}")
            length = word >> 36 & 0x3F
            if length == 0 or burst_words not in (None, length):
                raise DecodeError("burst_words", index, f"BURST_WORDS {length} after {burst_words}")
            burst_words = length
            started[strip] = True
            sequence.append(strip)
            index += 1

            for _ in range(length):
                parsers[strip].feed(self._word(words, index), index)
                index += 1
                if parsers[strip].done:
                    break

        # TRAILER
        trailer = self._word(words, index)
        if trailer >> 56 == BURST_MARKER:
            raise DecodeError("burst_strip", index, f"burst of strip {trailer >> 33 & 3} after its end code")
        if trailer >> 56 != TRAILER_MARKER:
            raise DecodeError("trailer_marker", index, f"expected the trailer, found {trailer:016x}")
        if trailer >> 48 & 0xFF:
            raise DecodeError("trailer_zero", index, f"bits 55:48 of {trailer:016x} are not zero")
        count = trailer >> 32 & 0xFFFF
        if count != index - start:
            raise DecodeError("word_count", index, f"trailer counts {count} words, frame has {index - start}")
        crc = trailer & 0xFFFFFFFF
        expected_crc = frame_crc(words[start:index])
        if crc != expected_crc:
            raise DecodeError("crc", index, f"trailer CRC {crc:08x}, frame gives {expected_crc:08x}")
        if lasts is not None:
            for position in range(start, index + 1):
                if bool(lasts[position]) != (position == index):
                    raise DecodeError("last", position, f"link_last is {lasts[position]}")

        self.previous = [parser.frame.hits for parser in parsers]
        self.number = number
        return DecodedFrame(number, tag, first, burst_words,
                            [parser.frame for parser in parsers],
                            [parser.words for parser in parsers],
                            sequence, start, index)


# CASE FILES

def case_comments(name, comments, data_lines):
    lines = [f"// Generated by model/gen_cases.py, do not edit ({name})",
             f"// {data_lines} data lines follow the comments"]
    return lines + [f"// {comment}" for comment in comments]


def group_line(strip_frame, group):
    hit = strip_frame.hits[group]
    value = hit
    for pixel in range(PIXELS):
        if hit >> pixel & 1:
            value |= (strip_frame.counts[group][pixel] & COUNT_MASK) << (16 + COUNT_BITS * pixel)
    return f"{value:052x}"


def write_input(path, name, frames, comments=()):
    data = [group_line(frame[strip], group)
            for frame in frames for group in range(GROUPS) for strip in range(STRIPS)]
    text = case_comments(name, comments, len(data)) + data
    path.write_text("\n".join(text) + "\n")
    return len(data)


def write_expected(path, name, payloads, comments=()):
    data = [f"{len(payloads):x}"]
    for frame_payloads in payloads:
        for payload in frame_payloads:
            data.append(f"{len(payload):x}")
            data += [f"{word:016x}" for word in payload]
    text = case_comments(name, comments, len(data)) + data
    path.write_text("\n".join(text) + "\n")
    return len(data)


def data_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def read_input(path):
    lines = data_lines(path)
    if len(lines) % (GROUPS * STRIPS):
        raise ValueError(f"{path}: {len(lines)} lines is not a whole number of frames")
    frames = []
    for line_number, line in enumerate(lines):
        if line_number % (GROUPS * STRIPS) == 0:
            frames.append(empty_frame())
        group = line_number // STRIPS % GROUPS
        strip = line_number % STRIPS
        value = int(line, 16)
        hit = value & 0xFFFF
        for pixel in range(PIXELS):
            count = value >> (16 + COUNT_BITS * pixel) & COUNT_MASK
            if hit >> pixel & 1:
                frames[-1][strip].set_hit(group, pixel, count)
            elif count:
                raise ValueError(f"{path}: line {line_number}: count on pixel {pixel} without a hit")
    return frames


def read_expected(path):
    lines = iter(data_lines(path))
    frame_count = int(next(lines), 16)
    payloads = []
    for _ in range(frame_count):
        frame_payloads = []
        for _ in range(STRIPS):
            length = int(next(lines), 16)
            frame_payloads.append([int(next(lines), 16) for _ in range(length)])
        payloads.append(frame_payloads)
    if next(lines, None) is not None:
        raise ValueError(f"{path}: lines after the last frame")
    return payloads


def read_link(path):
    words = []
    lasts = []
    for line in data_lines(path):
        fields = line.split()
        words.append(int(fields[0], 16))
        lasts.append(int(fields[1]) if len(fields) > 1 else None)
    if any(last is None for last in lasts):
        lasts = None
    return words, lasts


# COMMAND LINE

def compare_frames(frames, expected):
    faults = []
    if len(frames) != len(expected):
        faults.append(f"{len(frames)} frames, {len(expected)} expected")
    for position, (frame, wanted) in enumerate(zip(frames, expected)):
        for strip in range(STRIPS):
            got = frame[strip]
            want = wanted[strip].normalized()
            for group in range(GROUPS):
                if got.hits[group] != want.hits[group]:
                    faults.append(f"frame {position} strip {strip} group {group}: "
                                  f"hits {got.hits[group]:04x}, expected {want.hits[group]:04x}")
                elif got.counts[group] != want.counts[group]:
                    faults.append(f"frame {position} strip {strip} group {group}: counts differ")
    return faults


def main(arguments):
    parser = argparse.ArgumentParser(description="Decode a link word dump of the encoder.")
    parser.add_argument("link", help="one link word per line in hex, optionally followed by link_last")
    parser.add_argument("--case", help="input case file whose frames the link must carry")
    options = parser.parse_args(arguments)

    words, lasts = read_link(pathlib.Path(options.link))
    try:
        frames = Decoder().decode(words, lasts)
    except DecodeError as error:
        print(f"FAIL {error}")
        return 1
    for frame in frames:
        print(f"frame {frame.number} tag {frame.tag:04x} first {int(frame.first)} "
              f"words {frame.end - frame.start + 1} payload {frame.payload_words}")
    if options.case:
        faults = compare_frames([frame.strips for frame in frames], read_input(pathlib.Path(options.case)))
        for fault in faults:
            print(f"FAIL {fault}")
        if faults:
            return 1
    print(f"PASS {len(frames)} frames decoded")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
