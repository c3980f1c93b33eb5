#!/usr/bin/env python3
# VDC-M stimulus generator

from dataclasses import dataclass

from vdcm_model import (BLOCKS_PER_ROW, BP, FULLNESS_HIGH, FULLNESS_LOW, HEADER_BITS, MAX_WIDTH, MPPF,
                        PACKET_WORDS, SLICES, SUBSTREAMS, TRANSFORM, WORD_BITS, group_bits,
                        request_pass)

# Keep fullness inside this band so one block of any size stays within the limit
FULLNESS_GUARD = 1000
RETRIES = 4


@dataclass
class Profile:
    mode_weights: tuple = (0.45, 0.35, 0.10, 0.10)
    y_share: float = 0.4
    max_width: int = MAX_WIDTH
    jitter: float = 0.2
    burst: float = 0.0
    extreme: float = 0.0
    gain: int = 8
    swing: int = 0
    swing_blocks: int = BLOCKS_PER_ROW


def pick_width(rng, group_target, profile):
    exact = max(0.0, (group_target - 1) / 5)
    width = int(exact)
    if rng.random() < exact - width:
        width += 1
    if rng.random() < profile.jitter:
        width += rng.choice((-1, 1))
    if rng.random() < profile.burst:
        width = rng.randint(0, profile.max_width)
    return min(max(width, 0), profile.max_width)


def draw_samples(rng, width, profile):
    if width == 0:
        return (0, 0, 0, 0)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    samples = []
    for _ in range(4):
        if rng.random() < profile.extreme:
            samples.append(rng.choice((low, high)))
        else:
            samples.append(rng.randint(low, high))
    return tuple(samples)


def draw_block(rng, profile, bits_per_block, error):
    mode = rng.choices(range(4), weights=profile.mode_weights)[0]
    vectors = tuple(rng.randrange(16) for _ in range(4)) if mode == BP else None
    if mode == MPPF:
        components = tuple(tuple((None, tuple(rng.randint(-2, 1) for _ in range(4)))
                                 for _ in range(4))
                           for _ in range(3))
        return mode, vectors, components

    # Split the block's target between Y and chroma
    target = bits_per_block - error / profile.gain
    luma_budget = max(0.0, profile.y_share * target)
    chroma_budget = max(0.0, (target - HEADER_BITS[mode] - luma_budget) / 2)
    components = []
    for budget in (luma_budget, chroma_budget, chroma_budget):
        groups = []
        for _ in range(4):
            width = pick_width(rng, budget / 4, profile)
            groups.append((width, draw_samples(rng, width, profile)))
        components.append(tuple(groups))
    return mode, vectors, tuple(components)


def fallback_block(rng, fullness):
    # Use the shortest or longest block to turn fullness back toward zero
    if fullness > 0:
        zero = tuple(tuple((0, (0, 0, 0, 0)) for _ in range(4)) for _ in range(3))
        return TRANSFORM, None, zero
    components = tuple(tuple((MAX_WIDTH, tuple(rng.randint(-2048, 2047) for _ in range(4)))
                             for _ in range(4))
                       for _ in range(3))
    return BP, tuple(rng.randrange(16) for _ in range(4)), components


def block_bits(block):
    mode, _, components = block
    bits = [HEADER_BITS[mode]]
    for groups in components:
        if mode == MPPF:
            bits.append(32)
        else:
            bits.append(sum(group_bits(width) for width, _ in groups))
    return bits


def generate_slice(rng, rows, bits_per_block, profile):
    blocks = []
    fullness = 0
    for n in range(rows * BLOCKS_PER_ROW):
        # Move the set point between +swing and -swing to sweep QP
        set_point = profile.swing if (n // profile.swing_blocks) % 2 == 0 else -profile.swing
        for _ in range(RETRIES):
            block = draw_block(rng, profile, bits_per_block, fullness - set_point)
            after = fullness + sum(block_bits(block)) - bits_per_block
            if -FULLNESS_GUARD <= after <= FULLNESS_GUARD:
                break
        else:
            block = fallback_block(rng, fullness)
            after = fullness + sum(block_bits(block)) - bits_per_block
        if not FULLNESS_LOW <= after <= FULLNESS_HIGH:
            raise RuntimeError("generator lost control of fullness (%d)" % after)
        blocks.append(block)
        fullness = after
    return blocks


def signed_bits(value, width):
    return format(value & ((1 << width) - 1), "0%db" % width)


def encode_block(block):
    mode, vectors, components = block
    if mode == TRANSFORM:
        header = "1"
    elif mode == BP:
        header = "01" + "".join(format(vector, "04b") for vector in vectors)
    elif mode == MPPF:
        header = "000"
    else:
        header = "001"

    entries = [header]
    for groups in components:
        parts = []
        for width, samples in groups:
            if width is None:
                parts.extend(signed_bits(sample, 2) for sample in samples)
                continue
            parts.append("1" * width if width == MAX_WIDTH else "1" * width + "0")
            if width:
                parts.extend(signed_bits(sample, width) for sample in samples)
        entries.append("".join(parts))
    return entries


def request_order(bits_per_substream):
    held = [0] * SUBSTREAMS
    order = request_pass(held)
    last = len(bits_per_substream) - 1
    for n, bits in enumerate(bits_per_substream):
        for s in range(SUBSTREAMS):
            held[s] -= bits[s]
            if held[s] < 0:
                raise RuntimeError("substream %d underflows in block %d" % (s, n))
        if n < last:
            order.extend(request_pass(held))
    return order


def slice_words(blocks):
    substreams = [[] for _ in range(SUBSTREAMS)]
    bits_per_substream = []
    for block in blocks:
        entries = encode_block(block)
        for s in range(SUBSTREAMS):
            substreams[s].append(entries[s])
        bits_per_substream.append([len(entry) for entry in entries])
    order = request_order(bits_per_substream)

    # Cut each substream into words, zero filled to its request count
    words = []
    for s in range(SUBSTREAMS):
        requests = order.count(s)
        bits = "".join(substreams[s]).ljust(requests * WORD_BITS, "0")
        words.append([int(bits[k:k + WORD_BITS], 2) for k in range(0, len(bits), WORD_BITS)])

    # Answer the requests in order
    stream = []
    next_word = [0] * SUBSTREAMS
    for s in order:
        stream.append(words[s][next_word[s]])
        next_word[s] += 1
    return stream


def interleave(streams):
    packets = []
    for stream in streams:
        padded = stream + [0] * (-len(stream) % PACKET_WORDS)
        packets.append([padded[k:k + PACKET_WORDS] for k in range(0, len(padded), PACKET_WORDS)])
    count = max(len(slice_packets) for slice_packets in packets)
    for slice_packets in packets:
        slice_packets.extend([[0] * PACKET_WORDS] * (count - len(slice_packets)))

    link = []
    for k in range(count):
        for slice_packets in packets:
            link.extend(slice_packets[k])
    return link


def generate_picture(rng, rows, bits_per_block, profile):
    # Take one profile for both slices, or a tuple with one for each
    profiles = profile if isinstance(profile, tuple) else (profile,) * SLICES
    syntax = [generate_slice(rng, rows, bits_per_block, profiles[k]) for k in range(SLICES)]
    link = interleave([slice_words(blocks) for blocks in syntax])
    return link, syntax
