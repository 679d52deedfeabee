from dataclasses import dataclass, field
from fractions import Fraction

FP32_MAX = 0x7F7FFFFF
BF16_MAX = 0x7F7F
ID_VALUE = 0x47454D56


# FLOATING POINT

def exponent_of(magnitude):
    """Largest e with 2**e <= magnitude, for a positive Fraction."""
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    elif Fraction(2) ** (e + 1) <= magnitude:
        e += 1
    return e


def round_nearest_even(value):
    """Round a non-negative Fraction to an integer, ties to even."""
    whole, rest = divmod(value.numerator, value.denominator)
    twice = 2 * rest
    if twice > value.denominator or (twice == value.denominator and whole & 1):
        whole += 1
    return whole


def round_float(x, significand_bits, width):
    """Round an exact value to a float of 8 exponent bits.

    The exponent is unbounded while rounding. Magnitudes below 2**-126
    flush to +0 and those of 2**128 or more saturate to the largest finite
    value of the sign.
    """
    x = Fraction(x)
    if x == 0:
        return 0
    sign = 1 if x < 0 else 0
    magnitude = -x if sign else x
    exponent = exponent_of(magnitude)
    fraction_bits = significand_bits - 1
    significand = round_nearest_even(magnitude * Fraction(2) ** (fraction_bits - exponent))
    if significand == 1 << significand_bits:
        significand >>= 1
        exponent += 1
    sign_bit = sign << (width - 1)
    if exponent < -126:
        return 0
    if exponent >= 128:
        largest = (254 << fraction_bits) | ((1 << fraction_bits) - 1)
        return sign_bit | largest
    return sign_bit | ((exponent + 127) << fraction_bits) | (significand - (1 << fraction_bits))


def r32(x):
    return round_float(x, 24, 32)


def decode_fp32(bits):
    """Exact value of an FP32 pattern; exponent field 0 reads as zero."""
    exponent_field = (bits >> 23) & 0xFF
    if exponent_field == 0:
        return Fraction(0)
    significand = (1 << 23) | (bits & 0x7FFFFF)
    value = Fraction(significand) * Fraction(2) ** (exponent_field - 127 - 23)
    return -value if bits >> 31 & 1 else value


def decode_bf16(bits):
    return decode_fp32((bits & 0xFFFF) << 16)


def r16(fp32_bits):
    """Round an FP32 pattern to BF16."""
    return round_float(decode_fp32(fp32_bits), 8, 16)


def window_sum(partials):
    """Four-operand sum with one rounding of a truncated 26-bit window."""
    operands = []
    for bits in partials:
        exponent_field = (bits >> 23) & 0xFF
        if exponent_field == 0:
            continue
        significand = (1 << 23) | (bits & 0x7FFFFF)
        operands.append((bits >> 31 & 1, exponent_field, significand))
    if not operands:
        return 0
    emax = max(e for _, e, _ in operands)
    total = 0
    for sign, exponent_field, significand in operands:
        aligned = (significand << 26) >> (emax - exponent_field)
        total += -aligned if sign else aligned
    return r32(Fraction(total) * Fraction(2) ** (emax - 127 - 23 - 26))


# INTEGER PART

def group_sums(codes, activations):
    """acc and asum of one group, exactly."""
    acc = sum(q * a for q, a in zip(codes, activations))
    asum = sum(activations)
    return acc, asum


def word_dot_by_tables(codes, activations):
    """Dot product of one 8-code word formed from the two subset-sum tables."""
    table_a = [sum(activations[c] for c in range(4) if m >> c & 1) for m in range(16)]
    table_b = [sum(activations[4 + c] for c in range(4) if m >> c & 1) for m in range(16)]
    total = 0
    for plane in range(4):
        index_a = sum(((codes[c] >> plane) & 1) << c for c in range(4))
        index_b = sum(((codes[4 + c] >> plane) & 1) << c for c in range(4))
        total += (table_a[index_a] + table_b[index_b]) << plane
    return total, table_a[15] + table_b[15]


# PROJECTION

@dataclass
class Projection:
    k: int
    n: int
    tokens: int
    codes: list             # codes[row][k], 0 to 15
    scales: list            # scales[row][k // 64], BF16 pattern
    zero_points: list       # zero_points[row][k // 64], 0 to 15
    activations: list      # activations[token][k], -128 to 127
    token_scales: list      # FP32 pattern per token
    scale_junk: list = field(default_factory=list)   # bits 31:20 of each scale word, ignored

    @property
    def groups_per_bank(self):
        return self.k // 256

    @property
    def tiles_per_half(self):
        return 8192 // self.k

    def half_loads(self):
        """Tile counts of the half-loads, in order."""
        tiles = self.n // 8
        per_half = self.tiles_per_half
        counts = []
        while tiles > 0:
            counts.append(min(per_half, tiles))
            tiles -= counts[-1]
        return counts

    def weight_beats(self, tiles):
        return tiles * self.k // 64

    def scale_beats(self, tiles):
        return -(-tiles * self.k // 512)


def bank_partial(p, row, token, bank):
    """Row partial of one bank: accumulated group products as FP32."""
    quarter = p.k // 4
    partial = None
    for group in range(p.groups_per_bank):
        start = bank * quarter + 64 * group
        acc, asum = group_sums(p.codes[row][start:start + 64], p.activations[token][start:start + 64])
        global_group = start // 64
        v = acc - p.zero_points[row][global_group] * asum
        product = r32(decode_bf16(p.scales[row][global_group]) * v)
        if partial is None:
            partial = product
        else:
            partial = r32(decode_fp32(partial) + decode_fp32(product))
    return partial


def row_result(p, row, token):
    partials = [bank_partial(p, row, token, bank) for bank in range(4)]
    s = window_sum(partials)
    y = r32(decode_fp32(s) * decode_fp32(p.token_scales[token]))
    return r16(y)


def results(p):
    """BF16 result of every token and row: results[token][row]."""
    return [[row_result(p, row, token) for row in range(p.n)] for token in range(p.tokens)]


# PORT ENCODING

def config_words(p):
    return [p.k // 256 - 1, p.n // 8 - 1, p.tokens - 1]


def activation_beats(p, token):
    beats = []
    for word in range(p.k // 8):
        value = 0
        for c in range(8):
            value |= (p.activations[token][8 * word + c] & 0xFF) << (8 * c)
        beats.append(value)
    return beats


def scale_word(p, row, global_group):
    junk = p.scale_junk[row][global_group] if p.scale_junk else 0
    return (junk << 20) | (p.zero_points[row][global_group] << 16) | p.scales[row][global_group]


def fill_beats(p, padding=None):
    """Weight and scale beats per half-load and bank, in the fill layout.

    Returns a list over half-loads of (weight, scale), each a list over
    banks of beat lists indexed by fill_addr. padding(bank, half, word)
    gives the unused words of a half-used scale beat.
    """
    quarter = p.k // 4
    words_per_tile = p.k // 32
    groups = p.groups_per_bank
    layout = []
    first_tile = 0
    for half, tiles in enumerate(p.half_loads()):
        weight = []
        scale = []
        for bank in range(4):
            words = []
            for tile in range(tiles):
                rows = [p.codes[8 * (first_tile + tile) + r] for r in range(8)]
                for j in range(words_per_tile):
                    value = 0
                    for r in range(8):
                        for c in range(8):
                            value |= rows[r][bank * quarter + 8 * j + c] << (32 * r + 4 * c)
                    words.append(value)
            weight.append([words[2 * b] | (words[2 * b + 1] << 256) for b in range(len(words) // 2)])

            scale_words = []
            for tile in range(tiles):
                for group in range(groups):
                    global_group = (bank * quarter + 64 * group) // 64
                    for r in range(8):
                        scale_words.append(scale_word(p, 8 * (first_tile + tile) + r, global_group))
            used = len(scale_words)
            beat_count = p.scale_beats(tiles)
            for index in range(used, 16 * beat_count):
                scale_words.append(padding(bank, half, index) if padding else 0)
            beats = []
            for b in range(beat_count):
                value = 0
                for i in range(16):
                    value |= scale_words[16 * b + i] << (32 * i)
                beats.append(value)
            scale.append(beats)
        layout.append((weight, scale))
        first_tile += tiles
    return layout


def result_beats(p, y):
    """res_ beats in output order, with the last flag."""
    beats = []
    first_tile = 0
    for tiles in p.half_loads():
        for token in range(p.tokens):
            for tile in range(first_tile, first_tile + tiles):
                for pair in range(4):
                    row = 8 * tile + 2 * pair
                    beats.append(y[token][row] | (y[token][row + 1] << 16))
        first_tile += tiles
    return beats
