# Linaria-EDEC reference model

import math
import os
from dataclasses import dataclass, field

PROB_BITS = 12
PROB_SCALE = 1 << PROB_BITS
STATE_LOW = 1 << 16
UNIT_BITS = 16
UNIT_MASK = (1 << UNIT_BITS) - 1
STATE_MASK = (1 << 32) - 1
SUBSTREAMS = 4
SYMBOLS = 16
ESCAPE = 15
TAIL_FREQUENCY = 16
RESIDUAL_MIN = -7
RESIDUAL_MAX = 7
TAIL_MIN = -128
TAIL_MAX = 127

CLASSES = 64
CHANNELS = 8
PARTITIONS = 8
MAX_ROWS = 32
MAX_COLUMNS = 64
SCALE_MIN = 0.11
SCALE_MAX = 20.0

CONTEXT_WORDS_PER_CHANNEL = 10
CONTEXT_WORDS = CONTEXT_WORDS_PER_CHANNEL * CHANNELS
WEIGHT_WORDS = CONTEXT_WORDS + 2
STEP_WORDS = 17

ANCHOR_PASS = 0
NONANCHOR_PASS = 1

BANKS = 4
BANK_WORDS = 256


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CDF table

def class_scale(klass):
    return SCALE_MIN * (SCALE_MAX / SCALE_MIN) ** (klass / (CLASSES - 1))


def _normal_cdf(z):
    return 0.5 * math.erfc(-z / math.sqrt(2.0))


def class_probabilities(scale):
    probabilities = []
    for residual in range(RESIDUAL_MIN, RESIDUAL_MAX + 1):
        upper = _normal_cdf((residual + 0.5) / scale)
        lower = _normal_cdf((residual - 0.5) / scale)
        probabilities.append(upper - lower)

    # Both tails go to the escape, taken from the lower tail to avoid cancellation.
    probabilities.append(2.0 * _normal_cdf((RESIDUAL_MIN - 0.5) / scale))
    return probabilities


def quantize_frequencies(probabilities):
    total = sum(probabilities)
    exact = [p * PROB_SCALE / total for p in probabilities]
    frequencies = [max(1, math.floor(e)) for e in exact]

    # Hand out the rest by largest remainder
    order = sorted(range(SYMBOLS), key=lambda s: (frequencies[s] - exact[s], s))
    rest = PROB_SCALE - sum(frequencies)
    position = 0
    while rest > 0:
        frequencies[order[position % SYMBOLS]] += 1
        rest -= 1
        position += 1

    # Take any excess from the largest entries
    while rest < 0:
        largest = max(range(SYMBOLS), key=lambda s: (frequencies[s], -s))
        frequencies[largest] -= 1
        rest += 1
    return frequencies


def cumulative(frequencies):
    starts = [0]
    for frequency in frequencies[:-1]:
        starts.append(starts[-1] + frequency)
    return starts


class CdfTable:
    """Quantized Gaussian rows, one per scale class."""

    def __init__(self):
        self.frequencies = [quantize_frequencies(class_probabilities(class_scale(k))) for k in range(CLASSES)]
        self.starts = [cumulative(f) for f in self.frequencies]

    def row_word(self, klass):
        return pack_cdf_row(self.starts[klass])


def pack_cdf_row(starts):
    word = 0
    for k, start in enumerate(starts):
        word |= (start & 0xFFFF) << (16 * k)
    return word


def unpack_cdf_row(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(SYMBOLS)]


def row_is_valid(starts):
    return starts[0] == 0 and all(a < b for a, b in zip(starts, starts[1:] + [PROB_SCALE]))


# Tile descriptor

@dataclass
class Tile:
    rows: int
    cols: int
    west: bool
    east: bool
    reuse_weights: bool = False

    def word(self):
        return (self.rows & 0x3F) | (self.cols & 0x7F) << 8 | int(self.west) << 16 \
            | int(self.east) << 17 | int(self.reuse_weights) << 18

    @staticmethod
    def from_word(word):
        if word == 0:
            return None
        return Tile(word & 0x3F, (word >> 8) & 0x7F, bool(word >> 16 & 1), bool(word >> 17 & 1),
                    bool(word >> 18 & 1))

    def check(self):
        if not (1 <= self.rows <= MAX_ROWS and 2 <= self.cols <= MAX_COLUMNS):
            raise ValueError(f"tile {self.rows}x{self.cols} out of range")


def pass_positions(tile, pass_index):
    parity = 0 if pass_index == ANCHOR_PASS else 1
    return [(y, x) for y in range(tile.rows) for x in range(tile.cols) if (y + x) & 1 == parity]


def segment_members(mask):
    return [p for p in range(PARTITIONS) if mask >> p & 1]


def check_segment(tiles, mask):
    """Raise ValueError when a segment start would be refused for its geometry."""
    members = segment_members(mask)
    if not members:
        raise ValueError("empty segment mask")
    if members != list(range(members[0], members[-1] + 1)):
        raise ValueError(f"segment mask {mask:#04x} is not contiguous")
    for p in members:
        if tiles[p] is None:
            raise ValueError(f"partition {p} has no descriptor")
        tiles[p].check()
    if not tiles[members[0]].west or not tiles[members[-1]].east:
        raise ValueError(f"segment mask {mask:#04x} lacks an outer edge flag")
    for p in members[:-1]:
        if tiles[p].east or tiles[p + 1].west:
            raise ValueError(f"link {p} to {p + 1} of segment {mask:#04x} is cut")
        if tiles[p].cols != MAX_COLUMNS:
            raise ValueError(f"partition {p} has an east neighbor but C = {tiles[p].cols}")
    if len({tiles[p].rows for p in members}) != 1:
        raise ValueError(f"segment {mask:#04x} mixes row counts")


def check_step_segments(tiles, segments):
    covered = 0
    for mask in segments:
        if mask & covered:
            raise ValueError("segments overlap")
        check_segment(tiles, mask)
        covered |= mask
    for p in range(PARTITIONS):
        if tiles[p] is not None and not covered >> p & 1:
            raise ValueError(f"partition {p} has a tile but no segment")


# Context weights

@dataclass
class ChannelWeights:
    w1: list
    wm: list
    ws: list
    wmh: int
    wsh: int
    b1: list
    bm: int
    bs: int

    def words(self):
        def bytes4(values):
            return sum((v & 0xFF) << (8 * n) for n, v in enumerate(values))

        def halves(low, high):
            return (low & 0xFFFF) | (high & 0xFFFF) << 16

        return [bytes4(self.w1[0]), bytes4(self.w1[1]), bytes4(self.w1[2]), bytes4(self.w1[3]),
                bytes4(self.wm), bytes4(self.ws), (self.wmh & 0xFF) | (self.wsh & 0xFF) << 8,
                halves(self.b1[0], self.b1[1]), halves(self.b1[2], self.b1[3]), halves(self.bm, self.bs)]

    @staticmethod
    def from_words(words):
        def bytes4(word):
            return [signed(word >> (8 * n), 8) for n in range(4)]

        return ChannelWeights(
            w1=[bytes4(words[j]) for j in range(4)],
            wm=bytes4(words[4]),
            ws=bytes4(words[5]),
            wmh=signed(words[6], 8),
            wsh=signed(words[6] >> 8, 8),
            b1=[signed(words[7], 16), signed(words[7] >> 16, 16), signed(words[8], 16), signed(words[8] >> 16, 16)],
            bm=signed(words[9], 16),
            bs=signed(words[9] >> 16, 16))


def pack_weights(channels, gains):
    words = []
    for weights in channels:
        words.extend(weights.words())
    words.append(sum((g & 0xFF) << (8 * c) for c, g in enumerate(gains[:4])))
    words.append(sum((g & 0xFF) << (8 * c) for c, g in enumerate(gains[4:])))
    return words


def unpack_context(words):
    return [ChannelWeights.from_words(words[CONTEXT_WORDS_PER_CHANNEL * c:CONTEXT_WORDS_PER_CHANNEL * (c + 1)])
            for c in range(CHANNELS)]


def unpack_gains(words):
    low, high = words[CONTEXT_WORDS], words[CONTEXT_WORDS + 1]
    return [(low >> (8 * c)) & 0xFF for c in range(4)] + [(high >> (8 * c)) & 0xFF for c in range(4)]


# Context network and dequantization

def context_features(weights, neighbors):
    features = []
    for j in range(4):
        acc = weights.b1[j] + sum(weights.w1[j][n] * neighbors[n] for n in range(4))
        features.append(min(max(acc, 0) >> 6, 255))
    return features


def context_outputs(weights, neighbors, mean, klass):
    """Fused mean and scale class of a non-anchor symbol."""
    features = context_features(weights, neighbors)
    acc_mean = weights.bm + sum(weights.wm[j] * features[j] for j in range(4)) + weights.wmh * mean
    acc_scale = weights.bs + sum(weights.ws[j] * features[j] for j in range(4)) + weights.wsh * klass
    return clamp(acc_mean >> 6, -128, 127), clamp(acc_scale >> 6, 0, CLASSES - 1)


def dequantize(residual, mean, gain):
    return clamp((4 * residual * gain + mean * gain + 128) >> 8, -128, 127)


def param_word(mean, klass):
    return (mean & 0xFF) | (klass & 0x3F) << 8


def split_param(word):
    return signed(word, 8), (word >> 8) & 0x3F


# rANS encoder

def _encode_put(state, start, frequency, units):
    limit = ((STATE_LOW >> PROB_BITS) << UNIT_BITS) * frequency
    if state >= limit:
        units.append(state & UNIT_MASK)
        state >>= UNIT_BITS
    return (state // frequency << PROB_BITS) + state % frequency + start


def encode_pass(symbols, table):
    """Encode one pass of (class, residual) pairs into its words."""
    states = [STATE_LOW] * SUBSTREAMS
    reversed_units = []

    # Walk backwards so that units come out in reverse consumption order
    for index in range(len(symbols) - 1, -1, -1):
        klass, residual = symbols[index]
        substream = index % SUBSTREAMS
        state = states[substream]
        frequencies = table.frequencies[klass]
        starts = table.starts[klass]
        if RESIDUAL_MIN <= residual <= RESIDUAL_MAX:
            symbol = residual - RESIDUAL_MIN
        elif TAIL_MIN <= residual <= TAIL_MAX:
            symbol = ESCAPE
            state = _encode_put(state, (residual & 0xFF) * TAIL_FREQUENCY, TAIL_FREQUENCY, reversed_units)
        else:
            raise ValueError(f"residual {residual} does not fit the escape tail")
        state = _encode_put(state, starts[symbol], frequencies[symbol], reversed_units)
        states[substream] = state

    units = reversed_units[::-1]
    if len(units) % 2:
        units.append(0)
    words = list(states)
    words.extend(units[n] | units[n + 1] << UNIT_BITS for n in range(0, len(units), 2))
    return words


# Case description

@dataclass
class Step:
    tiles: list
    segments: list
    weights: list
    gains: list

    def descriptor_words(self):
        words = [tile.word() if tile is not None else 0 for tile in self.tiles]
        words.append(len(self.segments))
        words.extend(self.segments + [0] * (PARTITIONS - len(self.segments)))
        return words

    def weight_words(self, partition):
        if self.tiles[partition] is None:
            return [0] * WEIGHT_WORDS
        return pack_weights(self.weights[partition], self.gains[partition])


@dataclass
class Case:
    name: str
    flags: int
    steps: list
    table: CdfTable
    prm: list
    full_table: bool = False


@dataclass
class ForwardResult:
    symbols: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    residuals: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    latents: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    classes_used: set = field(default_factory=set)
    statistics: dict = field(default_factory=dict)


def _count(statistics, key, amount=1):
    statistics[key] = statistics.get(key, 0) + amount


def run_forward(case, residual_source):
    """Walk a case in decode order and compute every symbol's class, mean and latent.

    residual_source(lane, step, pass_index, index, position, channel, klass) gives the
    residual of each symbol. symbols[lane] is a list of passes, each a list of
    (class, residual) pairs.
    """
    result = ForwardResult()
    cursors = [0] * PARTITIONS
    statistics = result.statistics

    def next_param(lane):
        word = case.prm[lane][cursors[lane]]
        cursors[lane] += 1
        return split_param(word)

    for step_index, step in enumerate(case.steps):
        check_step_segments(step.tiles, step.segments)
        anchors = {}

        def neighbor(p, y, x):
            tile = step.tiles[p]
            if y < 0 or y >= tile.rows:
                return [0] * CHANNELS
            if x == -1:
                return [0] * CHANNELS if tile.west else anchors[(p - 1, y, MAX_COLUMNS - 1)]
            if x == MAX_COLUMNS:
                return [0] * CHANNELS if tile.east else anchors[(p + 1, y, 0)]
            if x >= tile.cols:
                return [0] * CHANNELS
            return anchors[(p, y, x)]

        for mask in step.segments:
            members = segment_members(mask)

            # Anchor pass
            for p in members:
                tile = step.tiles[p]
                symbols = []
                for position in pass_positions(tile, ANCHOR_PASS):
                    values = []
                    for channel in range(CHANNELS):
                        mean, klass = next_param(p)
                        index = len(symbols)
                        residual = residual_source(p, step_index, ANCHOR_PASS, index, position, channel, klass)
                        value = dequantize(residual, mean, step.gains[p][channel])
                        symbols.append((klass, residual))
                        values.append(value)
                        result.latents[p].append(value)
                        result.residuals[p].append(residual)
                        result.classes_used.add(klass)
                        _count(statistics, "symbols")
                        _count(statistics, "escapes", not RESIDUAL_MIN <= residual <= RESIDUAL_MAX)
                        _count(statistics, "saturated latents", value in (-128, 127))
                    anchors[(p, *position)] = values
                result.symbols[p].append(symbols)

            # Non-anchor pass
            for p in members:
                tile = step.tiles[p]
                symbols = []
                for y, x in pass_positions(tile, NONANCHOR_PASS):
                    around = [neighbor(p, y - 1, x), neighbor(p, y + 1, x), neighbor(p, y, x - 1), neighbor(p, y, x + 1)]
                    if x == 0 and not tile.west or x == MAX_COLUMNS - 1 and not tile.east:
                        _count(statistics, "gathered positions")
                    for channel in range(CHANNELS):
                        mean, klass = next_param(p)
                        weights = step.weights[p][channel]
                        neighbors = [around[n][channel] for n in range(4)]
                        features = context_features(weights, neighbors)
                        _count(statistics, "features zero", sum(f == 0 for f in features))
                        _count(statistics, "features saturated", sum(f == 255 for f in features))
                        _count(statistics, "features", 4)
                        mean, klass = context_outputs(weights, neighbors, mean, klass)
                        _count(statistics, "fused means saturated", mean in (-128, 127))
                        _count(statistics, "fused classes clamped", klass in (0, CLASSES - 1))
                        index = len(symbols)
                        residual = residual_source(p, step_index, NONANCHOR_PASS, index, (y, x), channel, klass)
                        value = dequantize(residual, mean, step.gains[p][channel])
                        symbols.append((klass, residual))
                        result.latents[p].append(value)
                        result.residuals[p].append(residual)
                        result.classes_used.add(klass)
                        _count(statistics, "symbols")
                        _count(statistics, "nonanchor symbols")
                        _count(statistics, "escapes", not RESIDUAL_MIN <= residual <= RESIDUAL_MAX)
                        _count(statistics, "saturated latents", value in (-128, 127))
                result.symbols[p].append(symbols)

    for lane in range(PARTITIONS):
        if cursors[lane] != len(case.prm[lane]):
            raise ValueError(f"lane {lane} has {len(case.prm[lane])} parameter words, uses {cursors[lane]}")
    return result


def encode_case(case, residuals):
    """Encode per-lane residuals into per-lane bitstream words and expected latents."""
    cursors = [0] * PARTITIONS

    def source(lane, step, pass_index, index, position, channel, klass):
        residual = residuals[lane][cursors[lane]]
        cursors[lane] += 1
        return residual

    forward = run_forward(case, source)
    bitstreams = [[] for _ in range(PARTITIONS)]
    for lane in range(PARTITIONS):
        for symbols in forward.symbols[lane]:
            bitstreams[lane].extend(encode_pass(symbols, case.table))
    return bitstreams, forward


# Decoder side

@dataclass
class CaseWords:
    """A case as the hardware sees it: descriptor, weight, CDF and stream words."""
    flags: int
    steps: list
    weights: list
    cdf_rows: list
    prm: list
    bitstreams: list
    class_mask: int = (1 << CLASSES) - 1


def case_words(case, bitstreams, classes_used):
    mask = (1 << CLASSES) - 1 if case.full_table else sum(1 << k for k in classes_used)
    rows = [case.table.row_word(k) if mask >> k & 1 else 0 for k in range(CLASSES)]
    return CaseWords(
        flags=case.flags,
        steps=[step.descriptor_words() for step in case.steps],
        weights=[[step.weight_words(p) for p in range(PARTITIONS)] for step in case.steps],
        cdf_rows=rows,
        prm=[list(words) for words in case.prm],
        bitstreams=[list(words) for words in bitstreams],
        class_mask=mask)


class WordStream:
    """Bitstream words of one lane, read as state words and 16-bit units."""

    def __init__(self, words):
        self.words = words
        self.position = 0
        self.pending = None
        self.overrun = False

    def word(self):
        if self.position >= len(self.words):
            self.overrun = True
            return 0
        word = self.words[self.position]
        self.position += 1
        return word

    def unit(self):
        if self.pending is not None:
            unit, self.pending = self.pending, None
            return unit
        word = self.word()
        self.pending = word >> UNIT_BITS & UNIT_MASK
        return word & UNIT_MASK

    def align(self):
        self.pending = None


def decode_symbol(state, starts, stream):
    """Decode one symbol of a substream; returns the new state and the residual."""
    slot = state & (PROB_SCALE - 1)
    symbol = 0
    for k in range(SYMBOLS):
        if starts[k] <= slot:
            symbol = k
    low = starts[symbol]
    high = starts[symbol + 1] if symbol < ESCAPE else PROB_SCALE
    state = ((high - low) * (state >> PROB_BITS) + slot - low) & STATE_MASK
    if state < STATE_LOW:
        state = (state << UNIT_BITS | stream.unit()) & STATE_MASK
    if symbol != ESCAPE:
        return state, symbol + RESIDUAL_MIN

    tail = state >> 4 & 0xFF
    state = (state >> PROB_BITS) << 4 | (state & 0xF)
    if state < STATE_LOW:
        state = (state << UNIT_BITS | stream.unit()) & STATE_MASK
    return state, signed(tail, 8)


def bank_address(y, x):
    bank = (y & 1) << 1 | ((x >> 1) ^ (y >> 1)) & 1
    word = (y >> 1 & 0xF) << 4 | (x >> 2 & 0xF)
    return bank, word


def pack_anchor(values):
    return sum((v & 0xFF) << (8 * c) for c, v in enumerate(values))


def unpack_anchor(word):
    return [signed(word >> (8 * c), 8) for c in range(CHANNELS)]


@dataclass
class StreamError:
    step: int
    lane: int
    pass_index: int
    states: list


class PartitionModel:
    def __init__(self, index, prm, bitstream):
        self.index = index
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.written = [[-1] * BANK_WORDS for _ in range(BANKS)]
        self.context_words = [0] * CONTEXT_WORDS
        self.gains = [0] * CHANNELS
        self.tile = None
        self.tile_id = -1
        self.prm = prm
        self.prm_position = 0
        self.stream = WordStream(bitstream)
        self.latents = []
        self.residuals = []

    def load(self, tile, tile_id, weight_words):
        self.tile = tile
        self.tile_id = tile_id
        self.gains = unpack_gains(weight_words)
        if not tile.reuse_weights:
            self.context_words = list(weight_words[:CONTEXT_WORDS])

    def next_param(self):
        if self.prm_position >= len(self.prm):
            raise ValueError(f"lane {self.index} ran out of parameter words")
        word = self.prm[self.prm_position]
        self.prm_position += 1
        return split_param(word)

    def bank_read(self, y, x):
        bank, word = bank_address(y, x)
        if self.written[bank][word] != self.tile_id:
            raise AssertionError(f"partition {self.index} read anchor ({y}, {x}) that this tile did not write")
        return self.banks[bank][word]

    def gather(self, y, x):
        return self.bank_read(y, x)

    def neighbor_word(self, y, x, west, east):
        tile = self.tile
        if y < 0 or y >= tile.rows:
            return 0
        if x == -1:
            return 0 if tile.west else west.gather(y, MAX_COLUMNS - 1)
        if x == MAX_COLUMNS:
            return 0 if tile.east else east.gather(y, 0)
        if x >= tile.cols:
            return 0
        return self.bank_read(y, x)

    def run_pass(self, pass_index, rows, west, east, step_index, errors):
        stream = self.stream
        stream.align()
        states = [stream.word() for _ in range(SUBSTREAMS)]
        weights = unpack_context(self.context_words)
        index = 0
        for y, x in pass_positions(self.tile, pass_index):
            if pass_index == NONANCHOR_PASS:
                addresses = [bank_address(y - 1, x), bank_address(y + 1, x), bank_address(y, x - 1), bank_address(y, x + 1)]
                assert len({bank for bank, _ in addresses}) == BANKS
                around = [unpack_anchor(self.neighbor_word(y + dy, x + dx, west, east))
                          for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1))]
            values = []
            for channel in range(CHANNELS):
                mean, klass = self.next_param()
                if pass_index == NONANCHOR_PASS:
                    neighbors = [around[n][channel] for n in range(4)]
                    mean, klass = context_outputs(weights[channel], neighbors, mean, klass)
                substream = index % SUBSTREAMS
                states[substream], residual = decode_symbol(states[substream], unpack_cdf_row(rows[klass]), stream)
                value = dequantize(residual, mean, self.gains[channel])
                values.append(value)
                self.latents.append(value)
                self.residuals.append(residual)
                index += 1
            if pass_index == ANCHOR_PASS:
                bank, word = bank_address(y, x)
                self.banks[bank][word] = pack_anchor(values)
                self.written[bank][word] = self.tile_id

        # Check the final states
        stream.align()
        if any(state != STATE_LOW for state in states) or stream.overrun:
            errors.append(StreamError(step_index, self.index, pass_index, states))


@dataclass
class DecodeResult:
    latents: list
    residuals: list
    errors: list
    words_used: list


def decode_case(words):
    """Decode every lane of a case from its words, tile step by tile step."""
    partitions = [PartitionModel(p, words.prm[p], words.bitstreams[p]) for p in range(PARTITIONS)]
    errors = []
    for step_index, step_words in enumerate(words.steps):
        tiles = [Tile.from_word(w) for w in step_words[:PARTITIONS]]
        count = step_words[PARTITIONS]
        segments = step_words[PARTITIONS + 1:PARTITIONS + 1 + count]
        check_step_segments(tiles, segments)

        for mask in segments:
            members = segment_members(mask)
            for p in members:
                partitions[p].load(tiles[p], step_index, words.weights[step_index][p])

            # Start each pass in all members together
            for pass_index in (ANCHOR_PASS, NONANCHOR_PASS):
                for p in members:
                    west = partitions[p - 1] if p - 1 in members else None
                    east = partitions[p + 1] if p + 1 in members else None
                    partitions[p].run_pass(pass_index, words.cdf_rows, west, east, step_index, errors)

    for p in partitions:
        if p.prm_position != len(p.prm):
            raise ValueError(f"lane {p.index} left {len(p.prm) - p.prm_position} parameter words")
    return DecodeResult(latents=[p.latents for p in partitions], residuals=[p.residuals for p in partitions],
                        errors=errors, words_used=[p.stream.position for p in partitions])


# Case files

GENERATED_LINE = "// generated by model/gen_cases.py, do not edit"


def _write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(GENERATED_LINE + "\n")
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_case(folder, words, latents):
    os.makedirs(folder, exist_ok=True)

    meta = [len(words.steps), words.flags]
    for lane in range(PARTITIONS):
        meta += [len(words.prm[lane]), len(words.bitstreams[lane]), len(latents[lane])]
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.write(GENERATED_LINE + "\n")
        for value in meta:
            handle.write(f"{value:08x}\n")
        handle.write(f"{words.class_mask:016x}\n")

    _write_hex(os.path.join(folder, "cdf.hex"), words.cdf_rows, 64)
    _write_hex(os.path.join(folder, "steps.hex"), [w for step in words.steps for w in step], 8)
    _write_hex(os.path.join(folder, "weights.hex"),
               [w for step in words.weights for partition in step for w in partition], 8)
    for lane in range(PARTITIONS):
        _write_hex(os.path.join(folder, f"prm_{lane}.hex"), words.prm[lane], 4)
        _write_hex(os.path.join(folder, f"bs_{lane}.hex"), words.bitstreams[lane], 8)
        _write_hex(os.path.join(folder, f"lat_{lane}.hex"), latents[lane], 2)


def read_case(folder):
    """Read a case folder back into its words and its expected latents."""
    meta = read_hex(os.path.join(folder, "meta.hex"))
    step_count, flags = meta[0], meta[1]
    counts = [meta[2 + 3 * lane:5 + 3 * lane] for lane in range(PARTITIONS)]
    step_words = read_hex(os.path.join(folder, "steps.hex"))
    weight_words = read_hex(os.path.join(folder, "weights.hex"))
    if len(step_words) != STEP_WORDS * step_count or len(weight_words) != WEIGHT_WORDS * PARTITIONS * step_count:
        raise ValueError(f"{folder}: step or weight file does not match {step_count} steps")

    steps = [step_words[STEP_WORDS * s:STEP_WORDS * (s + 1)] for s in range(step_count)]
    weights = [[weight_words[WEIGHT_WORDS * (PARTITIONS * s + p):WEIGHT_WORDS * (PARTITIONS * s + p + 1)]
                for p in range(PARTITIONS)] for s in range(step_count)]
    rows = read_hex(os.path.join(folder, "cdf.hex"))
    prm, bitstreams, latents = [], [], []
    for lane in range(PARTITIONS):
        prm.append(read_hex(os.path.join(folder, f"prm_{lane}.hex")))
        bitstreams.append(read_hex(os.path.join(folder, f"bs_{lane}.hex")))
        latents.append([signed(v, 8) for v in read_hex(os.path.join(folder, f"lat_{lane}.hex"))])
        if [len(prm[lane]), len(bitstreams[lane]), len(latents[lane])] != counts[lane]:
            raise ValueError(f"{folder}: lane {lane} file lengths differ from meta.hex")
    words = CaseWords(flags=flags, steps=steps, weights=weights, cdf_rows=rows, prm=prm,
                      bitstreams=bitstreams, class_mask=meta[26])
    return words, latents
