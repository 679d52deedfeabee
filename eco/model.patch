--- a/model/gemv_model.py
+++ b/model/gemv_model.py
@@ -1,4 +1,4 @@
-from dataclasses import dataclass, field
+from dataclasses import dataclass
 from fractions import Fraction
 
 FP32_MAX = 0x7F7FFFFF
@@ -96,6 +96,23 @@
     return r32(Fraction(total) * Fraction(2) ** (emax - 127 - 23 - 26))
 
 
+def window_round(values):
+    """Sum of exact values with one rounding, each truncated to the window of the largest.
+
+    The unit is 2**(E - 49), with E the exponent of the largest operand's
+    leading bit, which for FP32 operands is the window of window_sum.
+    """
+    operands = [Fraction(v) for v in values if v != 0]
+    if not operands:
+        return 0
+    unit = Fraction(2) ** (max(exponent_of(abs(v)) for v in operands) - 49)
+    total = 0
+    for value in operands:
+        units = abs(value) // unit
+        total += -units if value < 0 else units
+    return r32(total * unit)
+
+
 # INTEGER PART
 
 def group_sums(codes, activations):
@@ -117,6 +134,17 @@
     return total, table_a[15] + table_b[15]
 
 
+def super_block_sums(codes, activations, group_scales, group_mins):
+    """S1 and S2 of one row and super-block, exactly."""
+    s1 = 0
+    s2 = 0
+    for group in range(8):
+        dot, asum = group_sums(codes[32 * group:32 * group + 32], activations[32 * group:32 * group + 32])
+        s1 += group_scales[group] * dot
+        s2 += group_mins[group] * asum
+    return s1, s2
+
+
 # PROJECTION
 
 @dataclass
@@ -125,11 +153,16 @@
     n: int
     tokens: int
     codes: list             # codes[row][k], 0 to 15
-    scales: list            # scales[row][k // 64], BF16 pattern
-    zero_points: list       # zero_points[row][k // 64], 0 to 15
+    super_scales: list      # super_scales[row][k // 256], BF16 pattern of d
+    super_mins: list        # super_mins[row][k // 256], BF16 pattern of dmin
+    group_scales: list      # group_scales[row][k // 32], sc from 0 to 63
+    group_mins: list        # group_mins[row][k // 32], m from 0 to 63
     activations: list      # activations[token][k], -128 to 127
     token_scales: list      # FP32 pattern per token
-    scale_junk: list = field(default_factory=list)   # bits 31:20 of each scale word, ignored
+
+    def __post_init__(self):
+        if self.k % 1024 or not 1024 <= self.k <= 4096:
+            raise ValueError(f"K = {self.k} does not give each bank whole super-blocks")
 
     @property
     def groups_per_bank(self):
@@ -156,20 +189,20 @@
         return -(-tiles * self.k // 512)
 
 
+def accumulate(partial, d, s1, dmin, s2):
+    """partial + d x S1 - dmin x S2 with one rounding, on bit patterns."""
+    return window_round([decode_fp32(partial), decode_bf16(d) * s1, -(decode_bf16(dmin) * s2)])
+
+
 def bank_partial(p, row, token, bank):
-    """Row partial of one bank: accumulated group products as FP32."""
-    quarter = p.k // 4
-    partial = None
-    for group in range(p.groups_per_bank):
-        start = bank * quarter + 64 * group
-        acc, asum = group_sums(p.codes[row][start:start + 64], p.activations[token][start:start + 64])
-        global_group = start // 64
-        v = acc - p.zero_points[row][global_group] * asum
-        product = r32(decode_bf16(p.scales[row][global_group]) * v)
-        if partial is None:
-            partial = product
-        else:
-            partial = r32(decode_fp32(partial) + decode_fp32(product))
+    """Row partial of one bank: its super-blocks accumulated in order from +0."""
+    partial = 0
+    for block in range(p.k // 1024):
+        start = bank * p.k // 4 + 256 * block
+        s1, s2 = super_block_sums(p.codes[row][start:start + 256], p.activations[token][start:start + 256],
+                                  p.group_scales[row][start // 32:start // 32 + 8],
+                                  p.group_mins[row][start // 32:start // 32 + 8])
+        partial = accumulate(partial, p.super_scales[row][start // 256], s1, p.super_mins[row][start // 256], s2)
     return partial
 
 
@@ -202,8 +235,16 @@
 
 
 def scale_word(p, row, global_group):
-    junk = p.scale_junk[row][global_group] if p.scale_junk else 0
-    return (junk << 20) | (p.zero_points[row][global_group] << 16) | p.scales[row][global_group]
+    """Word global_group % 4 of the row's super-block, {dmin, d} or a third of the (sc, m) pairs."""
+    block, index = divmod(global_group, 4)
+    if index == 0:
+        return (p.super_mins[row][block] << 16) | p.super_scales[row][block]
+    pairs = 0
+    for group in range(8):
+        sc = p.group_scales[row][8 * block + group]
+        m = p.group_mins[row][8 * block + group]
+        pairs |= (sc | (m << 6)) << (12 * group)
+    return (pairs >> (32 * (index - 1))) & 0xFFFFFFFF
 
 
 def fill_beats(p, padding=None):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,85 +21,70 @@
     return clip(round(rng.gauss(0, 40)), -128, 127)
 
 
-def realistic_scale(rng):
-    exponent_field = rng.randint(127 - 8, 127 - 5)
-    return (exponent_field << 7) | rng.getrandbits(7)
-
-
 def realistic_token_scale(rng):
     exponent_field = rng.randint(127 - 7, 127 - 5)
     return (exponent_field << 23) | rng.getrandbits(23)
 
 
+def bf16(rng, exponent_low, exponent_high, signed=False):
+    sign = rng.getrandbits(1) << 15 if signed else 0
+    return sign | (rng.randint(exponent_low, exponent_high) << 7) | rng.getrandbits(7)
+
+
 def realistic_row(rng, k):
-    zero_points = [rng.randint(5, 10) for _ in range(k // 64)]
-    codes = [clip(round(zero_points[i // 64] + rng.gauss(0, 3)), 0, 15) for i in range(k)]
-    scales = [realistic_scale(rng) for _ in range(k // 64)]
-    return codes, scales, zero_points
+    blocks = k // 256
+    codes = [clip(round(8 + rng.gauss(0, 3)), 0, 15) for _ in range(k)]
+    d = [bf16(rng, 127 - 12, 127 - 9) for _ in range(blocks)]
+    dmin = [bf16(rng, 127 - 12, 127 - 9) for _ in range(blocks)]
+    sc = [rng.randint(16, 63) for _ in range(k // 32)]
+    m = [rng.randint(0, 40) for _ in range(k // 32)]
+    return codes, d, dmin, sc, m
 
 
 def bits_row(rng, k):
     codes = [rng.randint(0, 15) for _ in range(k)]
-    scales = [rng.getrandbits(16) for _ in range(k // 64)]
-    zero_points = [rng.randint(0, 15) for _ in range(k // 64)]
-    return codes, scales, zero_points
+    d = [rng.getrandbits(16) for _ in range(k // 256)]
+    dmin = [rng.getrandbits(16) for _ in range(k // 256)]
+    sc = [rng.randint(0, 63) for _ in range(k // 32)]
+    m = [rng.randint(0, 63) for _ in range(k // 32)]
+    return codes, d, dmin, sc, m
 
 
 def scaled_row(rng, k, exponent_low, exponent_high):
-    codes, _, zero_points = realistic_row(rng, k)
-    scales = []
-    for _ in range(k // 64):
-        sign = rng.getrandbits(1) << 15
-        scales.append(sign | (rng.randint(exponent_low, exponent_high) << 7) | rng.getrandbits(7))
-    return codes, scales, zero_points
+    codes, _, _, sc, m = realistic_row(rng, k)
+    d = [bf16(rng, exponent_low, exponent_high, True) for _ in range(k // 256)]
+    dmin = [bf16(rng, exponent_low, exponent_high, True) for _ in range(k // 256)]
+    return codes, d, dmin, sc, m
+
+
+def wide_row(rng, k):
+    # Large codes, scales and mins push S1 past 2^24 where the activations are
+    # large, so that a rounding of S1 before its product shows.
+    _, d, dmin, _, _ = realistic_row(rng, k)
+    codes = [rng.randint(12, 15) for _ in range(k)]
+    sc = [rng.randint(48, 63) for _ in range(k // 32)]
+    m = [rng.randint(48, 63) for _ in range(k // 32)]
+    return codes, d, dmin, sc, m
 
 
-def cancel_row(rng, k, groups_left=0):
-    # Banks 1 and 3 repeat the codes of banks 0 and 2 under negated scales,
+def cancel_row(rng, k, blocks_left=0):
+    # Banks 1 and 3 repeat the codes of banks 0 and 2 under negated d and dmin,
     # so their partials cancel exactly when the activations repeat too.
     quarter = k // 4
-    codes, scales, zero_points = realistic_row(rng, k)
-    per_bank = quarter // 64
+    codes, d, dmin, sc, m = realistic_row(rng, k)
+    blocks = quarter // 256
     for source, target in ((0, 1), (2, 3)):
         codes[target * quarter:(target + 1) * quarter] = codes[source * quarter:(source + 1) * quarter]
-        for g in range(per_bank):
-            zero_points[target * per_bank + g] = zero_points[source * per_bank + g]
-            scales[target * per_bank + g] = scales[source * per_bank + g] ^ 0x8000
-    for g in range(groups_left):
-        scales[3 * per_bank + g] ^= 0x0001
-    return codes, scales, zero_points
-
-
-def depth_row(rng, k, window):
-    # Cancellation of graded depth, so that the normalizing shift after an
-    # addition takes many values. With window set, banks 0 and 1 cancel
-    # exactly and banks 2 and 3 enter the four-operand sum far below them.
-    # Otherwise group 1 of each bank nearly cancels group 0, by one code or
-    # by one scale bit, and the later groups are small.
-    quarter = k // 4
-    per_bank = quarter // 64
-    codes, scales, zero_points = realistic_row(rng, k)
-    if window:
-        codes, scales, zero_points = cancel_row(rng, k)
-        for bank in (2, 3):
-            shift = rng.randint(0, 50)
-            for g in range(bank * per_bank, (bank + 1) * per_bank):
-                scales[g] = (scales[g] & 0x807F) | (((scales[g] >> 7 & 0xFF) - shift) << 7)
-        return codes, scales, zero_points
-    for bank in range(4):
-        first = bank * per_bank
-        codes[bank * quarter + 64:bank * quarter + 128] = codes[bank * quarter:bank * quarter + 64]
-        zero_points[first + 1] = zero_points[first]
-        scales[first + 1] = scales[first] ^ 0x8000
-        if rng.randint(0, 1):
-            position = bank * quarter + 64 + rng.randint(0, 63)
-            codes[position] = codes[position] + 1 if codes[position] < 15 else 14
-        elif rng.randint(0, 3):
-            scales[first + 1] ^= 1 << rng.randint(0, 6)
-        shift = rng.randint(0, 40)
-        for g in range(first + 2, first + per_bank):
-            scales[g] = (scales[g] & 0x807F) | (((scales[g] >> 7 & 0xFF) - shift) << 7)
-    return codes, scales, zero_points
+        source_groups = slice(source * quarter // 32, (source + 1) * quarter // 32)
+        target_groups = slice(target * quarter // 32, (target + 1) * quarter // 32)
+        sc[target_groups] = sc[source_groups]
+        m[target_groups] = m[source_groups]
+        for block in range(blocks):
+            d[target * blocks + block] = d[source * blocks + block] ^ 0x8000
+            dmin[target * blocks + block] = dmin[source * blocks + block] ^ 0x8000
+    for block in range(blocks_left):
+        d[3 * blocks + block] ^= 0x0001
+    return codes, d, dmin, sc, m
 
 
 def corner_row(rng, k, style):
@@ -111,39 +96,39 @@
         return scaled_row(rng, k, 127 + 100, 255)
     if style == "small":
         return scaled_row(rng, k, 1, 20)
+    if style == "wide":
+        return wide_row(rng, k)
     if style == "cancel":
         return cancel_row(rng, k)
     if style == "near_cancel":
-        return cancel_row(rng, k, groups_left=1)
+        return cancel_row(rng, k, blocks_left=1)
     if style == "flushed":
-        codes, scales, zero_points = realistic_row(rng, k)
-        return codes, [s & 0x807F for s in scales], zero_points
-    if style == "window_depth":
-        return depth_row(rng, k, True)
-    if style == "bank_depth":
-        return depth_row(rng, k, k < 512)
+        codes, d, dmin, sc, m = realistic_row(rng, k)
+        return codes, [value & 0x807F for value in d], [value & 0x807F for value in dmin], sc, m
+    if style == "extreme":
+        codes, d, dmin, _, _ = realistic_row(rng, k)
+        sc = [63 * rng.randint(0, 1) for _ in range(k // 32)]
+        m = [63 * rng.randint(0, 1) for _ in range(k // 32)]
+        return [15 * rng.randint(0, 1) for _ in range(k)], d, dmin, sc, m
     if style == "zero_codes":
-        codes, scales, zero_points = realistic_row(rng, k)
-        return [0] * k, scales, [0] * len(zero_points)
+        _, d, dmin, sc, m = realistic_row(rng, k)
+        return [0] * k, d, dmin, sc, m
     raise ValueError(style)
 
 
-CORNER_STYLES = ["realistic", "bits", "large", "small", "cancel", "near_cancel", "flushed", "zero_codes",
-                 "window_depth", "bank_depth"]
+CORNER_STYLES = ["realistic", "bits", "large", "small", "wide", "cancel", "near_cancel", "flushed", "extreme",
+                 "zero_codes"]
 
 
 # CASE BUILDING
 
-def build(seed, k, n, tokens, corner=False, token_scales=None):
+def build(seed, k, n, tokens, corner=False, token_scales=None, true_k=None):
     rng = random.Random(seed)
-    codes, scales, zero_points, junk = [], [], [], []
+    rows = []
     for row in range(n):
         style = CORNER_STYLES[row % len(CORNER_STYLES)] if corner else "realistic"
-        row_codes, row_scales, row_zero_points = corner_row(rng, k, style)
-        codes.append(row_codes)
-        scales.append(row_scales)
-        zero_points.append(row_zero_points)
-        junk.append([rng.getrandbits(12) if corner else 0 for _ in range(k // 64)])
+        rows.append(corner_row(rng, k, style))
+    codes, d, dmin, sc, m = (list(column) for column in zip(*rows))
 
     activations = []
     for index in range(tokens):
@@ -152,22 +137,28 @@
             # repeat quarters 0 and 2 in 1 and 3 for the cancelling rows
             quarter = k // 4
             if index == 0:
-                token[:64] = [-128] * 64
-            if quarter >= 128:
-                for bank in (0, 2):
-                    start = bank * quarter
-                    token[start + 64:start + 128] = token[start:start + 64]
+                token[:256] = [127] * 256
             token[quarter:2 * quarter] = token[:quarter]
             token[3 * quarter:] = token[2 * quarter:3 * quarter]
         activations.append(token)
 
+    # A host pads K up to whole super-blocks in every bank with zero codes and
+    # zero activations, and writes zero scales for super-blocks of padding alone.
+    if true_k is not None:
+        for row in range(n):
+            codes[row][true_k:] = [0] * (k - true_k)
+            for block in range(-(-true_k // 256), k // 256):
+                d[row][block] = 0
+                dmin[row][block] = 0
+                sc[row][8 * block:8 * block + 8] = [0] * 8
+                m[row][8 * block:8 * block + 8] = [0] * 8
+        for token in activations:
+            token[true_k:] = [0] * (k - true_k)
+
     if token_scales is None:
         token_scales = [realistic_token_scale(rng) for _ in range(tokens)]
-    projection = model.Projection(k, n, tokens, codes, scales, zero_points, activations,
-                                  token_scales[:tokens], junk)
-    padding_rng = random.Random(seed + 1000)
-    padding = (lambda bank, half, word: padding_rng.getrandbits(32)) if corner else None
-    return projection, padding
+    projection = model.Projection(k, n, tokens, codes, d, dmin, sc, m, activations, token_scales[:tokens])
+    return projection
 
 
 def write_hex(path, values, digits):
@@ -177,10 +168,10 @@
             handle.write(f"{value:0{digits}x}\n")
 
 
-def write_case(name, projection, padding):
+def write_case(name, projection):
     directory = CASES / name
     directory.mkdir(parents=True, exist_ok=True)
-    layout = model.fill_beats(projection, padding)
+    layout = model.fill_beats(projection)
     weights = [beat for weight, _ in layout for bank in weight for beat in bank]
     scales = [beat for _, scale in layout for bank in scale for beat in bank]
     activations = [beat for t in range(projection.tokens) for beat in model.activation_beats(projection, t)]
@@ -202,21 +193,22 @@
 def case_list():
     cases = [
         ("workload", dict(seed=1, k=4096, n=128, tokens=2)),
-        ("k256_n8_t1", dict(seed=2, k=256, n=8, tokens=1)),
-        ("k768_n96_t2", dict(seed=3, k=768, n=96, tokens=2)),
-        ("k2304_n32_t2", dict(seed=4, k=2304, n=32, tokens=2, corner=True)),
+        ("k1024_n8_t1", dict(seed=2, k=1024, n=8, tokens=1)),
+        ("k3072_n40_t2", dict(seed=3, k=3072, n=40, tokens=2)),
+        ("k2048_n32_t2", dict(seed=4, k=2048, n=32, tokens=2, corner=True)),
         ("k4096_n8_t1", dict(seed=5, k=4096, n=8, tokens=1)),
         ("k4096_n8_t2", dict(seed=6, k=4096, n=8, tokens=2)),
         ("k1024_n160_t2", dict(seed=7, k=1024, n=160, tokens=2)),
         ("k2048_n48_t2", dict(seed=8, k=2048, n=48, tokens=2)),
-        ("corner_k512_n80_t2", dict(seed=9, k=512, n=80, tokens=2, corner=True,
-                                    token_scales=[0x3C812345, 0x5E9A0001])),
-        ("corner_k256_n16_t2", dict(seed=10, k=256, n=16, tokens=2, corner=True,
-                                    token_scales=[0x00400000, 0x7FC00000])),
+        ("corner_k1024_n80_t2", dict(seed=9, k=1024, n=80, tokens=2, corner=True,
+                                     token_scales=[0x3C812345, 0x5E9A0001])),
+        ("corner_k2048_n16_t2", dict(seed=10, k=2048, n=16, tokens=2, corner=True,
+                                     token_scales=[0x00400000, 0x7FC00000])),
+        ("k1536_padded_n40_t2", dict(seed=11, k=2048, n=40, tokens=2, true_k=1536)),
     ]
     rng = random.Random(20)
     for index in range(6):
-        k = 256 * rng.randint(1, 6)
+        k = 1024 * rng.randint(1, 4)
         tiles_per_half = 8192 // k
         n = 8 * rng.randint(1, min(2 * tiles_per_half + 1, 24))
         cases.append((f"seed{index}", dict(seed=100 + index, k=k, n=n, tokens=rng.randint(1, 2),
@@ -231,8 +223,8 @@
 
     for name, parameters in case_list():
         shutil.rmtree(CASES / name, ignore_errors=True)
-        projection, padding = build(**parameters)
-        y = write_case(name, projection, padding)
+        projection = build(**parameters)
+        y = write_case(name, projection)
         if arguments.summary:
             flat = [value for token in y for value in token]
             zeros = sum(1 for value in flat if value & 0x7FFF == 0)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import copy
 import random
 from fractions import Fraction
 
@@ -101,23 +102,18 @@
     assert model.window_sum(partials) != exact
 
 
-# INTEGER PART
-INTEGER_CASES = [
-    ("largest product sum", [15] * 64, [127] * 64, 0, 121920),
-    ("smallest product sum", [15] * 64, [-128] * 64, 0, -122880),
-    ("zero point of all codes", [15] * 64, [-128] * 64, 15, 0),
-    ("zero codes", [0] * 64, [-128] * 64, 15, 122880),
-    ("mixed", [1, 2] * 32, [3, -4] * 32, 2, -96),
-]
-
-
-@pytest.mark.parametrize("name,codes,activations,zero_point,expected", INTEGER_CASES,
-                         ids=[c[0] for c in INTEGER_CASES])
-def test_group_value(name, codes, activations, zero_point, expected):
-    acc, asum = model.group_sums(codes, activations)
-    assert acc - zero_point * asum == expected
+def test_window_round_matches_window_sum():
+    rng = random.Random(11)
+    cases = [partials for _, partials, _ in WINDOW_CASES]
+    for _ in range(2000):
+        exponent = rng.randint(1, 254)
+        cases.append([(rng.getrandbits(1) << 31) | (max(0, min(254, exponent - rng.randint(0, 60))) << 23)
+                      | rng.getrandbits(23) for _ in range(4)])
+    for partials in cases:
+        assert model.window_round([model.decode_fp32(p) for p in partials]) == model.window_sum(partials)
 
 
+# INTEGER PART
 def test_tables_match_direct_sum():
     rng = random.Random(3)
     for _ in range(2000):
@@ -127,26 +123,99 @@
         assert (dot, asum) == model.group_sums(codes, activations)
 
 
+SUM_CASES = [
+    ("largest S1", [15] * 256, [127] * 256, 63, 0, 30723840, 0),
+    ("smallest S1", [15] * 256, [-128] * 256, 63, 0, -30965760, 0),
+    ("largest S2", [0] * 256, [127] * 256, 0, 63, 0, 2048256),
+    ("smallest S2", [0] * 256, [-128] * 256, 0, 63, 0, -2064384),
+    ("zero sc and m", [15] * 256, [-128] * 256, 0, 0, 0, 0),
+]
+
+
+@pytest.mark.parametrize("name,codes,activations,sc,m,s1,s2", SUM_CASES, ids=[c[0] for c in SUM_CASES])
+def test_super_block_sums(name, codes, activations, sc, m, s1, s2):
+    assert model.super_block_sums(codes, activations, [sc] * 8, [m] * 8) == (s1, s2)
+    assert -(1 << 25) <= s1 < 1 << 25
+    assert -(1 << 21) <= s2 < 1 << 21
+
+
+# ACCUMULATE
+ACCUMULATE_CASES = [
+    # converting S1 to FP32 before the product would give 0x4BC00000
+    ("S1 above 2^24", 0x00000000, 0x3FC0, (1 << 24) + 1, 0x0000, 0, 0x4BC00001),
+    # two roundings would give 0x4B7FFFFF
+    ("three operands round once", 0x4B800000, 0x3F80, 1, 0x3F80, 1, 0x4B800000),
+    ("start from zero", 0x00000000, 0x3F80, 3, 0x3F80, 1, 0x40000000),
+    ("all zero", 0x00000000, 0x3F80, 0, 0x3F80, 0, 0x00000000),
+    ("exact cancellation", 0x3F800000, 0xBF80, 1, 0x0000, 0, 0x00000000),
+    ("zero d", 0x00000000, 0x0000, 5, 0x3F80, 2, 0xC0000000),
+    ("negative zero d", 0x40400000, 0x8000, 99, 0x0000, 0, 0x40400000),
+    ("subnormal d flushed", 0x3F800000, 0x007F, 12345, 0x0000, 0, 0x3F800000),
+    ("subnormal dmin flushed", 0x3F800000, 0x0000, 0, 0x8001, 77, 0x3F800000),
+    ("negative d", 0x00000000, 0xBF80, 7, 0x0000, 0, 0xC0E00000),
+    ("d exponent 255 saturates", 0x00000000, 0x7F80, 1, 0x0000, 0, 0x7F7FFFFF),
+    ("dmin exponent 255 saturates", 0x00000000, 0x0000, 0, 0x7F80, 1, 0xFF7FFFFF),
+    ("saturated accumulator is a number", 0x7F7FFFFF, 0xFF00, 1, 0x0000, 0, 0x7EFFFFFE),
+    ("flush of the sum", 0x00800001, 0x8080, 1, 0x0000, 0, 0x00000000),
+    # -2^-60 falls out of the window and leaves a tie, which rounds to even
+    ("truncated term makes a tie", 0x3F800000, 0xB300, 1, 0x2180, 1, 0x3F800000),
+]
+
+
+@pytest.mark.parametrize("name,partial,d,s1,dmin,s2,expected", ACCUMULATE_CASES,
+                         ids=[c[0] for c in ACCUMULATE_CASES])
+def test_accumulate(name, partial, d, s1, dmin, s2, expected):
+    assert model.accumulate(partial, d, s1, dmin, s2) == expected
+
+
 # PROJECTION
-def uniform_projection(k, code, zero_point, activation, scale, token_scale):
-    n = 8
+def uniform_projection(k, code, activation, sc, m, d, dmin, token_scale, n=8):
     return model.Projection(
         k, n, 1,
         [[code] * k for _ in range(n)],
-        [[scale] * (k // 64) for _ in range(n)],
-        [[zero_point] * (k // 64) for _ in range(n)],
+        [[d] * (k // 256) for _ in range(n)],
+        [[dmin] * (k // 256) for _ in range(n)],
+        [[sc] * (k // 32) for _ in range(n)],
+        [[m] * (k // 32) for _ in range(n)],
         [[activation] * k],
         [token_scale])
 
 
+def group_for_dot(dot):
+    """Codes and activations of a 32-code group with the given dot product."""
+    rest = (dot + 7) % 15 - 7
+    share = (dot - rest) // 15
+    activations = []
+    for _ in range(31):
+        part = max(-128, min(127, share))
+        activations.append(part)
+        share -= part
+    assert share == 0
+    return [15] * 31 + [1], activations + [rest]
+
+
+def set_super_block(projection, row, start, dots, sc, m, d, dmin):
+    for group, dot in enumerate(dots):
+        codes, activations = group_for_dot(dot)
+        position = start + 32 * group
+        projection.codes[row][position:position + 32] = codes
+        projection.activations[0][position:position + 32] = activations
+    projection.group_scales[row][start // 32:start // 32 + 8] = sc
+    projection.group_mins[row][start // 32:start // 32 + 8] = m
+    projection.super_scales[row][start // 256] = d
+    projection.super_mins[row][start // 256] = dmin
+
+
 PROJECTION_CASES = [
-    # v = 64 per group, 4 groups of 64 summed to 256
-    ("unit", uniform_projection(256, 9, 8, 1, 0x3F80, 0x3F800000), 0x4380),
-    # 16 groups of -64 * 0.5 in every bank, times 2^-6
-    ("negative", uniform_projection(4096, 7, 8, 1, 0x3F00, 0x3C800000), 0xC200),
-    ("flushed token scale", uniform_projection(256, 9, 8, 1, 0x3F80, 0x00400000), 0x0000),
-    ("saturated result", uniform_projection(256, 15, 0, 127, 0x7F00, 0x7F000000), 0x7F7F),
-    ("flushed group scale", uniform_projection(512, 9, 8, 1, 0x0040, 0x3F800000), 0x0000),
+    # S1 = 2304 and S2 = 2048 in each super-block, 256 per bank
+    ("K 1024", uniform_projection(1024, 9, 1, 1, 8, 0x3F80, 0x3F80, 0x3F800000), 0x4480),
+    ("K 4096", uniform_projection(4096, 9, 1, 1, 8, 0x3F80, 0x3F80, 0x3F800000), 0x4580),
+    # 0.5 x (1792 - 2048) in each of 16 super-blocks, times 2^-6
+    ("K 4096 negative", uniform_projection(4096, 7, 1, 1, 8, 0x3F00, 0x3F00, 0x3C800000), 0xC200),
+    ("K 2048 saturated", uniform_projection(2048, 15, 127, 63, 0, 0x7F00, 0x0000, 0x7F000000), 0x7F7F),
+    ("K 3072 flushed token scale", uniform_projection(3072, 9, 1, 1, 8, 0x3F80, 0x3F80, 0x00400000), 0x0000),
+    ("K 1024 flushed d and dmin", uniform_projection(1024, 9, 1, 1, 8, 0x0040, 0x0040, 0x3F800000), 0x0000),
+    ("K 1024 sc and m of 63", uniform_projection(1024, 15, -128, 63, 63, 0x3F80, 0x3F80, 0x3F800000), 0xCCDC),
 ]
 
 
@@ -155,32 +224,87 @@
     assert model.results(projection) == [[expected] * 8]
 
 
-def test_group_accumulation_rounds_each_step():
-    # 1 + 2^-24 + 2^-24 is 1 + 2^-23 exactly, but each addition is a tie to 1
-    projection = uniform_projection(768, 0, 0, 0, 0x3F80, 0x3F800000)
-    for group in range(3):
-        projection.codes[0][64 * group] = 1
-        projection.activations[0][64 * group] = 1
-    projection.scales[0][1] = 0x3380
-    projection.scales[0][2] = 0x3380
+def test_review_case_one_through_codes():
+    projection = uniform_projection(1024, 0, 0, 0, 0, 0x0000, 0x0000, 0x3F800000)
+    set_super_block(projection, 0, 0, [59000] * 4 + [30305, 2, 0, 0], [63] * 5 + [1, 0, 0], [0] * 8,
+                    0x3FC0, 0x0000)
+    s1, s2 = model.super_block_sums(projection.codes[0][:256], projection.activations[0][:256],
+                                    projection.group_scales[0][:8], projection.group_mins[0][:8])
+    assert (s1, s2) == ((1 << 24) + 1, 0)
+    assert model.bank_partial(projection, 0, 0, 0) == 0x4BC00001
+
+
+def test_review_case_two_through_codes():
+    # bank 0 holds two super-blocks at K = 2048: 2^24 first, then 1 - 1
+    projection = uniform_projection(2048, 0, 0, 0, 0, 0x0000, 0x0000, 0x3F800000)
+    set_super_block(projection, 0, 0, [1] + [0] * 7, [1] + [0] * 7, [0] * 8, 0x4B80, 0x0000)
+    set_super_block(projection, 0, 256, [1] + [0] * 7, [1] + [0] * 7, [1] + [0] * 7, 0x3F80, 0x3F80)
+    assert model.bank_partial(projection, 0, 0, 0) == 0x4B800000
+
+
+def test_zero_sc_and_m_hide_d_and_dmin():
+    rng = random.Random(7)
+    projection = uniform_projection(1024, 0, 0, 0, 0, 0x7F80, 0xFF80, 0x3F800000)
+    projection.codes = [[rng.randint(0, 15) for _ in range(1024)] for _ in range(8)]
+    projection.activations = [[rng.randint(-128, 127) for _ in range(1024)]]
+    assert [model.bank_partial(projection, row, 0, bank) for row in range(8) for bank in range(4)] == [0] * 32
+    assert model.results(projection) == [[0x0000] * 8]
+
+
+def test_super_block_accumulation_rounds_each_step():
+    # 1 + 2^-24 + 2^-24 is 1 + 2^-23 exactly, but each accumulate is a tie to 1
+    projection = uniform_projection(4096, 0, 0, 0, 0, 0x0000, 0x0000, 0x3F800000)
+    for block, d in enumerate([0x3F80, 0x3380, 0x3380]):
+        set_super_block(projection, 0, 256 * block, [1] + [0] * 7, [1] + [0] * 7, [0] * 8, d, 0x0000)
     assert model.bank_partial(projection, 0, 0, 0) == 0x3F800000
 
 
+def random_projection(rng, k, n, tokens):
+    return model.Projection(
+        k, n, tokens,
+        [[rng.randint(0, 15) for _ in range(k)] for _ in range(n)],
+        [[rng.randint(0x3800, 0x3C7F) for _ in range(k // 256)] for _ in range(n)],
+        [[rng.randint(0x3800, 0x3C7F) for _ in range(k // 256)] for _ in range(n)],
+        [[rng.randint(0, 63) for _ in range(k // 32)] for _ in range(n)],
+        [[rng.randint(0, 63) for _ in range(k // 32)] for _ in range(n)],
+        [[rng.randint(-128, 127) for _ in range(k)] for _ in range(tokens)],
+        [0x3C812345] * tokens)
+
+
+def test_padded_k():
+    # K = 1100 runs as 2048, and zero activations cancel any padding codes and scales
+    rng = random.Random(13)
+    true_k = 1100
+    padded = random_projection(rng, 2048, 16, 2)
+    for token in padded.activations:
+        token[true_k:] = [0] * (2048 - true_k)
+    zeroed = copy.deepcopy(padded)
+    for row in range(16):
+        zeroed.codes[row][true_k:] = [0] * (2048 - true_k)
+        for block in range(5, 8):
+            zeroed.super_scales[row][block] = 0
+            zeroed.super_mins[row][block] = 0
+            zeroed.group_scales[row][8 * block:8 * block + 8] = [0] * 8
+            zeroed.group_mins[row][8 * block:8 * block + 8] = [0] * 8
+    assert model.results(padded) == model.results(zeroed)
+    assert all(model.bank_partial(padded, row, token, 3) == 0 for row in range(16) for token in range(2))
+
+
+def test_unpadded_k_is_refused():
+    with pytest.raises(ValueError):
+        uniform_projection(1536, 9, 1, 1, 8, 0x3F80, 0x3F80, 0x3F800000)
+
+
 # FILL LAYOUT
 def test_fill_layout_positions():
     rng = random.Random(5)
-    k, n = 2304, 32
-    projection = model.Projection(
-        k, n, 1,
-        [[rng.randint(0, 15) for _ in range(k)] for _ in range(n)],
-        [[rng.getrandbits(16) for _ in range(k // 64)] for _ in range(n)],
-        [[rng.randint(0, 15) for _ in range(k // 64)] for _ in range(n)],
-        [[0] * k], [0x3F800000])
-    assert projection.half_loads() == [3, 1]
+    k, n = 3072, 24
+    projection = random_projection(rng, k, n, 1)
+    assert projection.half_loads() == [2, 1]
     layout = model.fill_beats(projection)
     weight, scale = layout[1]
-    assert [len(beats) for beats in weight] == [36] * 4
-    assert [len(beats) for beats in scale] == [5] * 4
+    assert [len(beats) for beats in weight] == [48] * 4
+    assert [len(beats) for beats in scale] == [6] * 4
 
     bank, b, half_word, r, c = 2, 7, 1, 5, 3
     word = 2 * b + half_word
@@ -188,13 +312,19 @@
     j = word % (k // 32)
     position = bank * k // 4 + 8 * j + c
     code = (weight[bank][b] >> (256 * half_word + 32 * r + 4 * c)) & 0xF
-    assert code == projection.codes[8 * (3 + tile) + r][position]
+    assert code == projection.codes[16 + 8 * tile + r][position]
 
-    s = 16 * 2 + 9
+    # the four words of row r and super-block 1 of bank 2, tile 0 of the last half-load
     group_count = k // 256
-    tile, rest = divmod(s, group_count * 8)
-    group, r = divmod(rest, 8)
-    global_group = (bank * k // 4 + 64 * group) // 64
-    scale_bits = (scale[bank][2] >> (32 * 9)) & 0xFFFFFFFF
-    row = 8 * (3 + tile) + r
-    assert scale_bits == (projection.zero_points[row][global_group] << 16) | projection.scales[row][global_group]
+    words = []
+    for index in range(4):
+        s = (0 * group_count + 4 * 1 + index) * 8 + r
+        words.append((scale[bank][s // 16] >> (32 * (s % 16))) & 0xFFFFFFFF)
+    row = 16 + r
+    block = (bank * k // 4 + 256) // 256
+    assert words[0] == (projection.super_mins[row][block] << 16) | projection.super_scales[row][block]
+    pairs = words[1] | (words[2] << 32) | (words[3] << 64)
+    for group in range(8):
+        pair = (pairs >> (12 * group)) & 0xFFF
+        assert pair & 0x3F == projection.group_scales[row][8 * block + group]
+        assert pair >> 6 == projection.group_mins[row][8 * block + group]
