#!/usr/bin/env python3
import argparse
import sys
import tempfile
from pathlib import Path

import zse_model as model
from zse_model import PIXELS

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

INPUT_COMMENTS = [
    "Frame 0 is a first frame, later frames are not",
    "One line per frame, group 0 to 1023 and strip 0 to 3, in that order",
    "Each line is {count[191:0], hit[15:0]}, pixel p count in count[12p+11:12p]",
]

EXPECTED_COMMENTS = [
    "Frame count, then for each frame and strip 0 to 3 its payload word count and payload words",
    "Burst headers are not included",
]


# CASE DR10

def dr10_frames():
    # Frame 0: strip 0 empty, strip 1 hit at group 0 pixel 0, strip 2 at group 1023 pixel 15.
    # Strip 3 has full groups 0 and 1023 (1023 is the 284-bit record) and hits at
    # groups 8 and 17, skips of 8 and 9.
    first = model.empty_frame()
    first[1].set_hit(0, 0, 0x123)
    first[2].set_hit(1023, 15, 0xABC)
    for pixel in range(PIXELS):
        first[3].set_hit(0, pixel, 0x111 * pixel)
        first[3].set_hit(1023, pixel, 0xFFF - 0x111 * pixel)
    first[3].set_hit(8, 7, 0x800)
    first[3].set_hit(17, 9, 0x7FF)

    # Frame 1: hits added, removed and kept.
    second = [strip.copy() for strip in first]
    second[0].set_hit(5, 3, 0x5A5)
    second[0].set_hit(5, 12, 0xA5A)
    second[0].set_hit(500, 7, 0x001)

    second[1].set_hit(0, 0, 0x321)
    second[1].set_hit(0, 1, 0x456)
    second[1].set_hit(1, 15, 0xFFF)

    second[2].clear_hit(1023, 15)
    second[2].set_hit(1022, 0, 0x0F0)

    for pixel in range(PIXELS):
        if pixel % 2:
            second[3].clear_hit(0, pixel)
        else:
            second[3].set_hit(0, pixel, 0x100 + pixel)
        second[3].set_hit(1023, pixel, 0x0FF + pixel)
    second[3].clear_hit(8, 7)
    second[3].set_hit(9, 0, 0x009)
    second[3].set_hit(1000, 4, 0x444)
    second[3].set_hit(1000, 11, 0xBBB)

    # Frame 2: every hit removed.
    return [first, second, model.empty_frame()]


CASES = {
    "dr10": dr10_frames,
}


# WRITER

def write_case(name, frames, directory, out_fifo_depth=model.OUT_FIFO_DEPTH):
    encoder = model.Encoder(out_fifo_depth)
    encoded = [encoder.encode(frame, order="round_robin") for frame in frames]

    # Decode the link before writing, so that a case never disagrees with the decoder.
    words = [word for item in encoded for word in item.words]
    decoded = model.Decoder().decode(words)
    faults = model.compare_frames([item.strips for item in decoded], frames)
    if faults:
        raise RuntimeError(f"case {name} fails its own round trip: {faults[:4]}")

    payloads = [item.payloads for item in encoded]
    input_lines = model.write_input(directory / f"{name}.in.hex", name, frames, INPUT_COMMENTS)
    expected_lines = model.write_expected(directory / f"{name}.exp.hex", name, payloads, EXPECTED_COMMENTS)
    print(f"{name}: {len(frames)} frames, {input_lines} input lines, {expected_lines} expected lines")
    return payloads


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="compare freshly generated files with those in --out and write nothing")
    options = parser.parse_args(arguments)

    if not options.check:
        options.out.mkdir(parents=True, exist_ok=True)
        for name, build in CASES.items():
            write_case(name, build(), options.out)
        return 0

    stale = 0
    with tempfile.TemporaryDirectory() as directory:
        for name, build in CASES.items():
            write_case(name, build(), Path(directory))
            for suffix in (".in.hex", ".exp.hex"):
                fresh = Path(directory) / f"{name}{suffix}"
                kept = options.out / f"{name}{suffix}"
                if not kept.exists() or kept.read_bytes() != fresh.read_bytes():
                    print(f"FAIL {kept} is missing or differs from the generator")
                    stale += 1
    if stale:
        return 1
    print("PASS case files match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
