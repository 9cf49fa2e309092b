# ============================================================================
# mdet_model.py : bit-exact reference model of Macerata-MDET
# ============================================================================
"""Bit-exact reference model of the Macerata-MDET detector.

The model follows the interface specification: number formats (section 3),
beat formats (section 4), detection (section 6), framing (section 7) and
registers (section 9). It uses the Python standard library only.

Main entry points:
    detect(r, y, mod)                  -> Detection (levels, final list)
    llrs(final, mod, scale, clip)      -> list of 24 LLRs
    output_beat(llrs, tag)             -> 160-bit integer
    Stream().run(beats)                -> expected output beats and counters
"""

import math
import random

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

K_BEST       = 12
LEVELS       = 8
R_BITS       = 12
Y_BITS       = 14
DIST_MAX     = 65535
LLR_COUNT    = 24
SCALE_RESET  = 0x08
CLIP_RESET   = 0x1F

MOD_QPSK     = 0
MOD_QAM16    = 1
MOD_QAM64    = 2
MOD_RESERVED = 3

LEVEL_SIZE   = {MOD_QPSK: 2, MOD_QAM16: 4, MOD_QAM64: 8}
SYMBOL_BITS  = {MOD_QPSK: 1, MOD_QAM16: 2, MOD_QAM64: 3}

# bits (b0, b2, b4) of each symbol index, interface specification section 5
PAM_BITS = {
    MOD_QPSK:  [(1,), (0,)],
    MOD_QAM16: [(1, 1), (1, 0), (0, 0), (0, 1)],
    MOD_QAM64: [(1, 1, 1), (1, 1, 0), (1, 0, 0), (1, 0, 1),
                (0, 0, 1), (0, 0, 0), (0, 1, 0), (0, 1, 1)],
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_up(numerator, shift):
    return (numerator + (1 << (shift - 1))) >> shift


def pam_value(symbol, mod):
    return 2 * symbol - (LEVEL_SIZE[mod] - 1)


# ----------------------------------------------------------------------------
# Detection
# ----------------------------------------------------------------------------

class Survivor:
    __slots__ = ("dist", "parent", "symbol", "path", "residual")

    def __init__(self, dist, parent, symbol, path, residual):
        self.dist = dist
        self.parent = parent
        self.symbol = symbol
        self.path = path
        self.residual = residual

    def key(self):
        return (self.dist, self.parent, self.symbol)


class Detection:
    def __init__(self, levels, final):
        self.levels = levels
        self.final = final


def child_metric(residual, diagonal, value, dist):
    error = residual - diagonal * value
    increment = round_half_up(error * error, 10)
    return min(DIST_MAX, dist + increment)


def children(parent, index, level, r, mod):
    """Children of one parent at `level`, in (distance, symbol) order."""
    result = []
    for symbol in range(LEVEL_SIZE[mod]):
        value = pam_value(symbol, mod)
        dist = child_metric(parent.residual[level], r[level][level], value, parent.dist)
        residual = list(parent.residual)
        for k in range(level):
            residual[k] = parent.residual[k] - r[k][level] * value
        path = list(parent.path)
        path[level] = symbol
        result.append(Survivor(dist, index, symbol, path, residual))
    result.sort(key=lambda child: (child.dist, child.symbol))
    return result


def detect(r, y, mod):
    """K-best search. r[i][j] signed 12-bit (i <= j), y signed 14-bit."""
    root = Survivor(0, 0, 0, [0] * LEVELS, list(y))
    parents = [root]
    levels = []
    for level in range(LEVELS - 1, -1, -1):
        candidates = []
        for index, parent in enumerate(parents):
            candidates.extend(children(parent, index, level, r, mod))
        candidates.sort(key=Survivor.key)
        parents = candidates[:K_BEST]
        levels.append(parents)
    return Detection(levels, parents)


# ----------------------------------------------------------------------------
# LLRs
# ----------------------------------------------------------------------------

def candidate_bits(path, mod):
    """Bit values of one candidate in LLR order (stream k, bit b)."""
    per_symbol = 2 * SYMBOL_BITS[mod]
    bits = []
    for stream in range(4):
        in_phase = PAM_BITS[mod][path[stream]]
        quadrature = PAM_BITS[mod][path[stream + 4]]
        for bit in range(per_symbol):
            part = in_phase if bit % 2 == 0 else quadrature
            bits.append(part[bit // 2])
    return bits


def llrs(final, mod, scale=SCALE_RESET, clip=CLIP_RESET):
    count = 4 * 2 * SYMBOL_BITS[mod]
    least = [[None, None] for _ in range(count)]
    for candidate in final:
        for index, bit in enumerate(candidate_bits(candidate.path, mod)):
            if least[index][bit] is None or candidate.dist < least[index][bit]:
                least[index][bit] = candidate.dist
    result = []
    for zero, one in least:
        if one is None:
            result.append(clip)
        elif zero is None:
            result.append(-clip)
        else:
            scaled = round_half_up((one - zero) * scale, 8)
            result.append(max(-clip, min(clip, scaled)))
    return result + [0] * (LLR_COUNT - count)


def output_beat(values, tag):
    beat = tag << 144
    for index, value in enumerate(values):
        beat |= (value & 0x3F) << (6 * index)
    return beat


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def r_field(row, column):
    return column * (column + 1) // 2 + row


def header_beat(count, mod, filler=0):
    return (filler << 6) | ((mod & 3) << 4) | (count & 15)


def r_beats(r, reciprocals=None, filler=0):
    fields = [0] * 50
    for column in range(LEVELS):
        for row in range(column + 1):
            fields[r_field(row, column)] = r[row][column] & 0xFFF
    if reciprocals:
        for level in range(LEVELS):
            fields[36 + level] = reciprocals[level] & 0xFFF
    beats = []
    for beat_index in range(5):
        beat = filler << 120
        for slot in range(10):
            beat |= fields[10 * beat_index + slot] << (12 * slot)
        beats.append(beat)
    return beats


def parse_r(beats):
    fields = []
    for beat in beats:
        for slot in range(10):
            fields.append((beat >> (12 * slot)) & 0xFFF)
    r = [[0] * LEVELS for _ in range(LEVELS)]
    for column in range(LEVELS):
        for row in range(column + 1):
            r[row][column] = signed(fields[r_field(row, column)], R_BITS)
    return r


def vector_beat(y, tag):
    beat = tag << 112
    for k, value in enumerate(y):
        beat |= (value & 0x3FFF) << (14 * k)
    return beat


def parse_vector(beat):
    y = [signed(beat >> (14 * k), Y_BITS) for k in range(LEVELS)]
    return y, (beat >> 112) & 0xFFFF


# ----------------------------------------------------------------------------
# Stream and framing
# ----------------------------------------------------------------------------

KIND_HEADER  = 0
KIND_R       = 1
KIND_VECTOR  = 2
KIND_DROPPED = 3


class Stream:
    """Framing of the input stream, section 7 of the interface specification.

    run() takes beats (integers) from a core reset onwards and returns, for
    each beat, its kind, and the expected output beats in order.
    """

    def __init__(self, scale=SCALE_RESET, clip=CLIP_RESET):
        self.scale = scale
        self.clip = clip
        self.reset()

    def reset(self):
        self.expect = "header"
        self.left = 0
        self.mod = 0
        self.r_beats = []
        self.r = None
        self.framing = False
        self.batches = 0
        self.mod_errors = 0

    def beat(self, beat):
        """Returns (kind, output beat or None)."""
        if self.framing:
            return KIND_DROPPED, None
        if self.expect == "header":
            count = beat & 15
            mod = (beat >> 4) & 3
            if count == 0 or count > K_BEST:
                self.framing = True
                return KIND_DROPPED, None
            if mod == MOD_RESERVED:
                self.mod_errors += 1
                self.expect = "drop"
                self.left = 5 + count
                return KIND_DROPPED, None
            self.batches += 1
            self.mod = mod
            self.left = count
            self.r_beats = []
            self.expect = "r"
            return KIND_HEADER, None
        if self.expect == "drop":
            self.left -= 1
            if self.left == 0:
                self.expect = "header"
            return KIND_DROPPED, None
        if self.expect == "r":
            self.r_beats.append(beat)
            if len(self.r_beats) == 5:
                self.r = parse_r(self.r_beats)
                self.expect = "vector"
            return KIND_R, None
        y, tag = parse_vector(beat)
        found = detect(self.r, y, self.mod)
        values = llrs(found.final, self.mod, self.scale, self.clip)
        self.left -= 1
        if self.left == 0:
            self.expect = "header"
        return KIND_VECTOR, output_beat(values, tag)


# ----------------------------------------------------------------------------
# Channel generator
# ----------------------------------------------------------------------------

def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def real_channel(rng):
    """Random 4x4 complex Rayleigh channel in real-valued form (8x8)."""
    h = [[complex(rng.gauss(0, math.sqrt(0.5)), rng.gauss(0, math.sqrt(0.5)))
          for _ in range(4)] for _ in range(4)]
    real = [[0.0] * 8 for _ in range(8)]
    for i in range(4):
        for j in range(4):
            real[i][j] = h[i][j].real
            real[i][j + 4] = -h[i][j].imag
            real[i + 4][j] = h[i][j].imag
            real[i + 4][j + 4] = h[i][j].real
    return real


def qr_upper(matrix):
    """R of a QR decomposition (modified Gram-Schmidt), positive diagonal."""
    size = len(matrix)
    columns = [[matrix[i][j] for i in range(size)] for j in range(size)]
    r = [[0.0] * size for _ in range(size)]
    basis = []
    for j in range(size):
        vector = list(columns[j])
        for i, q in enumerate(basis):
            r[i][j] = sum(q[k] * columns[j][k] for k in range(size))
            vector = [vector[k] - r[i][j] * q[k] for k in range(size)]
        norm = math.sqrt(sum(value * value for value in vector))
        r[j][j] = norm
        basis.append([value / norm for value in vector])
    return r


def channel_r(rng, mod, scale_bits=9):
    """Quantized R (12-bit, LSB 2^-9) with the constellation folded in."""
    size = LEVEL_SIZE[mod]
    normal = 1.0 / math.sqrt(2.0 * (size * size - 1) / 3.0)
    r_float = qr_upper(real_channel(rng))
    r = [[0] * LEVELS for _ in range(LEVELS)]
    for i in range(LEVELS):
        for j in range(i, LEVELS):
            r[i][j] = saturate(round(r_float[i][j] * normal * (1 << scale_bits)), R_BITS)
    return r


def reciprocals(r):
    result = []
    for level in range(LEVELS):
        diagonal = r[level][level]
        value = 0 if diagonal == 0 else round((1 << 18) / diagonal)
        result.append(saturate(value, R_BITS))
    return result


def receive(rng, r, mod, sigma):
    size = LEVEL_SIZE[mod]
    symbols = [rng.randrange(size) for _ in range(LEVELS)]
    y = []
    for k in range(LEVELS):
        clean = sum(r[k][j] * pam_value(symbols[j], mod) for j in range(k, LEVELS))
        noisy = clean + rng.gauss(0, sigma * 512)
        y.append(saturate(round(noisy), Y_BITS))
    return y, symbols
