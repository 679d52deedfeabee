Powellite-GEMV plan
===================

Arithmetic
----------

This section is the one statement of the arithmetic. The reference model
follows it bit for bit.

Integer part (per bank, row and group)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Codes q are unsigned (0 to 15) and activations a are two's complement INT8.
For a group of 64 codes of one row the bank forms, exactly:

* ``acc = sum(q[k] * a[k])`` over the group, in [-122880, 121920];
* ``asum = sum(a[k])`` over the group, in [-8192, 8128];
* ``v = acc - zp * asum`` with the group's zero point zp (0 to 15), in
  [-244800, 244800], 19 bits two's complement.

The bank forms acc with two 16-entry tables of subset sums per word. For the
eight activations a0 to a7 of a word, ``TA[m]`` is the sum of those a0 to a3
whose bit is set in m, and ``TB[m]`` likewise for a4 to a7. For a row with
codes q0 to q7 the word's dot product is the sum over bit planes b of
``2^b x (TA[m_b] + TB[n_b])``, where bit c of m_b is bit b of q_c and bit c
of n_b is bit b of q_(4+c). ``TA[15] + TB[15]`` is the word's activation
sum.

Floating point
~~~~~~~~~~~~~~

The engine has no infinities, NaNs or denormals.

* An FP32 or BF16 input whose exponent field is 0 is zero, whatever its
  sign and fraction. Any other input is (-1)^s x 1.f x 2^(e-127). An
  exponent field of 255 is an ordinary binade.
* R32(x) rounds an exact value x to a 24-bit significand, to nearest with
  ties to even, with an unbounded exponent. A rounded magnitude below
  2^-126 gives +0, and one of 2^128 or more gives the largest finite FP32
  value of the sign of x (0x7F7FFFFF or 0xFF7FFFFF). An exact zero gives +0.
* R16(y) rounds an FP32 value to BF16 (8-bit significand) in the same way.
  A result that rounds to 2^128 or more gives 0x7F7F or 0xFF7F, and +0
  stays 0x0000.

Per bank, row and group: ``p = R32(scale x v)``, with scale the group's BF16
scale. Per row over the G = K/256 groups of a tile, in order of g:
``A = p_0``, then ``A = R32(A + p_g)``. A is the bank's row partial.

At the top, per row, the four partials P0 to P3 are added with one rounding
of a windowed sum:

* zero operands are left out; if all four are zero, S = +0;
* ``emax`` is the largest exponent field of the others;
* each other operand gives its 24-bit significand m (with the hidden 1)
  shifted left by 26 and then right by ``emax - e``, dropping the bits
  shifted out (the magnitude is truncated), and carries its sign;
* the signed sum Z of these values is exact, and
  ``S = R32(Z x 2^(emax - 127 - 23 - 26))``.

Then ``y = R32(S x s_tok)`` with s_tok decoded as above, and the result is
``R16(y)``.
