#!/usr/bin/env python3
import argparse
import random
import sys
import tempfile
import traceback
from pathlib import Path

import gen_cases
import zse_model as model
from zse_model import COUNT_BITS, GROUPS, PIXELS, STRIPS, StripFrame

ZERO_HITS = [0] * GROUPS


def random_frame(rng, occupancy, previous=None, keep=0.5, garbage_counts=False):
    frame = []
    for strip in range(STRIPS):
        strip_frame = StripFrame()
        for group in range(GROUPS):
            old = previous[strip].hits[group] if previous else 0
            for pixel in range(PIXELS):
                if old >> pixel & 1 and rng.random() < keep:
                    hit = True
                else:
                    hit = rng.random() < occupancy
                if hit:
                    strip_frame.set_hit(group, pixel, rng.getrandbits(COUNT_BITS))
                elif garbage_counts:
                    strip_frame.counts[group][pixel] = rng.getrandbits(COUNT_BITS)
        frame.append(strip_frame)
    return frame


# CODES

def test_codes():
    assert model.skip_code(1) == (0b0000, 4)
    assert model.skip_code(8) == (0b1110, 4)
    assert model.skip_code(9) == (0b1, 11)
    assert model.skip_code(1032) == (0b11111111111, 11)
    assert model.change_code(0) == (0b00001, 5)
    assert model.change_code(15) == (0b11111, 5)
    for distance in (0, 1033):
        try:
            model.skip_code(distance)
        except ValueError:
            continue
        raise AssertionError(f"skip distance {distance} was given a code")


def test_empty_strip():
    # Empty strip frame: end code d = 1025, long skip 1 then 1016 = 0b1111111000
    # in 10 bits, so bits 10..0 are 111_1111_0001 = 0x7F1.
    fields = model.strip_fields(StripFrame(), ZERO_HITS)
    assert fields == [(0x7F1, 11)], fields
    assert model.pack(fields) == [0x00000000000007F1]


def test_single_hit_group_0():
    # Group 0 pixel 0, count 0x123, first frame:
    #   bits 3..0    short skip d = 1     0000
    #   bits 8..4    change, delta 0      00001
    #   bit  9       terminator           0
    #   bits 21..10  count                0x123
    #   bits 32..22  end code d = 1024    1 then 1015, code 0x7EF
    # 0x7EF << 22 = 0x1_FBC0_0000, 0x123 << 10 = 0x4_8C00, 1 << 4 = 0x10.
    strip = StripFrame()
    strip.set_hit(0, 0, 0x123)
    assert model.encode_strip(strip, ZERO_HITS) == [0x00000001FBC48C10]


def test_single_hit_group_1023():
    # Group 1023 pixel 15, count 0xABC, first frame:
    #   bits 10..0   long skip d = 1024   0x7EF
    #   bits 15..11  change, delta 15     0x1F, so 0xF800
    #   bit  16      terminator           0
    #   bits 28..17  count                0xABC << 17 = 0x1578_0000
    #   bits 32..29  end code d = 1       0000
    strip = StripFrame()
    strip.set_hit(1023, 15, 0xABC)
    assert model.encode_strip(strip, ZERO_HITS) == [0x000000001578FFEF]


def test_headers():
    # Burst header, frame 0, tag 0, first frame, strip 1, first burst, BURST_WORDS 11:
    # bits 32, 33 (strip 1), 35 and 0xB at 36 give 0xBB << 32.
    assert model.burst_header(0, 0, True, 1, True, 11) == 0xB50000BB00000000
    assert model.frame_header(0, 0, True) == 0xC35A960100000000
    assert model.frame_header(0x1234, 0xBEEF, False) == 0xC35A9600BEEF1234
    assert model.burst_header(0xFFFF, 0xFFFF, False, 3, False, 13) == 0xB50000D6FFFFFFFF


def test_empty_frame_link():
    encoded = model.Encoder().encode(model.empty_frame())
    words = encoded.words
    assert len(words) == 10
    assert words[0] == 0xC35A960100000000
    for strip in range(STRIPS):
        assert words[1 + 2 * strip] == 0xB50000B900000000 | strip << 33
        assert words[2 + 2 * strip] == 0x7F1
    assert words[9] >> 32 == 0xE7000009
    assert words[9] & 0xFFFFFFFF == bitwise_crc(words[:9])


def test_longest_record():
    strip = StripFrame()
    for pixel in range(PIXELS):
        strip.set_hit(100, pixel, pixel)
    records, end_code = model.strip_records(strip, ZERO_HITS)
    assert len(records) == 1
    assert sum(width for _, width in records[0]) == model.MAX_RECORD_BITS == 11 + 16 * 5 + 1 + 16 * 12
    assert end_code == model.skip_code(924)

    # Every group full in a first frame: 4 + 80 + 1 + 192 bits each, then a 4-bit end code.
    full = StripFrame()
    for group in range(GROUPS):
        for pixel in range(PIXELS):
            full.set_hit(group, pixel, 0xFFF)
    fields = model.strip_fields(full, ZERO_HITS)
    bits = sum(width for _, width in fields)
    assert bits == 277 * GROUPS + 4
    words = model.pack(fields)
    assert len(words) == (bits + 63) // 64
    assert words[-1] >> (bits % 64) == 0


def test_record_kinds():
    previous = list(ZERO_HITS)
    previous[3] = 0b1
    previous[4] = 0b1000_0000_0000_0001
    strip = StripFrame()
    strip.set_hit(3, 0, 0x001)
    strip.set_hit(4, 15, 0x00F)
    strip.set_hit(4, 1, 0x0F0)
    records, _ = model.strip_records(strip, previous)

    # Group 3 unchanged: skip d = 4, terminator, one count.
    assert records[0] == [model.skip_code(4), model.TERMINATOR, (0x001, 12)]

    # Group 4 pixel 0 removed and pixel 1 added: deltas 0 and 0.
    assert records[1] == [model.skip_code(1), model.change_code(0), model.change_code(0),
                          model.TERMINATOR, (0x0F0, 12), (0x00F, 12)]
    assert len(records) == 2


# CRC

def bitwise_crc(words):
    crc = 0xFFFFFFFF
    for word in words:
        for byte_number in range(8):
            crc ^= word >> (8 * byte_number) & 0xFF
            for _ in range(8):
                crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc(rng):
    assert model.zlib.crc32(b"123456789") == 0xCBF43926
    for length in (1, 2, 9, 40):
        words = [rng.getrandbits(64) for _ in range(length)]
        assert model.frame_crc(words) == bitwise_crc(words)


# ROUND TRIP

def check_round_trip(frames, out_fifo_depth, orders, rng, clear_at=()):
    encoder = model.Encoder(out_fifo_depth)
    decoder = model.Decoder()
    words = []
    encoded = []
    for position, frame in enumerate(frames):
        if position in clear_at:
            encoder.clear()
        encoded.append(encoder.encode(frame, tag=rng.getrandbits(16), order=orders[position % len(orders)], rng=rng))
        words += encoded[-1].words
    lasts = [0] * len(words)
    position = -1
    for item in encoded:
        position += len(item.words)
        lasts[position] = 1

    decoded = decoder.decode(words, lasts)
    faults = model.compare_frames([item.strips for item in decoded], frames)
    assert not faults, faults[:4]
    burst_words = model.burst_words_for(out_fifo_depth)
    for item, frame in zip(encoded, decoded):
        assert (frame.number, frame.tag, frame.first) == (item.number, item.tag, item.first)
        assert frame.burst_words == burst_words
        assert frame.sequence == item.sequence
        assert frame.payload_words == [len(payload) for payload in item.payloads]
        for payload in item.payloads:
            assert len(payload) >= 1
        assert sum(-(-len(payload) // burst_words) for payload in item.payloads) == len(item.sequence)
    return encoded


def test_round_trip(rng):
    for occupancy in (0.0, 0.001, 0.01, 0.1, 0.5, 1.0):
        for out_fifo_depth in (12, 24, 28):
            frames = []
            previous = None
            for _ in range(4):
                previous = random_frame(rng, occupancy, previous, keep=0.7, garbage_counts=True)
                frames.append(previous)
            check_round_trip(frames, out_fifo_depth, model.MERGE_ORDERS, rng, clear_at=(2,))


def test_merge_orders(rng):
    frame = random_frame(rng, 0.05)
    results = []
    for order in model.MERGE_ORDERS + ([3, 3, 2, 1, 0],):
        encoder = model.Encoder()
        if not isinstance(order, str):
            counts = [len(model.strip_bursts(model.encode_strip(frame[s], ZERO_HITS), s, 0, 0, True,
                                             encoder.burst_words)) for s in range(STRIPS)]
            order = [s for s in (3, 2, 1, 0) for _ in range(counts[s])]
        encoded = encoder.encode(frame, order=order, rng=rng)
        decoded = model.Decoder().decode(encoded.words)
        assert not model.compare_frames([item.strips for item in decoded], [frame])
        assert decoded[0].sequence == encoded.sequence
        results.append(encoded)
    assert len({tuple(item.sequence) for item in results}) > 2
    assert all(item.payloads == results[0].payloads for item in results)


def test_record_bound(rng):
    for occupancy in (0.05, 0.5, 0.95):
        previous = random_frame(rng, occupancy)
        frame = random_frame(rng, occupancy, previous, keep=0.3)
        for strip in range(STRIPS):
            records, _ = model.strip_records(frame[strip], previous[strip].hits)
            assert max(sum(width for _, width in record) for record in records) <= model.MAX_RECORD_BITS


# DECODER CHECKS

def small_stream(rng, frames=2):
    encoder = model.Encoder(12)
    words = []
    previous = None
    for _ in range(frames):
        previous = random_frame(rng, 0.0004, previous, keep=0.5)
        previous[0].set_hit(1023, 15, 0x5A5)
        words += encoder.encode(previous, tag=0x1234, order="random", rng=rng).words
    return words


def reframe(words):
    # Recompute the trailer after an edit so that only the targeted check can see it.
    body = words[:-1]
    return body + [model.TRAILER_MARKER << 56 | len(body) << 32 | model.frame_crc(body)]


def expect_error(words, check, lasts=None, decoder=None):
    try:
        (decoder or model.Decoder()).decode(words, lasts)
    except model.DecodeError as error:
        assert error.check == check, f"expected {check}, decoder said {error}"
        return
    raise AssertionError(f"decoder accepted a stream that breaks {check}")


def burst_positions(words, strip):
    return [index for index in range(1, len(words) - 1)
            if words[index] >> 56 == model.BURST_MARKER and words[index] >> 33 & 3 == strip]


def test_decoder_checks():
    encoder = model.Encoder(12)
    frame = model.empty_frame()
    frame[1].set_hit(0, 0, 0x123)
    for group in range(0, 1024, 3):
        frame[2].set_hit(group, group % 16, group)
    good = encoder.encode(frame, tag=0x0042).words
    assert model.Decoder().decode(good)

    def edited(index, xor=0, value=None):
        words = list(good)
        words[index] = value if value is not None else words[index] ^ xor
        return reframe(words)

    strip2 = burst_positions(good, 2)
    expect_error(edited(0, 1 << 63), "sync")
    expect_error(edited(0, 1 << 35), "header_zero")
    expect_error(edited(strip2[1], 1 << 56), "burst_marker")
    expect_error(edited(strip2[1], 1 << 50), "burst_zero")
    expect_error(edited(strip2[1], 1 << 3), "burst_frame")
    expect_error(edited(strip2[1], 1 << 20), "burst_frame")
    expect_error(edited(strip2[1], 1 << 32), "burst_frame")
    expect_error(edited(strip2[1], 1 << 35), "first_burst")
    expect_error(edited(strip2[0], 1 << 35), "first_burst")
    expect_error(edited(strip2[1], 1 << 36), "burst_words")

    # Strip 1 ends in its first burst, so a copy of that burst is a burst after the end code.
    strip1 = burst_positions(good, 1)[0]
    copy = good[strip1:strip1 + 2]
    copy[0] &= ~(1 << 35)
    expect_error(reframe(good[:strip1 + 2] + copy + good[strip1 + 2:]), "burst_strip")
    expect_error(reframe(good[:-1] + copy + good[-1:]), "burst_strip")

    # Strip 0 left out.
    strip0 = burst_positions(good, 0)[0]
    expect_error(reframe(good[:strip0] + good[strip0 + 2:]), "strip_end")

    # Bit above strip 1's end code.
    expect_error(edited(strip1 + 1, 1 << 40), "padding")

    # Skip past the end, change past pixel 15, record without hit or change.
    expect_error(edited(strip1 + 1, value=model.pack([(1 | 1020 << 1, 11)])[0]), "skip")
    expect_error(edited(strip1 + 1, value=model.pack([model.skip_code(1), (1 | 15 << 1, 5),
                                                      (1 | 0 << 1, 5)])[0]), "change")
    expect_error(edited(strip1 + 1, value=model.pack([model.skip_code(1), model.TERMINATOR,
                                                      model.skip_code(1023)])[0]), "record")

    # Trailer fields.
    last = len(good) - 1
    expect_error(good[:last] + [good[last] ^ 1 << 60], "trailer_marker")
    expect_error(good[:last] + [good[last] ^ 1 << 50], "trailer_zero")
    expect_error(good[:last] + [good[last] + (1 << 32)], "word_count")
    expect_error(good[:last] + [good[last] ^ 1], "crc")
    expect_error(good[:last], "truncated")
    expect_error(good[:strip2[1] + 3], "truncated")

    # A payload bit changes the hits unless the CRC is also broken.
    flipped = edited(strip1 + 1, 1 << 8)
    decoded = model.Decoder().decode(flipped)
    assert model.compare_frames([item.strips for item in decoded], [frame])

    # link_last.
    lasts = [0] * len(good)
    lasts[-1] = 1
    assert model.Decoder().decode(good, lasts)
    expect_error(good, "last", lasts=[0] * len(good))
    lasts[3] = 1
    expect_error(good, "last", lasts=lasts)

    # Frame sequence and the first-frame flag.
    second = encoder.encode(frame, tag=0x0042).words
    third = encoder.encode(frame, tag=0x0042).words
    assert len(model.Decoder().decode(good + second + third)) == 3
    expect_error(good + third, "frame_number")
    expect_error(second, "first")


def test_every_bit_flip(rng):
    words = small_stream(rng)
    assert len(model.Decoder().decode(words)) == 2
    missed = []
    for index in range(len(words)):
        for bit in range(64):
            corrupted = list(words)
            corrupted[index] ^= 1 << bit
            try:
                model.Decoder().decode(corrupted)
            except model.DecodeError:
                continue
            missed.append((index, bit))
    assert not missed, f"{len(missed)} flips decoded without error, first {missed[:4]}"


# CASE FILES

def test_case_files():
    frames = gen_cases.dr10_frames()
    with tempfile.TemporaryDirectory() as directory:
        written = gen_cases.write_case("dr10", frames, Path(directory))
        read_frames = model.read_input(Path(directory) / "dr10.in.hex")
        payloads = model.read_expected(Path(directory) / "dr10.exp.hex")
    assert not model.compare_frames(read_frames, frames)
    assert payloads == written
    assert written[0][0] == [0x7F1]
    assert written[0][1] == [0x00000001FBC48C10]
    assert written[2] != written[1]


# CORRUPTION RUN

def corruption_run(seed, bit):
    rng = random.Random(seed)
    encoder = model.Encoder()
    frames = []
    words = []
    previous = None
    for occupancy in (0.02, 0.2, 0.0):
        previous = random_frame(rng, occupancy, previous)
        frames.append(previous)
        words += encoder.encode(previous, order="random", rng=rng).words
    decoded = model.Decoder().decode(words)
    assert not model.compare_frames([item.strips for item in decoded], frames)

    if bit is None:
        bit = rng.randrange(64 * len(words))
    index, position = divmod(bit, 64)
    if index >= len(words):
        print(f"FAIL bit {bit} is outside the {64 * len(words)}-bit link stream")
        return 1
    words[index] ^= 1 << position
    print(f"flipped bit {position} of link word {index} of {len(words)}")
    try:
        decoded = model.Decoder().decode(words)
    except model.DecodeError as error:
        print(f"PASS decoder reported: {error}")
        return 0
    faults = model.compare_frames([item.strips for item in decoded], frames)
    print(f"FAIL corruption not reported by the decoder, {len(faults)} frame mismatches")
    return 1


# RUNNER

TESTS = [
    test_codes,
    test_empty_strip,
    test_single_hit_group_0,
    test_single_hit_group_1023,
    test_headers,
    test_empty_frame_link,
    test_longest_record,
    test_record_kinds,
    test_crc,
    test_round_trip,
    test_merge_orders,
    test_record_bound,
    test_decoder_checks,
    test_every_bit_flip,
    test_case_files,
]


def main(arguments):
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", nargs="?", const=-1, type=int, metavar="BIT",
                        help="flip one bit of a link stream (random if BIT is not given) and expect the decoder to report it")
    options = parser.parse_args(arguments)

    if options.corrupt is not None:
        return corruption_run(options.seed, None if options.corrupt < 0 else options.corrupt)

    failed = 0
    for test in TESTS:
        rng = random.Random(f"{options.seed}:{test.__name__}")
        try:
            if "rng" in test.__code__.co_varnames[:test.__code__.co_argcount]:
                test(rng)
            else:
                test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
            traceback.print_exc(limit=3)
            continue
        print(f"PASS {test.__name__}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
