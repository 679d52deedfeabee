import random
from fractions import Fraction

import pytest

import gemv_model as model

TWO = Fraction(2)


# R32
R32_CASES = [
    ("exact one", Fraction(1), 0x3F800000),
    ("zero", Fraction(0), 0x00000000),
    ("tie down to even", 1 + TWO ** -24, 0x3F800000),
    ("tie up to even", 1 + 3 * TWO ** -24, 0x3F800002),
    ("above tie", 1 + TWO ** -24 + TWO ** -60, 0x3F800001),
    ("negative tie", -(1 + 3 * TWO ** -24), 0xBF800002),
    ("carry into exponent", 2 - TWO ** -25, 0x40000000),
    ("largest finite", (2 - TWO ** -23) * TWO ** 127, 0x7F7FFFFF),
    ("rounds to 2^128", (2 - TWO ** -24) * TWO ** 127, 0x7F7FFFFF),
    ("saturate positive", TWO ** 200, 0x7F7FFFFF),
    ("saturate negative", -(TWO ** 128), 0xFF7FFFFF),
    ("smallest normal", TWO ** -126, 0x00800000),
    ("rounds up to normal", (1 - TWO ** -25) * TWO ** -126, 0x00800000),
    ("flush positive", TWO ** -127, 0x00000000),
    ("flush negative to +0", -(TWO ** -127) * 3 / 2, 0x00000000),
    ("integer product", Fraction(244800) * TWO ** -4, 0x466F1000),
]


@pytest.mark.parametrize("name,value,expected", R32_CASES, ids=[c[0] for c in R32_CASES])
def test_r32(name, value, expected):
    assert model.r32(value) == expected


# R16
R16_CASES = [
    ("exact", 0x3F800000, 0x3F80),
    ("tie down to even", 0x3F808000, 0x3F80),
    ("tie up to even", 0x3F818000, 0x3F82),
    ("above tie", 0x3F808001, 0x3F81),
    ("saturate positive", 0x7F7FFFFF, 0x7F7F),
    ("saturate negative", 0xFF7FFFFF, 0xFF7F),
    ("largest below saturation", 0x7F7F7FFF, 0x7F7F),
    ("positive zero", 0x00000000, 0x0000),
    ("smallest normal", 0x00800000, 0x0080),
    ("carry into exponent", 0x3FFFC000, 0x4000),
]


@pytest.mark.parametrize("name,bits,expected", R16_CASES, ids=[c[0] for c in R16_CASES])
def test_r16(name, bits, expected):
    assert model.r16(bits) == expected


# DECODING
DECODE_CASES = [
    ("fp32 denormal flushed", model.decode_fp32, 0x00000001, Fraction(0)),
    ("fp32 negative zero", model.decode_fp32, 0x80400000, Fraction(0)),
    ("fp32 exponent 255 ordinary", model.decode_fp32, 0x7F800000, TWO ** 128),
    ("fp32 exponent 255 fraction", model.decode_fp32, 0xFFC00000, -(TWO ** 128) * 3 / 2),
    ("bf16 denormal flushed", model.decode_bf16, 0x007F, Fraction(0)),
    ("bf16 value", model.decode_bf16, 0x3C20, TWO ** -7 * 5 / 4),
    ("bf16 exponent 255", model.decode_bf16, 0xFF80, -(TWO ** 128)),
]


@pytest.mark.parametrize("name,decode,bits,expected", DECODE_CASES, ids=[c[0] for c in DECODE_CASES])
def test_decode(name, decode, bits, expected):
    assert decode(bits) == expected


# WINDOWED SUM
WINDOW_CASES = [
    ("all zero", [0, 0, 0, 0], 0x00000000),
    ("zeros left out", [0x3F800000, 0x80000000, 0x00000001, 0], 0x3F800000),
    ("exact cancellation", [0x4121F5C3, 0xC121F5C3, 0, 0], 0x00000000),
    ("cancellation of all four", [0x3F800000, 0xBF800000, 0x40000000, 0xC0000000], 0x00000000),
    ("partial cancellation", [0x3F800001, 0xBF800000, 0, 0], 0x34000000),
    # 1 - 2^-25 is a tie once 2^-60 falls out of the window, so it rounds to even
    ("truncated operand makes a tie", [0x3F800000, 0xB3000000, 0xA1800000, 0], 0x3F800000),
    # the magnitude of -1.5 window units truncates to -1, not -2
    ("magnitude truncation", [0x3F800000, 0xB2FFFFFF, 0xA7400000, 0], 0x3F800000),
    ("saturation", [0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF], 0x7F7FFFFF),
    ("negative saturation", [0xFF7FFFFF, 0xFF000000, 0, 0], 0xFF7FFFFF),
    ("flush of the sum", [0x00800001, 0x80800000, 0, 0], 0x00000000),
    ("single operand", [0, 0, 0xC0490FDB, 0], 0xC0490FDB),
]


@pytest.mark.parametrize("name,partials,expected", WINDOW_CASES, ids=[c[0] for c in WINDOW_CASES])
def test_window_sum(name, partials, expected):
    assert model.window_sum(partials) == expected


def test_window_sum_differs_from_exact_sum():
    partials = [0x3F800000, 0xB2FFFFFF, 0xA7400000, 0]
    exact = model.r32(sum(model.decode_fp32(p) for p in partials))
    assert exact == 0x3F7FFFFF
    assert model.window_sum(partials) != exact


# INTEGER PART
INTEGER_CASES = [
    ("largest product sum", [15] * 64, [127] * 64, 0, 121920),
    ("smallest product sum", [15] * 64, [-128] * 64, 0, -122880),
    ("zero point of all codes", [15] * 64, [-128] * 64, 15, 0),
    ("zero codes", [0] * 64, [-128] * 64, 15, 122880),
    ("mixed", [1, 2] * 32, [3, -4] * 32, 2, -96),
]


@pytest.mark.parametrize("name,codes,activations,zero_point,expected", INTEGER_CASES,
                         ids=[c[0] for c in INTEGER_CASES])
def test_group_value(name, codes, activations, zero_point, expected):
    acc, asum = model.group_sums(codes, activations)
    assert acc - zero_point * asum == expected


def test_tables_match_direct_sum():
    rng = random.Random(3)
    for _ in range(2000):
        codes = [rng.randint(0, 15) for _ in range(8)]
        activations = [rng.randint(-128, 127) for _ in range(8)]
        dot, asum = model.word_dot_by_tables(codes, activations)
        assert (dot, asum) == model.group_sums(codes, activations)


# PROJECTION
def uniform_projection(k, code, zero_point, activation, scale, token_scale):
    n = 8
    return model.Projection(
        k, n, 1,
        [[code] * k for _ in range(n)],
        [[scale] * (k // 64) for _ in range(n)],
        [[zero_point] * (k // 64) for _ in range(n)],
        [[activation] * k],
        [token_scale])


PROJECTION_CASES = [
    # v = 64 per group, 4 groups of 64 summed to 256
    ("unit", uniform_projection(256, 9, 8, 1, 0x3F80, 0x3F800000), 0x4380),
    # 16 groups of -64 * 0.5 in every bank, times 2^-6
    ("negative", uniform_projection(4096, 7, 8, 1, 0x3F00, 0x3C800000), 0xC200),
    ("flushed token scale", uniform_projection(256, 9, 8, 1, 0x3F80, 0x00400000), 0x0000),
    ("saturated result", uniform_projection(256, 15, 0, 127, 0x7F00, 0x7F000000), 0x7F7F),
    ("flushed group scale", uniform_projection(512, 9, 8, 1, 0x0040, 0x3F800000), 0x0000),
]


@pytest.mark.parametrize("name,projection,expected", PROJECTION_CASES, ids=[c[0] for c in PROJECTION_CASES])
def test_projection(name, projection, expected):
    assert model.results(projection) == [[expected] * 8]


def test_group_accumulation_rounds_each_step():
    # 1 + 2^-24 + 2^-24 is 1 + 2^-23 exactly, but each addition is a tie to 1
    projection = uniform_projection(768, 0, 0, 0, 0x3F80, 0x3F800000)
    for group in range(3):
        projection.codes[0][64 * group] = 1
        projection.activations[0][64 * group] = 1
    projection.scales[0][1] = 0x3380
    projection.scales[0][2] = 0x3380
    assert model.bank_partial(projection, 0, 0, 0) == 0x3F800000


# FILL LAYOUT
def test_fill_layout_positions():
    rng = random.Random(5)
    k, n = 2304, 32
    projection = model.Projection(
        k, n, 1,
        [[rng.randint(0, 15) for _ in range(k)] for _ in range(n)],
        [[rng.getrandbits(16) for _ in range(k // 64)] for _ in range(n)],
        [[rng.randint(0, 15) for _ in range(k // 64)] for _ in range(n)],
        [[0] * k], [0x3F800000])
    assert projection.half_loads() == [3, 1]
    layout = model.fill_beats(projection)
    weight, scale = layout[1]
    assert [len(beats) for beats in weight] == [36] * 4
    assert [len(beats) for beats in scale] == [5] * 4

    bank, b, half_word, r, c = 2, 7, 1, 5, 3
    word = 2 * b + half_word
    tile = word // (k // 32)
    j = word % (k // 32)
    position = bank * k // 4 + 8 * j + c
    code = (weight[bank][b] >> (256 * half_word + 32 * r + 4 * c)) & 0xF
    assert code == projection.codes[8 * (3 + tile) + r][position]

    s = 16 * 2 + 9
    group_count = k // 256
    tile, rest = divmod(s, group_count * 8)
    group, r = divmod(rest, 8)
    global_group = (bank * k // 4 + 64 * group) // 64
    scale_bits = (scale[bank][2] >> (32 * 9)) & 0xFFFFFFFF
    row = 8 * (3 + tile) + r
    assert scale_bits == (projection.zero_points[row][global_group] << 16) | projection.scales[row][global_group]
