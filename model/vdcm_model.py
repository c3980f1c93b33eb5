#!/usr/bin/env python3
# VDC-M reference decoder

SLICES = 2
BLOCKS_PER_ROW = 240
ENTRIES_PER_LINE = 960
PACKET_WORDS = 16

TRANSFORM, BP, MPP, MPPF = range(4)
MODE_NAMES = ("TRANSFORM", "BP", "MPP", "MPPF")
HEADER_BITS = (1, 18, 3, 3)
MAX_WIDTH = 12

WORD_BITS = 64
SUBSTREAMS = 4
THRESHOLDS = (3584, 3584, 3584, 3584)
HELD_LIMIT_WORDS = 57
FULLNESS_LOW = -1024
FULLNESS_HIGH = 1023

RECON_WIDTHS = (2, 4)
HEADER_STEPS = 1

MIDPOINT = (512, 0, 0)
COMPONENT_RANGES = ((0, 1023), (-1024, 1023), (-1024, 1023))


class DecodeError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise DecodeError(message)


def saturate(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def step_budget(recon_width):
    return max(16 // recon_width + 1, 8) // 2


def group_bits(width):
    if width == MAX_WIDTH:
        return 5 * MAX_WIDTH
    return 5 * width + 1


def request_pass(held):
    order = []
    for substream in range(SUBSTREAMS):
        while held[substream] < THRESHOLDS[substream]:
            order.append(substream)
            held[substream] += WORD_BITS
    return order


class DecodeStats:
    def __init__(self):
        self.blocks = 0
        self.modes = [0] * 4
        self.vectors = [0] * 16
        self.widths = [0] * (MAX_WIDTH + 1)
        self.substream_bits = [0] * SUBSTREAMS
        self.fullness_min = 0
        self.fullness_max = 0
        self.qp_min = 15
        self.qp_max = 0
        self.held_max_words = [0] * SUBSTREAMS
        self.words_used = 0
        self.clamps = {"dequantize": 0, "transform": 0, "reconstruct": 0, "rgb": 0}


class SubstreamReader:
    def __init__(self, index):
        self.index = index
        self.buffer = 0
        self.held = 0
        self.consumed = 0
        self.steps = 0
        self.block = 0

    def push(self, word):
        self.buffer = (self.buffer << WORD_BITS) | word
        self.held += WORD_BITS

    def read(self, count):
        require(count <= self.held,
                "substream %d runs out of bits in block %d" % (self.index, self.block))
        self.held -= count
        self.consumed += count
        value = self.buffer >> self.held
        self.buffer &= (1 << self.held) - 1
        return value

    def read_signed(self, count):
        value = self.read(count)
        if value >> (count - 1):
            value -= 1 << count
        return value


def parse_header(reader):
    reader.steps += HEADER_STEPS
    if reader.read(1):
        return TRANSFORM, None
    if reader.read(1):
        return BP, tuple(reader.read(4) for _ in range(4))
    if reader.read(1):
        return MPP, None
    return MPPF, None


def parse_component(reader, mode):
    groups = []
    for _ in range(4):
        reader.steps += 1
        if mode == MPPF:
            groups.append((None, tuple(reader.read_signed(2) for _ in range(4))))
            continue

        # Read the width prefix, which has no closing zero at width 12
        width = 0
        while width < MAX_WIDTH and reader.read(1):
            width += 1
        if width:
            samples = tuple(reader.read_signed(width) for _ in range(4))
        else:
            samples = (0, 0, 0, 0)
        groups.append((width, samples))
    return tuple(groups)


class RateControl:
    def __init__(self, bits_per_block):
        self.bits_per_block = bits_per_block
        self.fullness_before = 0
        self.fullness = 0

    def qp(self):
        return saturate((self.fullness_before >> 7) + 8, 0, 15)

    def update(self, bits):
        self.fullness_before = self.fullness
        self.fullness = saturate(self.fullness + bits - self.bits_per_block, -32768, 32767)
        return self.fullness


def dequantize(q, qp, stats):
    value = ((q * (4 + (qp & 3))) << (qp >> 2)) >> 2
    clamped = saturate(value, -2048, 2047)
    if clamped != value:
        stats.clamps["dequantize"] += 1
    return clamped


def inverse_transform(coefficients, stats):
    residuals = []
    sums = [coefficients[v] + coefficients[8 + v] for v in range(8)]
    differences = [coefficients[v] - coefficients[8 + v] for v in range(8)]
    for line in (sums, differences):
        for half in (0, 4):
            s0, s1, s2, s3 = line[half:half + 4]
            t0 = s0 + s1
            t1 = s0 - s1
            t2 = s2 + s3
            t3 = s2 - s3
            for value in (t0 + t2, t1 + t3, t0 - t2, t1 - t3):
                clamped = saturate(value, -2048, 2047)
                if clamped != value:
                    stats.clamps["transform"] += 1
                residuals.append(clamped)
    return residuals


def predict(mode, vectors, component, left, above, col):
    if mode == TRANSFORM:
        return [above[i & 7] for i in range(16)]

    if mode == BP:
        prediction = []
        for i in range(16):
            x = i & 7
            y = i >> 3
            vector = vectors[x >> 1]
            if vector < 8:
                line = y if vector < 4 else 1 - y
                prediction.append(left[8 * line + 2 * (vector & 3) + (x & 1)])
            else:
                prediction.append(above[2 * (vector - 8) + (x & 1)])
        return prediction

    if col > 0:
        midpoint = (sum(left[8:16]) + 4) >> 3
    else:
        midpoint = MIDPOINT[component]
    return [midpoint] * 16


def reconstruct_block(mode, vectors, components, qp, left, above, col, stats):
    block = []
    for component in range(3):
        samples = [q for _, group in components[component] for q in group]
        residuals = [dequantize(q, qp, stats) for q in samples]
        if mode == TRANSFORM:
            residuals = inverse_transform(residuals, stats)
        prediction = predict(mode, vectors, component, left[component], above[component], col)

        low, high = COMPONENT_RANGES[component]
        values = []
        for i in range(16):
            value = prediction[i] + residuals[i]
            clamped = saturate(value, low, high)
            if clamped != value:
                stats.clamps["reconstruct"] += 1
            values.append(clamped)
        block.append(values)
    return block


def midpoint_block():
    return [[MIDPOINT[component]] * 16 for component in range(3)]


def decode_slice(words, rows, bits_per_block, stats, slice_index=0):
    blocks = rows * BLOCKS_PER_ROW
    readers = [SubstreamReader(substream) for substream in range(SUBSTREAMS)]
    held = [0] * SUBSTREAMS
    position = 0

    steps_allowed = min(step_budget(recon_width) for recon_width in RECON_WIDTHS)

    def answer_requests():
        nonlocal position
        for substream in request_pass(held):
            require(position < len(words),
                    "slice %d needs more words than the picture carries" % slice_index)
            readers[substream].push(words[position])
            position += 1
        for substream in range(SUBSTREAMS):
            require(held[substream] == readers[substream].held,
                    "request model and substream %d disagree" % substream)
            require(held[substream] <= HELD_LIMIT_WORDS * WORD_BITS,
                    "substream %d holds more than %d words" % (substream, HELD_LIMIT_WORDS))
            words_held = -(-held[substream] // WORD_BITS)
            stats.held_max_words[substream] = max(stats.held_max_words[substream], words_held)

    answer_requests()
    rate = RateControl(bits_per_block)
    syntax = []
    rows_out = []
    above_row = None

    for row in range(rows):
        row_blocks = []
        left = midpoint_block()
        for col in range(BLOCKS_PER_ROW):
            n = row * BLOCKS_PER_ROW + col
            for reader in readers:
                reader.block = n
                reader.steps = 0
            consumed = [reader.consumed for reader in readers]

            # Parse header and components
            mode, vectors = parse_header(readers[0])
            components = tuple(parse_component(readers[c + 1], mode) for c in range(3))
            syntax.append((mode, vectors, components))
            bits = [readers[s].consumed - consumed[s] for s in range(SUBSTREAMS)]

            # Check parse steps against the block interval
            for reader in readers:
                require(reader.steps <= steps_allowed,
                        "substream %d takes %d parse steps in block %d"
                        % (reader.index, reader.steps, n))

            # Take QP from the fullness two blocks back, then update
            qp = rate.qp()
            fullness = rate.update(sum(bits))
            require(FULLNESS_LOW <= fullness <= FULLNESS_HIGH,
                    "slice %d fullness %d out of range after block %d" % (slice_index, fullness, n))

            # Build the line above
            above = midpoint_block()
            if above_row is not None:
                for component in range(3):
                    above[component][0:8] = above_row[col][component][8:16]
                    if col + 1 < BLOCKS_PER_ROW:
                        above[component][8:16] = above_row[col + 1][component][8:16]

            block = reconstruct_block(mode, vectors, components, qp, left, above, col, stats)
            row_blocks.append(block)
            left = block

            # Collect statistics
            stats.blocks += 1
            stats.modes[mode] += 1
            if mode == BP:
                for vector in vectors:
                    stats.vectors[vector] += 1
            if mode != MPPF:
                for groups in components:
                    for width, _ in groups:
                        stats.widths[width] += 1
            for s in range(SUBSTREAMS):
                stats.substream_bits[s] += bits[s]
            stats.fullness_min = min(stats.fullness_min, fullness)
            stats.fullness_max = max(stats.fullness_max, fullness)
            stats.qp_min = min(stats.qp_min, qp)
            stats.qp_max = max(stats.qp_max, qp)

            # Release bits and request more
            for s in range(SUBSTREAMS):
                held[s] -= bits[s]
            if n < blocks - 1:
                answer_requests()

        rows_out.append(row_blocks)
        above_row = row_blocks

    stats.words_used += position
    return rows_out, syntax


def to_rgb(y, co, cg, stats):
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    rgb = 0
    for value in (r, g, b):
        clamped = saturate(value, 0, 1023)
        if clamped != value:
            stats.clamps["rgb"] += 1
        rgb = (rgb << 10) | clamped
    return rgb


def slice_line_rgb(row_blocks, line, stats):
    pixels = []
    for block in row_blocks:
        luma, co, cg = block
        for x in range(8):
            i = 8 * line + x
            pixels.append(to_rgb(luma[i], co[i], cg[i], stats))
    return pixels


def lane_entries(slice_rows, rows, stats):
    entries = []
    for row in range(rows):
        for line in (0, 1):
            left = slice_line_rgb(slice_rows[0][row], line, stats)
            right = slice_line_rgb(slice_rows[1][row], line, stats)
            for j in range(ENTRIES_PER_LINE):
                entries.append(left[2 * j]
                               | left[2 * j + 1] << 30
                               | right[2 * j] << 60
                               | right[2 * j + 1] << 90)
    return entries


def route_picture(link_words):
    streams = ([], [])
    for index, word in enumerate(link_words):
        streams[(index // PACKET_WORDS) & 1].append(word)
    return streams


def decode_picture(link_words, rows, bits_per_block, stats):
    require(1 <= rows <= 1080, "rows %d out of range" % rows)
    require(32 <= bits_per_block <= 384, "bits per block %d out of range" % bits_per_block)
    streams = route_picture(link_words)
    slice_rows = []
    syntax = []
    for slice_index in range(SLICES):
        decoded, slice_syntax = decode_slice(streams[slice_index], rows, bits_per_block,
                                             stats, slice_index)
        slice_rows.append(decoded)
        syntax.append(slice_syntax)
    return lane_entries(slice_rows, rows, stats), syntax
