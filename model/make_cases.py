#!/usr/bin/env python3
# Decoder test case writer

import argparse
import os
import random
import sys
import time

from vdcm_encoder import (Profile, block_bits, draw_block, fallback_block, generate_picture, interleave,
                          slice_words)
from vdcm_model import (BLOCKS_PER_ROW, BP, FULLNESS_HIGH, FULLNESS_LOW, MAX_WIDTH, MODE_NAMES, MPPF, SLICES,
                        TRANSFORM, DecodeStats, decode_picture)

WORKLOAD = Profile(mode_weights=(0.45, 0.35, 0.10, 0.10), y_share=0.4, jitter=0.2)
MIXED = Profile(mode_weights=(0.25, 0.25, 0.25, 0.25), y_share=0.4, jitter=0.4, burst=0.08,
                extreme=0.3, swing=850, swing_blocks=120)
SHORT = Profile(mode_weights=(0.40, 0.30, 0.15, 0.15), y_share=0.4, jitter=0.3, burst=0.02,
                extreme=0.1, swing=700, swing_blocks=120)
FALLBACK = Profile(mode_weights=(0.20, 0.20, 0.10, 0.50), y_share=0.4, jitter=0.2)

# TRANSFORM blocks of group widths 0 to 4, with slice 0 held about 360 bits under its budget and
# slice 1 about 245 over, so slice 0 reaches each block-row end well ahead of slice 1
ROW_END_UNDER = Profile(mode_weights=(1.0, 0.0, 0.0, 0.0), y_share=0.4, max_width=4, gain=2, burst=0.02,
                        swing=-360, swing_blocks=1080 * BLOCKS_PER_ROW)
ROW_END_OVER = Profile(mode_weights=(1.0, 0.0, 0.0, 0.0), y_share=0.4, max_width=4, gain=2, burst=0.02,
                       swing=245, swing_blocks=1080 * BLOCKS_PER_ROW)
ROW_END_BANDS = ((-380, -340), (230, 260))

# Runs of BP blocks with every group width 12 (738 bits), each run started once it fits under the F bound,
# with light blocks between runs that take F back to its floor. At 64 bits a block the link stays ahead of
# the decoders, so a run starts with full balance FIFOs, and each block after a heavy one is parsed before
# the heavy block's pass of 11 to 13 words is expanded.
HEAVY_BITS = 738
HEAVY_RUN = 3
HEAVY_FLOOR = -1010
HEAVY_FIRST_BLOCK = 24
HEAVY_RUNS_MIN = 5
HEAVY_LIGHT = Profile(mode_weights=(0.5, 0.2, 0.2, 0.1), y_share=0.4, jitter=0.3, gain=2)

# Name, seed, pictures as (rows, bits per block, profile, one profile for each slice or "heavy_runs")
CASES = (
    ("workload", 11, ((4, 128, WORKLOAD),)),
    ("mixed", 12, ((2, 128, MIXED), (1, 192, MIXED))),
    ("short", 13, ((1, 128, SHORT),) * 4),
    ("fallback", 14, ((1, 96, FALLBACK),)),
    ("row_end", 16, ((4, 45, (ROW_END_UNDER, ROW_END_OVER)),)),
    ("expand_wait", 17, ((2, 64, "heavy_runs"),)),
)

# Cases too large to keep in the repository, written only when named and only outside tests/cases
# tall: 513 block rows, the fewest at which the raster row count passes 512
LARGE_CASES = (
    ("tall", 15, ((513, 64, WORKLOAD), (1, 128, SHORT))),
)


def heavy_block(rng):
    components = tuple(tuple((MAX_WIDTH, tuple(rng.randint(-2048, 2047) for _ in range(4)))
                             for _ in range(4))
                       for _ in range(3))
    return BP, tuple(rng.randrange(16) for _ in range(4)), components


def heavy(block):
    mode, _, components = block
    return mode == BP and all(width == MAX_WIDTH for groups in components for width, _ in groups)


def heavy_run_slice(rng, rows, bits_per_block):
    blocks = []
    fullness = 0
    run = 0
    for n in range(rows * BLOCKS_PER_ROW):
        # Start a run once all of it fits under the F bound
        if run == 0 and n >= HEAVY_FIRST_BLOCK \
                and fullness + HEAVY_RUN * (HEAVY_BITS - bits_per_block) <= FULLNESS_HIGH:
            run = HEAVY_RUN
        if run:
            block = heavy_block(rng)
            run -= 1
        else:
            # Draw a light block, or take the encoder's shortest or longest one
            for _ in range(8):
                block = draw_block(rng, HEAVY_LIGHT, bits_per_block, fullness - HEAVY_FLOOR)
                if FULLNESS_LOW <= fullness + sum(block_bits(block)) - bits_per_block <= FULLNESS_HIGH:
                    break
            else:
                block = fallback_block(rng, fullness - HEAVY_FLOOR)
        fullness += sum(block_bits(block)) - bits_per_block
        if not FULLNESS_LOW <= fullness <= FULLNESS_HIGH:
            raise RuntimeError("heavy runs lost control of fullness (%d)" % fullness)
        blocks.append(block)
    return blocks


def heavy_run_picture(rng, rows, bits_per_block):
    syntax = [heavy_run_slice(rng, rows, bits_per_block) for _ in range(SLICES)]
    return interleave([slice_words(blocks) for blocks in syntax]), syntax


def heavy_runs(syntax):
    # Count the runs of HEAVY_RUN heavy blocks in each slice
    counts = []
    for blocks in syntax:
        flags = [heavy(block) for block in blocks]
        counts.append(sum(1 for n in range(len(flags) - HEAVY_RUN + 1)
                          if all(flags[n:n + HEAVY_RUN]) and (n == 0 or not flags[n - 1])))
    return counts


def row_end_fullness(syntax, bits_per_block):
    # Give F at the end of each block row, for each slice
    ends = []
    for blocks in syntax:
        fullness = 0
        slice_ends = []
        for n, block in enumerate(blocks):
            fullness += sum(block_bits(block)) - bits_per_block
            if n % BLOCKS_PER_ROW == BLOCKS_PER_ROW - 1:
                slice_ends.append(fullness)
        ends.append(slice_ends)
    return ends


def check_contents(name, stats, row_ends, run_counts):
    problems = []
    if name == "mixed":
        if stats.qp_min > 0 or stats.qp_max < 15:
            problems.append("QP does not reach 0 and 15")
        if min(stats.modes) == 0:
            problems.append("a mode is missing")
        if min(stats.vectors) == 0:
            problems.append("a BP vector is missing")
        if min(stats.widths) == 0:
            problems.append("a group width is missing")
        problems.extend("no %s clamp" % kind for kind, count in stats.clamps.items() if not count)
    if name == "fallback" and stats.modes[MPPF] < 0.4 * stats.blocks:
        problems.append("too few MPPF blocks")
    if name == "row_end":
        if stats.modes[TRANSFORM] != stats.blocks:
            problems.append("a block is not TRANSFORM")
        if min(stats.widths[:5]) == 0 or max(stats.widths[5:]) != 0:
            problems.append("group widths are not exactly 0 to 4")
        for ends in row_ends:
            for slice_index, (low, high) in enumerate(ROW_END_BANDS):
                if not all(low <= fullness <= high for fullness in ends[slice_index]):
                    problems.append("slice %d ends its block rows at F %s, outside %d to %d"
                                    % (slice_index, ends[slice_index], low, high))
    if name == "expand_wait":
        for counts in run_counts:
            if min(counts) < HEAVY_RUNS_MIN:
                problems.append("runs of %d heavy blocks %s, fewer than %d in a slice"
                                % (HEAVY_RUN, counts, HEAVY_RUNS_MIN))
    if problems:
        raise RuntimeError("case %s: %s" % (name, ", ".join(problems)))


def write_lines(path, title, lines):
    with open(path, "w") as handle:
        handle.write(title + "\n")
        handle.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def make_case(name, seed, pictures, directory):
    rng = random.Random(seed)
    stats = DecodeStats()
    link_lines = []
    lane_lines = []
    picture_lines = []
    row_ends = []
    run_counts = []

    for index, (rows, bits_per_block, profile) in enumerate(pictures):
        print("  picture %d: %d rows at %d bits per block" % (index, rows, bits_per_block))
        if profile == "heavy_runs":
            link, syntax = heavy_run_picture(rng, rows, bits_per_block)
            run_counts.append(heavy_runs(syntax))
            print("  runs of %d heavy blocks: %s in slices 0 and 1"
                  % (HEAVY_RUN, " and ".join(str(count) for count in run_counts[-1])))
        else:
            link, syntax = generate_picture(rng, rows, bits_per_block, profile)

        # Decode the stream and require the drawn syntax back
        entries, decoded = decode_picture(link, rows, bits_per_block, stats)
        if decoded != syntax:
            raise RuntimeError("case %s picture %d decodes to other syntax" % (name, index))
        row_ends.append(row_end_fullness(syntax, bits_per_block))

        fields = (rows, bits_per_block, len(link_lines), len(link), len(lane_lines), len(entries))
        picture_lines.append("".join("%08x" % field for field in fields))
        link_lines.extend("%d%016x" % (k == 0, word) for k, word in enumerate(link))
        lane_lines.extend("%030x" % entry for entry in entries)

    check_contents(name, stats, row_ends, run_counts)
    os.makedirs(directory, exist_ok=True)
    title = "// Generated by model/make_cases.py for case %s (seed %d)" % (name, seed)
    size = write_lines(os.path.join(directory, "link.hex"), title, link_lines)
    size += write_lines(os.path.join(directory, "lanes.hex"), title, lane_lines)
    size += write_lines(os.path.join(directory, "pictures.hex"), title, picture_lines)
    return stats, len(link_lines), len(lane_lines), size


def report(name, stats, words, entries, size):
    total_bits = sum(stats.substream_bits)
    mix = ", ".join("%s %.1f%%" % (mode, 100.0 * count / stats.blocks)
                    for mode, count in zip(MODE_NAMES, stats.modes))
    print("  %d link words (%d answer requests), %d lane entries, %d bytes"
          % (words, stats.words_used, entries, size))
    print("  fullness %d to %d, QP %d to %d" % (stats.fullness_min, stats.fullness_max,
                                                 stats.qp_min, stats.qp_max))
    print("  modes: %s" % mix)
    print("  bits per pixel %.2f coded, %.2f on the link, Y share %.1f%%"
          % (total_bits / (16 * stats.blocks), 64 * words / (16 * stats.blocks),
             100.0 * stats.substream_bits[1] / total_bits))
    print("  widest group %d, most words held %s" % (
        max(w for w, count in enumerate(stats.widths) if count), stats.held_max_words))
    print("  clamps: %s" % ", ".join("%s %d" % item for item in stats.clamps.items()))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the decoder test cases.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names (default: all but the large ones)")
    arguments = parser.parse_args()

    names = [case[0] for case in CASES + LARGE_CASES]
    unknown = [name for name in arguments.cases if name not in names]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    large = [case[0] for case in LARGE_CASES if case[0] in arguments.cases]
    default_out = os.path.join(root, "tests", "cases")
    if large and os.path.abspath(arguments.out) == default_out:
        parser.error("case %s is written only to a build folder, given with --out" % ", ".join(large))

    total = 0
    started = time.time()
    selected = arguments.cases or [case[0] for case in CASES]
    for name, seed, pictures in CASES + LARGE_CASES:
        if name not in selected:
            continue
        print("case %s" % name)
        case_started = time.time()
        stats, words, entries, size = make_case(name, seed, pictures,
                                                os.path.join(arguments.out, name))
        report(name, stats, words, entries, size)
        print("  written in %.1f s" % (time.time() - case_started))
        total += size
    print("cases written to %s: %d bytes in %.1f s" % (arguments.out, total, time.time() - started))


if __name__ == "__main__":
    sys.exit(main())
