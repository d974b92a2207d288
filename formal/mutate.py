#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
# MUTANT_SOURCES names another copy of rtl/, such as the repaired one
SOURCE_ROOT = pathlib.Path(os.environ.get("MUTANT_SOURCES", ROOT))
SOURCES = ["rtl/common", "rtl/strip", "rtl/top"]


def edit(text, old, new, count=1):
    if text.count(old) != count:
        sys.exit(f"mutate.py: expected {count} of {old!r}, found {text.count(old)}")
    return text.replace(old, new)


def strip_copy(files, strip_text, instance="u_strip3"):
    # A renamed copy of zse_strip for one instance, as the top's draw places a mutant in one instance
    files["rtl/strip/zse_strip.v"] += "\n" + re.sub(r"\bmodule zse_strip\b", "module zse_strip_mutant", strip_text,
                                                  count=1)
    files["rtl/top/zse_top.v"] = edit(files["rtl/top/zse_top.v"], f"zse_strip {instance} (",
                                      f"zse_strip_mutant {instance} (")


# MUTANTS
def frame_queue(files, old, new):
    queue = files["rtl/strip/zse_strip_frame_queue.v"]
    copy = re.sub(r"\bmodule zse_strip_frame_queue\b", "module zse_strip_frame_queue_mutant", queue, count=1)
    files["rtl/strip/zse_strip_frame_queue.v"] += "\n" + edit(copy, old, new)
    strip = edit(files["rtl/strip/zse_strip.v"], "  zse_strip_frame_queue #(\n    .WIDTH (33)\n  ) u_frame_queue (",
                 "  zse_strip_frame_queue_mutant #(\n    .WIDTH (33)\n  ) u_frame_queue (")
    strip_copy(files, strip)


def lockup_open_strip(files, chain):
    strip = edit(files["rtl/strip/zse_strip.v"], "        .clk (clk),\n        .d   (scan_in[chain]),",
                 f"        .clk ((chain == {chain}) ? 1'b0 : clk),\n        .d   (scan_in[chain]),")
    strip_copy(files, strip)


def lockup_open_top(files, chain):
    files["rtl/top/zse_top.v"] = edit(files["rtl/top/zse_top.v"], "        .clk (clk),\n        .d   (scan_in[i]),",
                                      f"        .clk ((i == {chain}) ? 1'b0 : clk),\n        .d   (scan_in[i]),")


def lockup_invert(files, chain, instance=None):
    strip = edit(files["rtl/strip/zse_strip.v"], "        .d   (scan_in[chain]),",
                 f"        .d   ((chain == {chain}) ? !scan_in[chain] : scan_in[chain]),")
    if instance:
        strip_copy(files, strip, instance)
    else:
        files["rtl/strip/zse_strip.v"] = strip


MUTANTS = {
    # Survivors of the sign-off mutant check
    "frame_queue_pop": lambda files: frame_queue(files, "(count == 2'd2 && pop)", "(count == 2'd2 && 1'b1)"),
    "lockup_open": lambda files: lockup_open_strip(files, 3),
    "lockup_invert": lambda files: lockup_invert(files, 1),
    # Mutants that change an output, which each proof must reject
    "frame_queue_filled": lambda files: frame_queue(files, "(count != 2'd0)", "(count != 2'd1)"),
    "lockup_open_top": lambda files: lockup_open_top(files, 3),
    "lockup_invert_once": lambda files: lockup_invert(files, 1, "u_strip0"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=list(MUTANTS) + ["none"])
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    files = {}
    for folder in SOURCES:
        for path in sorted((SOURCE_ROOT / folder).glob("*.v")):
            files[f"{folder}/{path.name}"] = path.read_text()
    if args.mutant != "none":
        MUTANTS[args.mutant](files)

    for name, text in files.items():
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
