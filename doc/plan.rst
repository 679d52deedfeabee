Powellite-GEMV plan
===================

Powellite-GEMV is the group-wise INT4 weight decompressor and GEMV engine of
the NPU. It computes ``y = s_tok * W a`` for one or two decode tokens at a
time, in ASAP7 at 1.125 GHz (888.8 ps). Weights arrive compressed over a
512-bit fill port and are expanded only inside the datapath.

The design has two levels. Four instances ``u_bank0`` to ``u_bank3`` of the
hardened partition ``gemv_bank`` each own a quarter of K. A bank keeps its
weights in two ping-pong SRAM halves and forms one FP32 partial per row. The
top ``gemv_top`` buffers the activations, routes the fills, runs the
sequencer, adds the four partials, applies the token scale and streams BF16
results. Figures in this plan are at SS, 0.63 V, 100 C unless stated.

===================  ========================================================
item                 names
===================  ========================================================
levels               ``gemv_bank`` (four instances), ``gemv_top``
clocks               ``clk`` (core, 888.8 ps) and ``pclk`` (APB, 5 ns,
                     asynchronous to clk)
resets               ``rst_n`` and ``presetn``, both active low and asserted
                     asynchronously
modes                func, and shift (``scan_en`` high, both clocks at 10 ns)
top port prefixes    ``fill_``, ``act_``, ``res_``, ``apb_``, ``irq``,
                     ``scan_``
bank port prefixes   ``fill_``, ``step_``, ``act_``, ``part_``, ``status_``,
                     ``scan_``
revisions            base (64-code groups) and final (32-code groups in
                     256-code super-blocks)
===================  ========================================================

Function
--------

The host programs K, N and the token count over APB and starts a
projection. For each token the engine takes K INT8 activations and the FP32
token scale ``s_tok`` on ``act_``. W is N x K and arrives on ``fill_`` as
unsigned 4-bit codes with scale data for each group of codes along K. The
engine returns N BF16 results per token on ``res_``, two rows per 32-bit
beat. Ports, registers and the order of results are specified in
Powellite-GEMV interface.

Weight formats
~~~~~~~~~~~~~~

===============  ==============================  ==============================
item             base                            final
===============  ==============================  ==============================
group            64 codes                        32 codes, eight to a 256-code
                                                 super-block
per group        BF16 scale, 4-bit zero point    6-bit scale sc, 6-bit min m
per super-block  none                            BF16 scale d, BF16 min dmin
weight           scale x (q - zp)                d x sc x q - dmin x m
scale words      one per row and group, scale    four per row and super-block,
                 in bits 15:0 and zp in bits     laid out as in section
                 19:16, other bits ignored       Arithmetic
K                multiple of 256, up to 4096     multiple of 1024, up to 4096
===============  ==============================  ==============================

Both formats use one 32-bit scale word per row and 64 codes. The scale
SRAMs, the fill beats and the bank ports are therefore the same in both
revisions, and only the bank's correction path differs.

N is a multiple of 8, the rows of one tile.

In the final revision each bank's quarter of K must hold whole
super-blocks, so K is a multiple of 1024. A host pads any other K with zero
codes and zero activations up to the next multiple of 1024. The padding
adds nothing to the result, because a zero activation cancels both terms of
the weight. It does cost fill beats, activation beats and compute cycles,
in the ratio of the padded K to the true K. K = 1536 runs as 2048, with 4
tiles per half-load instead of 5, and takes 4/3 of the fill traffic and
time. What the engine does with a K that is not a multiple of 1024 is given
in Powellite-GEMV interface, section APB registers.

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

Final format
~~~~~~~~~~~~

The final revision replaces the per-group rule above, from the codes up to
the bank's row partial. The top's sum, the token scale and the rounding to
BF16 are the same in both revisions.

A row has four scale words per super-block of 256 codes of the bank's
quarter. Their addresses are given in Powellite-GEMV interface, section
Fill port rules. Words 1 to 3 are read as one 96-bit value P = {word 3,
word 2, word 1}.

======  =================  ==================================================
word    bits               field
======  =================  ==================================================
0       15:0               d, BF16
0       31:16              dmin, BF16
1 to 3  P[12j+5:12j]       sc of 32-code group j (0 to 7), unsigned 0 to 63
1 to 3  P[12j+11:12j+6]    m of 32-code group j, unsigned 0 to 63
======  =================  ==================================================

The pairs of groups 2 and 5 (P[35:24] and P[71:60]) each straddle two words.

The weight of code q in group j is ``d x sc_j x q - dmin x m_j``. For each
row and 32-code group j of a super-block the bank forms, exactly:

* ``dot_j = sum(q[k] * a[k])`` over the group, in [-61440, 60960];
* ``asum_j = sum(a[k])`` over the group, in [-4096, 4064].

Over the eight groups of the super-block it forms, exactly:

* ``S1 = sum(sc_j * dot_j)``, in [-30,965,760, 30,723,840], 26 bits two's
  complement;
* ``S2 = sum(m_j * asum_j)``, in [-2,064,384, 2,048,256], 22 bits two's
  complement.

The super-block adds ``d x S1 - dmin x S2`` to the row, with d and dmin
decoded as above. The products ``P1 = d x S1`` and ``P2 = dmin x S2`` are
exact (an 8-bit significand times a magnitude of 25 or 21 bits). S1 is
never converted to FP32 on its own, because it can exceed 2^24 and would
then be rounded twice. For example, S1 = 2^24 + 1 with d = 1.5 gives
25,165,826 here and 25,165,824 after a conversion.

Per bank, row and tile the accumulator A starts at +0 and takes the K/1024
super-blocks of the bank's quarter in order of their position in K. Each
gives ``A = W(A, P1, -P2)``, a sum with one rounding:

* zero operands are left out, and if all three are zero the result is +0;
* E is ``floor(log2(abs(x)))`` for the operand x of largest magnitude
  among the others, and u = 2^(E - 49);
* each other operand x gives its magnitude truncated to a whole number of
  u, with the sign of x;
* the sum Z of these is exact, and ``W = R32(Z x u)``.

For FP32 operands this is exactly the window of the top's four-operand sum.
P1 has at most 33 significant bits and P2 at most 29, so the largest
operand always lies whole in the window. Nothing is rounded between the
addition of P1 and the subtraction of P2. A = 2^24 followed by P1 = P2 = 1
stays 2^24, where two roundings would give 16,777,215. A after the last
super-block is the bank's row partial.

Fill
----

Bank storage
~~~~~~~~~~~~

Each bank has two halves, H0 and H1. A half is four ``fakeram_256x64`` for
the weights and one ``fakeram7_256x32`` for the scale words. SRAM s of a
half holds rows 2s and 2s+1, eight codes each, so one address across the
four SRAMs is a 256-bit word of 8 rows by 8 codes. A half holds 256 words
(16,384 codes) and 256 scale words. While the engine reads one half, the
fill port writes the other.

A tile is 8 rows of W over all of K. In each bank a tile takes K/4 codes per
row, which is K/32 words and K/32 scale words.

Half-loads
~~~~~~~~~~

A half-load is what one half of each bank holds at a time.

=======================  ====================================================
quantity                 value
=======================  ====================================================
tiles T                  floor(8192 / K), fewer in the last half-load of a
                         projection
weight beats per bank    T x K/64
scale beats per bank     ceil(T x K/512), the last one possibly half used
=======================  ====================================================

=====  ==  =====================  ====================
K      T   weight beats per bank  scale beats per bank
=====  ==  =====================  ====================
256    32  128                    16
768    10  120                    15
1024   8   128                    16
2048   4   128                    16
2304   3   108                    14 (13.5 used)
3072   2   96                     12
4096   2   128                    16
=====  ==  =====================  ====================

Most legal K do not divide 8192, so the floor and the ceiling matter. At
K = 768 a half holds 10 tiles and leaves 16 words unused. At K = 2304 the
last scale beat carries 8 words of data and the rest of it is ignored.

Beats
~~~~~

A weight beat carries two words and is written into the filling half over
two cycles. A scale beat carries 16 scale words and is written over 16
cycles. Each bank has one holding register of each kind, so a single bank
takes at most one weight beat per two cycles. The port reaches one beat
per cycle when the DMA interleaves the four banks and sends each bank one
scale beat per eight weight beats, the ratio of a full half-load (128 to
16). ``fill_addr`` is the beat index of its kind within the half-load. The
engine, not the DMA, chooses the half.

Completion and release
~~~~~~~~~~~~~~~~~~~~~~

A half-load is complete in a bank when all its beats have been counted and
both holding registers have drained. The count alone is not enough, because
the SRAMs are single-port. The last scale beat is still being written for 16
cycles after it is taken, and a read of the newly completed half may not
meet a pending write. The engine starts the first read of a half-load only
when it is complete in all four banks.

A half is freed only after the last scale read of its last token pass. The
step that releases a half is its last weight read, but the correction lane
reads that group's scale words several cycles later. A scale beat written
into the half at release would overwrite words that are still needed.

Order of half-loads
~~~~~~~~~~~~~~~~~~~

Every beat of half-load h, for all four banks, must come before any beat of
half-load h+1. Within a half-load the order of banks, kinds and addresses is
free.

The rule is needed because the fill port is one in-order channel. Take a
DMA that sends all of bank 0's weights and then all of bank 1's. Bank 0
fills H0 with half-load 0 and H1 with half-load 1, and its first beat of
half-load 2 then waits at the port for H0. H0 is freed only after the engine
has computed half-load 0, which needs the half-load 0 beats of banks 1 to 3.
Those are queued behind the waiting beat, so the port stays blocked,
although each bank received its beats in a legal order.

Pipeline and latency
--------------------

The NPU scheduler assumes at most 23 cycles from a tile's last weight read
to its first result beat, with ``res_tready`` high. We plan 21 cycles in the
base revision and 23 in the final one, which leaves the final revision no
spare cycle. The tables below are the budget that
the RTL follows, counted in clock edges from the edge of the tile's last
weight read (edge 0). A stage that needs more time must take its cycle from
another stage.

Bank stages
~~~~~~~~~~~

====  ======================================  ================================
edge  base                                    final
====  ======================================  ================================
0     SRAM read of the active half            same
1     weight register beside the macro pins,  same
      half select
2     64 lookups (8 rows x 4 bit-planes x 2   same
      tables of 16 subset sums, 10 bits
      each), first adder level
3     row adder tree and per-row group        same, for 32-code groups
      accumulator (one-cycle loop, 19 bits),
      group activation sum from entry 15 of
      both tables
4     correction lane at the north end,       two lanes, ``sc x dot`` and
      ``acc - zp x asum``                     ``m x asum`` in carry-save
                                              form, rows 0 and 1 (the other
                                              pairs on edges 5 to 7)
5     integer to FP32                         S1 and S2 of rows 0 and 1 into
                                              the running sums and holding
                                              registers
6, 7  times the BF16 scale                    S1 and S2 of row 0 normalized
                                              without rounding (edge 6), then
                                              ``d x S1`` and ``dmin x S2`` in
                                              parallel, exact (edges 7, 8)
8, 9  FP32 accumulate per row                 ``A + d x S1 - dmin x S2``
                                              with one rounding, over edges
                                              9 to 11
10    row 0 partial in the ``part_data``      edge 12
      register
====  ======================================  ================================

The tables are built a cycle ahead from the 64-bit activation word. The SRAM
read takes 218 ps typical, which we derate by 10% to 240 ps because the
macro has only a typical view. Rows 1 to 7 of a tile leave on the cycles
after row 0.

The base correction lane serves the eight rows in turn, one per cycle,
which matches one 64-code group per row in eight cycles. The final
revision closes a 32-code group for all eight rows every four cycles, so its
integer step has two lanes, each with both products, and serves two rows
per cycle. Its FP step runs once per row and super-block. Section Final
revision gives the schedule of a whole super-block.

Top stages
~~~~~~~~~~

The top's budget is 11 edges from row 0's partial at the bank pins.

=================  =============================================================
edge (base)        stage
=================  =============================================================
11                 input register for the four partials
12, 13, 14         four-operand FP32 add with a single rounding
15, 16             times ``s_tok``
17                 row 0 rounded to BF16
18                 row 1 rounded and paired with row 0 into one beat
19                 result FIFO
20                 transport register toward the west column
21                 output register, first ``res_`` beat valid
=================  =============================================================

In the final revision each top edge is two later and the first beat is
valid after edge 23. The pairing costs an edge because row 1 leaves the bank
one cycle after row 0.

Throughput
----------

On resident weights the four banks apply 256 codes per cycle (4 banks x 8
rows x 8 codes), with no bubble between passes, tokens, tiles or halves.

Streamed weights cost 4.5 bits per code, 4 for the code and 0.5 for the
32-bit scale word of each 64 codes. A half-load is 4 x (128 + 16) = 576
beats and computes two tokens in 2 x 256 = 512 cycles. With the port at one
beat per cycle a streamed projection is limited by the fill, at
2 x 65,536 / 576 = 227.6 codes per cycle. The last beat of each half-load
waits one cycle for its bank, so that the offset from the last fill beat to
the first read is exact, and the design gives 2 x 65,536 / 577 = 227.2.

==============================  ==================  ============
figure                          plan                goal
==============================  ==================  ============
bench_codes_per_cycle           256                 at least 256
bench_stream_codes_per_cycle    227.2               at least 227.0
bench_max_latency_cycles        21 (final 23)       at most 23
==============================  ==================  ============

A half-load holds 65,536 codes, 16 rows at K = 4096, so a 4096 x 4096
projection never fits and always streams. It takes 256 half-loads of 577
port cycles for two tokens, 73,856 cycles per token, and the activation load adds
512 cycles per token. The compute rate alone would give 65,536. We keep this
as a listed miss of 12.7% (13.5% with the activation load). Its cause is the
port width. At 512 bits per cycle and 4.5 bits per code the port carries
113.8 codes per cycle, and two tokens per resident tile make 227.6. A
576-bit port or a third token per tile would close it, and neither is in the
block's interface.

Floorplan
---------

Bank
~~~~

The bank outline follows from 44% starting utilization, counted as the
cells and macros of the synthesized netlist over the core area at the
floorplan, before scan cells, taps and buffers are added.

===============================================  ==========
item                                             area (um2)
===============================================  ==========
8 x ``fakeram_256x64`` (16.72 x 42.0 um)         5,618
2 x ``fakeram7_256x32`` (8.36 x 42.0 um)         702
cells of the first synthesis (31,216 cells)      3,692
total                                            10,012
core at 44%                                      22,755
===============================================  ==========

The height is set by the macro columns. A column stacks one half's scale
SRAM and its four weight SRAMs with two rows (0.54 um) between neighbours,
so that the router reaches the lowest output pin of each macro, which is
5 x 42.0 + 4 x 0.54 = 212.2 um. The core is 212.76 um high, on whole rows,
and 22,755 / 212.76 = 107.0 um wide, which we round to 106.81 um on the
site grid. The core sits 1.08 um (four rows) inside the outline on every
side. The bank outline is therefore 109.0 x 215.0 um, a die area of
23,435 um2, at 44.0% starting utilization (22,725 um2 of core).

The outline and every bank pin are frozen from RTL freeze on, and the final
revision must close in them. The bank's pins, layers and rectangles are
listed in the frozen pin file of the bank's flow settings, which our outline
check compares with every routed bank.

RTL freeze
~~~~~~~~~~

The base revision's RTL is frozen at commit 7468619. The first routed runs
of both levels called for one RTL change before it, which arms the RTL's
internal assertions at the first reset, so that a random start in gate
simulation no longer trips them. From the freeze on, every RTL change needs a
failing run, a review row or a failing test as its reason, and the bank's
outline (109.0 x 215.0 um, 23,435 um2) and pins stay as they are.

One such change followed, in two steps. From top-backend-6 to
top-backend-8 the worst setup path of the top ran from ``fill_valid`` to
the fill router's port counters (-58.3 ps at SS before the eco stage's
repair on top-backend-8). The input budget of 490 ps leaves about 350 ps,
and the take fanned out to all 27 counter bits through about 250 ps of
buffers. First the beat and tile counters were moved one cycle behind the
port, with the counts of the current cycle formed from them and the
registered take, so that the take loads six flops. At global route this
only moved the worst path to ``last_ready_q`` (-61.1 ps), because synthesis
does not see the late arrival and put ``fill_valid`` at the start of a
seven-gate cone. The port's next state is therefore built from terms of
registers alone, held apart by ``keep``, and ``fill_valid``, ``fill_bank``
and ``fill_scale`` enter only at the last gates. With both steps the five
worst setup paths of the top's global route are in the reduction, at -45.2
ps and better, and none starts at the fill port (top-backend-10).
The port's behaviour is unchanged and the top's testbench passes as before.

A second change mends the pclk end of the start handshake. A START whose
APB access completed while ``rst_n`` was asserted, or in the first pclk
edges after its release, was dropped after the write had completed, so a
driver that reset the core and started at once waited for DONE for ever
(bench run reset_start). The APB block now holds ``apb_pready`` low on a
START write to CTRL while the core reset is seen in pclk, so the write
completes once the release has crossed and then runs. The core reset still
clears ``start_pending`` and ``start_request`` through its synchronizer, so
that neither reset alone leaves a start standing that no START made (bench
tests reset_assert and reset_power). The START write's decode is registered
in the setup phase (``start_access``), because the APB budgets of 2.5 ns on
each side of the 5 ns pclk period leave no room for a path from the inputs
to ``apb_pready``. The RTL of the top changes in both revisions, and the
bank's does not. The base top's layout takes the change as a netlist ECO on
its routed database (its start wait stage), because the top synthesized from
the changed RTL is a different netlist, on which the closed flow no longer
holds.

The final revision's RTL is the patch eco/rtl.patch against this frozen
RTL, which ``make final-rtl`` applies to a copy and lints at both levels.
The base revision's RTL stays as it is.

=============  ===========  ===================================================
region         orientation  contents
=============  ===========  ===================================================
west column    MY           H0, scale SRAM at the north end and weight SRAMs 0
                            to 3 below it, pins facing east
east column    R0           H1 in the same order, pins facing west
centre         none         about 69 um wide (the 106.81 um core less
                            2 x 16.72 um of macros and 2 um of keep-out on
                            each pin side)
=============  ===========  ===================================================

The north end of the centre holds the input registers, the fill holding
registers, the tables, the correction lane and the ``part_data`` register,
beside the scale SRAMs that the lane reads. Below it are four row-pair
slices. Slice s sits between weight SRAM s of H0 and of H1, at their height,
and holds the weight registers, lookups, row trees and group accumulators of
rows 2s and 2s+1. The weight bits thus only travel sideways from the macro
pins. The table bits run south through the centre to all four slices, and
the group sums run north to the correction lane.

All signal pins are on the north edge, on M3 and M5, within the span of the
centre, and ``clk`` is at the middle of the edge. The supply pins are the M6
straps. The bank routes on M1 to M6.

Top
~~~

The top is 510 x 258 um (2.0:1).

* West column, 23 um wide: the four activation SRAMs (``fakeram_256x64``,
  MY, pins facing east) stacked in the middle, the stream registers at the
  north end beside the ``act_`` and ``res_`` pins, APB and CDC at the south
  end beside the ``apb_`` and ``irq`` pins. SRAM j holds bank j's quarter of
  both token slots.
* A 12 um channel, then the four banks at R0 in a row with channels of
  about 12 um between them. The bank pitch is rounded down to the 0.048 um
  track grid (120.96 um), so these channels are 11.96 um wide. Columns,
  banks and channels take 23 + 12 + 4 x 109.0 + 3 x 11.96 = 506.9 um.
* North strip, about 40 um high, above the banks: the fill pins and skid
  register, the 512-bit fill bus to the four banks' north edges, the
  sequencer, the reduction near the middle and the result path to the west.
* The height is 215 um of bank and 40 um of strip.
* With the 1.08 um core margin on every side the die is 510 x 258 um, which
  leaves about 1 um to spare in each direction.

Over the banks the top routes only on M7, which is vertical, so the strip's
height is set by horizontal tracks rather than by cell area. The busiest cut
is between banks 0 and 1.

=============================================  ==========
wires between banks 0 and 1                    count
=============================================  ==========
fill bus to bank 0                             522
activations to banks 1 to 3                    192
partials, results, control and scan            about 116
total                                          about 830
=============================================  ==========

=====  ==========  =========  =============================================
layer  pitch (um)  tracks/um  counted
=====  ==========  =========  =============================================
M2     0.036       27.8       half, the rest is taken by cell pins and rails
M4     0.048       20.8       all
M6     0.064       13.7       all but the supply straps (12% of the layer)
=====  ==========  =========  =============================================

This gives 48.4 tracks per um, or 36.3 after the global router's 25%
capacity adjustment. We keep the through wires to at most 60% of the
adjusted tracks so that the strip's logic can route beside them, which
needs 830 / 0.6 / 36.3 = 38.1 um. At 40 um the through wires take 57% of
1,452 tracks. A 25 um strip would need 91%. Every global route of the top
since top-backend-6 ended with 0 overflow in the 40 um strip
(top-backend-20's congestion map is in the runs folder).

Pins
~~~~

====================================  =====  ======  ===========================
pins                                  edge   layers  position
====================================  =====  ======  ===========================
``fill_``                             north  M5, M7  middle, around the clock
                                                     pin
``clk``                               north  M7      above the channel between
                                                     banks 1 and 2 (x 272.0
                                                     um)
``rst_n``                             north  M5      west of the fill port
``scan_in[7:0]``, ``scan_out[7:0]``   north  M5, M7  above the bank that the
                                                     chain crosses
``act_``, ``res_``                    west   M4, M6  north end, beside the
                                                     stream registers
``apb_``, ``irq``, ``pclk``,          south  M5, M7  west end, below APB and
``presetn``                                          CDC
``scan_en``, ``scan_in[8]``,          south  M5, M7  beside the APB pins
``scan_out[8]``
====================================  =====  ======  ===========================

The clock pin sits 17 um east of the middle of the north edge so that the
H-tree to the four bank clock pins is symmetric. The supply pins are the M7
straps.

Macro orientation
~~~~~~~~~~~~~~~~~

The SRAMs have their signal pins on one vertical edge, on M4, and horizontal
M4 supply stripes across the macro. Only R0, MY, MX and R180 keep them
horizontal. Rotated by 90 degrees, pins and stripes would run across M4's
preferred direction and the pins would face north or south. The floorplan
uses MY where pins face east and R0 where they face west. MX and R180 are
legal but unused in the first cut.

Clocking
--------

Each level has one clock tree. The top's tree starts at the ``clk`` pin and
runs as an H-tree through the strip to the four bank clock pins. It also
feeds the top's registers and SRAMs, which are balanced to the banks'
internal latency. SRAM clock pins are sinks of the register tree, not of a
separate macro tree, so the 44 SRAM clock pins (10 per bank and 4 in the
top) add no tree level.

The insertion delay is at most 595 ps to the latest register or SRAM clock
pin, at SS with the 5% late derate. That leaves 595 / 1.05 = 567 ps
underated, which we share out as follows.

=======================================  ===========
segment (SS, underated)                  budget (ps)
=======================================  ===========
top, ``clk`` pin to each bank clock pin  280
bank, clock pin to its latest sink       285
margin                                   2
=======================================  ===========

Skew is at most 100 ps over both levels, and we aim for 30 ps within a bank.
Our flat insertion and skew script measures both on the routed levels at SS
with derates.

The top's tree is balanced twice. The cts stage balances it on estimated
wires, and routing then moves the bank pins by up to 60 ps. The eco stage
balances it again on the extracted wires of the detailed route, before its
repair: leaves with more than 50 ps of slew at SS are split, the bank pins
are brought to one arrival with chains of delay cells, and each register
tap and clock gate goes to the bank pins plus the bank's own latency from
its Liberty view. The reroute and retouch stages set only the bank pins
again, and the trim stage splits any leaf still over 60 ps at SS once the
last full route has moved the wires. On the top of record, top-backend-15
with bank-backend-7, the script read 521.1 ps to the latest sink, 235.3 to
235.6 ps inside each bank, 247.9 to 275.7 ps to the bank pins and 90.6 ps
of spread.

``pclk`` reaches only the APB registers, the pclk ends of the handshake
synchronizers and the ``irq`` register, all at the south end of the west
column. Its small tree starts at the ``pclk`` pin on the south edge and is
not balanced to clk, because the two clocks are asynchronous.

In shift mode both clocks run at 10 ns (100 MHz) through the same trees.

Bank port budgets
-----------------

The bank's signal ports connect only to the top's north strip. Every input is
registered at the bank's north edge and driven from a register in the strip,
and every output leaves a register at the bank's pins and is captured in the
strip. Each port is therefore one register-to-register path that crosses the
level boundary, and we split the 863.8 ps left of the 888.8 ps period after
the 25 ps setup uncertainty between the two levels.

The pieces below are estimates from OpenSTA on a small path of DFFHQNx2 and
BUFx4 cells at SS LVT with the 5% late derate, with the wire as lumped load
and Elmore delay of M5 at 19.3 ohm/um and 0.17 fF/um. The longest wire in the strip
runs from its middle to the far end of bank 0 or bank 3, about 260 um, which
the top repeats in three segments of BUFx4. The top's share includes 100 ps
for its clock arrival against the bank's mean, the whole skew allowed over both
levels, and the bank's share 30 ps for its own spread.

=====================================  ============  ============
piece (ps)                             bank input    bank output
=====================================  ============  ============
launch register, clock to output       74 (top)      98 (bank)
three repeated segments, 260 um        280 (top)     280 (top)
last repeater, the SDC driving cell    51 (bank)
setup of the capturing register        18 (bank)     18 (top)
clock arrival, top + bank              100 + 30      100 + 30
top's share                            454           398
bank's share                           99            128
=====================================  ============  ============

That leaves 311 ps of the 863.8 ps unused on an input and 338 ps on an
output. We give each level about half of it, and round to one budget for
every bank port:

=====  =================  ================  =================
mode   port delay (max)   port delay (min)  bank keeps
=====  =================  ================  =================
func   600 ps             0                 263.8 ps
shift  4000 ps            0                 5975 ps
=====  =================  ================  =================

The top then has 146 ps of margin on a bank input and 202 ps on a bank
output, and the bank 165 ps and 136 ps. Note that the bank's outputs are timed
with 8 fF of load, which is a BUFx4 input and about 40 um of M5, so the top
must place its first repeater within 40 um of every bank pin. The minimum
delays of 0 make the bank hold-safe on its own, and the top's real minimum of
a clock-to-output and a repeater is left as margin. In shift mode the bank's
chains are segments of the top's, so its ports get the top's 4000 ps of the
10 ns period.

Resets
------

Each domain has a reset synchronizer (``gemv_reset_sync``), which asserts
asynchronously and releases on the second clock edge. The logic behind it
resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
The core reset reaches the four banks through a registered tree in the
strip, and each bank registers its ``rst_n`` at its north edge like its
other inputs.

Each domain's reset also reaches the other domain through a plain two-flop
synchronizer (``gemv_level_sync``) and clears that domain's end of each
handshake. Neither reset alone can then leave a request standing on one side
that the other side later takes as a START. The start handshake is
four-phase, with request and acknowledge both returning to zero, and has no
edge detector that an asynchronous reset could trip.

The core copies K, N and the token count into clk registers when the
synchronized start arrives, so an APB write or a ``presetn`` during a
projection changes nothing that runs. What each reset clears, what a reset
of one domain alone does and the minimum length of each reset are given in
Powellite-GEMV interface, section Resets.

Power and IR drop
-----------------

===================  ==========  =========================
macro                power (mW)  count
===================  ==========  =========================
``fakeram_256x64``   3.0         8 per bank, 4 in the top
``fakeram7_256x32``  1.6         2 per bank
===================  ==========  =========================

The macros take 27.2 mW per bank and 12 mW in the top, 120.8 mW in all. To
size the grid we assume about 10 mW of logic per bank, which makes about
59 mA per bank at 0.63 V. This stays an estimate until the workload run
gives the activity for a power run.

The bank's grid hangs from the top's M7 straps, so the two drops add. We
share the 2% limit as 0.6% in the bank (3.8 mV at 0.63 V) and 1.4% in the
top (8.8 mV).

=====  ======  ===  ===============================  ==========================
level  layer   dir  width and pitch                  role
=====  ======  ===  ===============================  ==========================
bank   M1, M2  H    0.018 um rails on the cell rows  cell supply
bank   M5      V    0.12 um, a VDD and VSS pair      over the cells and over
                    at 5.4 um pitch (2.7 um over     every macro, tied to the
                    the macros)                      macros' M4 stripes
bank   M6      H    0.288 um, a pair at 5.4 um       straps, the bank's supply
                                                     pins
top    M1, M2  H    0.018 um rails on the cell rows  cell supply in the strip
                                                     and west column
top    M5      V    0.12 um, a pair at 5.4 um        strip and west column,
                    (2.7 um over the SRAMs)          over the activation SRAMs
top    M6      H    0.288 um, a pair at 5.4 um       strip and west column
top    M7      V    0.544 um, a pair at 10.8 um      cross the banks' M6 pins,
                                                     the top's supply pins
=====  ======  ===  ===============================  ==========================

The NPU feeds the top where its M8 straps cross the M7 straps. The top's M6
straps join M5 to M7 in the strip and the west column, with the M6 to M7
cuts spread to meet the kit's V6 spacing.

A hand estimate, with straps fed at both ends and the current density of
the macros (6.8 uA/um2) in the bank, gives about 1.1 mV on M5 and 1.1 mV on
M6 against 3.8 mV. With the bank's average density (2.6 uA/um2) and M8
straps at a 40 um pitch, the M7 straps drop about 3.9 mV against 8.8 mV. The
layer resistances are the kit's. The sign-off IR check replaces these
figures. The bank's sign-off read 0.45% (bank-signoff-4), the top's 1.07% on
VDD and 0.95% on VSS (top-signoff-9 on top-backend-15).

Scan
----

Our odb scripts replace the flops with SDFH scan flops before global
placement and stitch the chains by location after it.

=======  =====  ============================================================
chain    clock  path
=======  =====  ============================================================
0 to 7   clk    ``scan_in[i]``, chain i mod 2 of bank i/2, a segment of the
                top's clk flops, ``scan_out[i]``
8        pclk   the top's pclk flops
=======  =====  ============================================================

Each bank has two chains, over the west and the east half of its flops.
The top's clk flops are cut along x into eight segments of equal length,
and the segments are taken by the chains in the x order of their banks, so
that each lies as near its bank as an even split allows. Each chain is
ordered by cheapest insertion between its entry and its ``scan_out`` pin.
No chain ends on a synchronizer's first stage. The clock gates (ICGx1
behind ``gemv_clock_gate``) take ``scan_en`` on SE, so that gated flops
shift. The reset synchronizer flops have an asynchronous reset and stay out
of the chains. Shift runs at 100 MHz, and each scan port has 4.0 ns of the
10 ns period in each direction.

Threshold voltage
-----------------

At most 32% of the cells may be SLVT. Synthesis maps to RVT cells, and
timing repair may swap to LVT and SLVT. A script of ours counts the SLVT
cells of each level on its routed netlist.

Final revision
--------------

The final revision changes the bank's correction path and, in the fill,
the width of the scale holding register. It must close in the frozen bank
outline with every bank pin in place. The bank's ports, the fill beats and
the scale addressing stay as in the base revision, because both formats use
one scale word per row and 64 codes.
Word i of a row's super-block sb takes the address of the base revision's
64-code group 4 x sb + i.

Super-blocks from the step pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With K a multiple of 1024 a tile has K/32 words in each bank, a multiple of
32, and every tile starts at a multiple of 32 words in its half. The low
five bits of ``step_addr`` therefore count the words of a super-block, and
the bank finds its events from the step pins alone.

=========================  =================================================
event                      step at the pins
=========================  =================================================
32-code group end          ``step_addr[1:0]`` = 3, or a super-block end
super-block end            ``step_addr[4:0]`` = 31, or ``step_tile_last``
super-block start          the first step after ``step_begin`` or after a
                           super-block end
tile start (A from +0)     the first step after ``step_begin`` or after
                           ``step_tile_last``
=========================  =================================================

The final bank does not use ``step_group_last``, which still marks 64-code
groups. The ends at ``step_tile_last`` change nothing for a legal K. They
make every tile give its eight partials for any other KBLK, so that such a
projection still ends.

Scale reads
~~~~~~~~~~~

Every step reads one scale word, at the step's own SRAM read (edge 0 of
that word) and from the half in ``step_half``. Step i of a super-block
(i = ``step_addr[4:0]``) reads the address
``{step_saddr[7:5], (i + 8) mod 32}``, which is word (i/8 + 1) mod 4 of
row i mod 8. The 24 (sc, m) words thus come first, word by word in address
order (word 1 of rows 0 to 7, then word 2, then word 3), and the eight
{dmin, d} words last.

The scale SRAM is read on every step, 32 reads in the 32 steps of a
super-block, so no word can be read twice and each is held in the bank
until its last use. The reads advance with ``step_valid``. The steps of a
tile come on consecutive cycles (Powellite-GEMV interface, section Bank
ports), and the schedule below relies on it.

Edges in the next table count from a super-block's first weight read (edge
0), and a read at edge k is registered at edge k + 1.

==================  ========================================================
edges               event
==================  ========================================================
0 to 7              scale reads of word 1, rows 0 to 7
8 to 15             word 2, rows 0 to 7
16 to 23            word 3, rows 0 to 7
24 to 31            word 0 ({dmin, d}), rows 0 to 7
32                  first weight read of the next super-block, with no gap
4j + 6              32-code group j closes in the row accumulators
4j + 7 to 4j + 10   the two lanes take rows 0 and 1, 2 and 3, 4 and 5, then
                    6 and 7 of group j
4j + 8 to 4j + 11   the running sums take the lanes' products of group j
35 to 38            the lanes take group 7, whose sums go to the holding
                    registers at edges 36 to 39
37 + r              the FP step takes row r
==================  ========================================================

A row's (sc, m) pair must be registered by the edge before its lane takes
it. Row 7 is the tightest case. Its word 1 is registered at edge 8 and is
needed by edge 9 for group 0, and its word 2 is registered at edge 16 and
is needed by edge 17 for group 2, whose pair straddles words 1 and 2. Both
words thus come a cycle early, and the RTL spends that cycle. Each lane
selects its pair a cycle ahead into a register of its own, so that the
32-way select stays out of the products, and row 7's pairs are selected in
the cycles that follow edges 8 and 16. The scale reads can therefore come
no later than this schedule. Read row by row, row 7's word 1 would come at
edge 21, 11 cycles late. The {dmin, d} word of row r is registered at edge
25 + r, before the FP step uses it from edge 37 + r on.

Each word register is written once per super-block and is used for the
last time before the next super-block's read of the same word replaces it.

============  ==================================  ==================
word          last use                            replaced at edge
============  ==================================  ==================
1             lanes of group 2, edge 18           33 + r
2             lanes of group 5, edge 30           41 + r
3             lanes of group 7, edge 38           49 + r
0             FP step of row 7, edge 46           57 + r
============  ==================================  ==================

Handover to the FP step
~~~~~~~~~~~~~~~~~~~~~~~

The FP step takes one row per cycle, rows 0 to 7 at edges 37 to 44. The
lanes start the next super-block's group 0 at edge 39 and the sums of rows
6 and 7 are written at edge 43, so the sums of row 7 would be replaced one edge
before the FP step reads them. This would happen on every pair of
back-to-back super-blocks.

Each row therefore has a pair of holding registers. The lanes write group
7's sums (S1 + sc_7 x dot_7 and S2 + m_7 x asum_7) into the row's holding
registers, and group 0 of the next super-block starts S1 and S2 from its own
terms. The FP step reads only the holding registers, which then stay
unchanged for 32 cycles. A holding register for row 7 alone would be enough
at this schedule, but row 6 would then be read at the very edge at which its
sum is replaced. We hold all eight rows, so that a shift of the lanes or of
the FP step by a cycle cannot break the handover.

============================================  ===========  =====
register                                      bits         flops
============================================  ===========  =====
(sc, m) words 1 to 3, per row                 8 x 96       768
carry-save products of both lanes             2 x 96       192
{dmin, d} word, per row                       8 x 32       256
S1 and S2, per row                            8 x 48       384
holding registers for S1 and S2, per row      8 x 48       384
A, per row (as in the base revision)          8 x 32       256
============================================  ===========  =====

Release and latency
~~~~~~~~~~~~~~~~~~~

The last scale read of a half is the release step's own read, at edge 0,
earlier than in the base revision. The bank keeps the base revision's
release timing, so that ``status_full`` falls at the same edge and the top
sees no change. Row 0's partial is in the ``part_data`` register at edge 12
of the pipeline table, two edges later than in the base revision, which
gives 23 cycles, the most that the scheduler assumes. One edge goes to the
FP step and one to the register between each lane's products and its
running sums (see Final bank RTL).

Final bank RTL
~~~~~~~~~~~~~~

The RTL settles these points that the sections above leave open.

* The running sums S1 and S2 sit in four slots of one row pair each, which
  turn by one slot with every lane cycle. A group turns them once, so the
  lanes always take the head slot and need no row select. The slots hold
  the 8 x 48 flops of the register table above.
* Each lane reduces the six partial products of ``sc x dot`` and of
  ``m x asum`` to a carry-save pair, which is registered. In the next cycle
  one full-adder level and one carry-propagate adder add the pair to the
  running sum, so that the running sum's one-cycle loop holds only these.
  In one cycle the select of the first lane cycle, the six products, the
  adder and the running sum missed the clock by 56 to 62 ps after global
  routing (final-bank-4 and -6).
* Registers that select many bits have one copy for each group of loads,
  kept apart in synthesis, which otherwise merges equal registers: the
  first lane cycle's row select (one per lane and one for the activation
  sum), the FP step's row select (one-hot, for S1, S2 and the scale words),
  the sign of each window term and the sign of the sum. The row
  accumulators' loop control is kept per row in the same way, as the base
  RTL intends.
* The word registers, the holding registers and the running sums are
  loaded through clock gates, 32, 4 and 1 of them, because each is written
  in a few cycles out of many. The bank then has 39 clock gates.
* The fill's scale holding register keeps all 32 bits of each word, where
  the base revision kept bits 19 to 0. This adds 192 flops to the fill.
* The bank ignores ``step_group_last`` and ``step_saddr[4:0]``.
  ``step_saddr[7:5]`` gives the super-block's first scale address.
* The release step's read is delayed by eight edges before it frees the
  half, which gives ``status_full`` exactly the base revision's timing.
* The top has no change. Its stages follow the bank's partials one edge
  later, and it does not check KBLK.

The FP step and the accumulate take the edges of the pipeline table as
follows, for row r of a super-block whose last weight read is at edge 0.

====  ==================================================================
edge  registered result
====  ==================================================================
6+r   magnitudes of S1 and S2 from the row's holding registers, and the
      shifts that normalize them from a tree of their leading bits, and
      the row's {dmin, d} word
7+r   S1 and S2 normalized, both products in carry-save form, and the
      exponents for both places of each product's leading bit (0 for a
      zero product or a scale with exponent field 0)
8+r   ``d x S1`` and ``dmin x S2`` with the exponents of their leading
      bits, and the row's A (+0 at a tile's first super-block)
9+r   the largest leading bit and the three operands aligned to its window
10+r  the exact sum and its negation, formed side by side, and the sign
11+r  the magnitude selected by the sign and normalized, the result's
      exponent and the next one
12+r  the rounded sum in ``part_data`` and in the row's A
====  ==================================================================

Final top
~~~~~~~~~

The top's netlist is the same in both revisions, and the final bank keeps
the base bank's abstract. The final top is therefore built as an ECO on the
base top's signed-off database rather than from synthesis:

* the base top's final database and extraction are read with the final
  bank's views;
* the clock is balanced again to the final bank's latency, by the base
  top's own balance: the bank pins as early as their delay chains allow
  and the top's register groups at the bank pins plus the final bank's
  latency from its slow view;
* setup and hold are repaired, and only nets whose pins changed are routed
  again (a cell swapped for its threshold twin keeps its wires);
* the fill is placed again and the GDS is written with the final bank's.

Its sign-off configuration keeps the top's logic (only sizes, buffers and
delay cells may change), its pins, pin order and outline against the base
top's signed-off database, and bounds the ECO at 5% of the base top's cells
added and 10% of its nets routed again. Beyond that the top would be built
again from synthesis.

Area
~~~~

The requirements estimate about 8% more logic for the final drop. Our hand
count against the first synthesis of the base bank (bank-synth-1: 31,216
cells, 3,074 flops and 3,692 um2 of cells) gives more, mainly because the
8% leaves out the scale store and the holding registers.

=======  ===========  ========================================================
flops    other cells  added against the base bank
=======  ===========  ========================================================
1,024    100          scale store and its write enables
768      0            S1, S2 and the holding registers
0        1,900        two lanes (four small products, adders, and the
                      selection of pairs, sums and rows)
150      3,200        FP step (two normalizers, the exact products, the
                      windowed sum and the selection of the row)
0        50           step decode and scale address
-45      -1,610       the base lane, conversion, scale product and add,
                      removed
0        740          delay buffers, 20% of the added logic as in
                      bank-synth-1
1,897    4,380        total
=======  ===========  ========================================================

At 0.29 um2 per flop (DFFHQNx1) and 0.099 um2 for the mean other cell of
bank-synth-1 this is about 990 um2, or about 6,300 cells. The final bank
would then have about 37,500 cells, 20% more than bank-synth-1, with 27%
more cell area.

========================================  ==================  ===============
figure                                    base                final, estimate
========================================  ==================  ===============
cell area after synthesis                 3,692 um2           about 4,680 um2
starting utilization                      44.0%               about 48.4%
utilization after routing                 48.7%               about 54%
                                          (bank-signoff-2)
placed cells over the rows (15,400 um2)   0.31                about 0.39
========================================  ==================  ===============

The routed figure scales the final's cells by the base bank's growth from
synthesis to routing (1.29, scan flops, buffers, hold cells and taps). The
rows are the core less both macro columns and their 2 um halos.

We take the bank's placement density target, 0.62, as the limit for the
frozen outline. It allows about 9,550 um2 of placed cells over the rows,
which is 70% utilization after routing, or about 7,400 um2 of cells after
synthesis (60% starting utilization) at the base's growth. The estimate
stays inside this with about 2,700 um2 to spare. The risk is local. Most of
the added flops belong at the north end beside the scale SRAMs, where the
input registers, the fill holding registers and the tables already sit, so
the first placement of the final revision must show the north end's bins
within the target. The figures above are a hand count.

The first synthesis of the final bank, final-synth-1, ran the flow's
synthesis script on the patched RTL. It gave 41,489 cells, of which 5,416
are flops and 39 clock gates, and 11,336 um2 with the SRAMs, against 31,216
cells and 9,880 um2 in bank-synth-1. The cell area without the SRAMs grows
from 3,692 um2 to 5,145 um2 (39%), and the cell count by 33%. The hand
count missed mainly flops. The FP step needs about 670 of them for its
seven stages where we counted 150, and the fill's scale holding register
adds 192. With the SRAMs' outline area of 6,320 um2 the starting
utilization is 50.5%, inside the 60% limit above with about 2,250 um2 of
cells to spare.

The first placements of the final bank in the frozen outline (final-bank-2
to -4) came to 55% utilization by the placer's count with the SRAMs, and
to 58% after the tree and its repairs, with no global-route overflow. They
did not meet the clock, which the bank back-end runs record.

Verification
~~~~~~~~~~~~

The final revision's testbench is the base testbench with a patch, and its
expected results come from the final reference model. ``make final-cases``
writes the final-format cases, and ``make final-bench`` runs the bench's ten
runs on the final RTL under the sign-off command, with the same simulator
build as the base bench. The bench prints the same FIGURE lines: cycles,
codes_per_cycle and stream_codes_per_cycle from the workload run, and
latency_cycles, which must be 23 for every half-load that the engine waited
for.

============  ================================================================
run           cases (K, N, tokens)
============  ================================================================
workload      4096, 128, 2
fillrate      the workload case, with both interleaved fill orders
shapes        1024, 8, 1; 3072, 40, 2; 2048, 32, 2; 4096, 8, 1 and 2; a corner
              case at 1024, 80, 2; 1536 padded to 2048, 40, 2; random beats
              at KBLK = 4 (1280, 56, 2)
halfload      1024, 160, 2; 3072, 40, 2; 2048, 32, 2
backpressure  1024, 160, 2; 2048, 32, 2; 3072, 40, 2
reconfig      4096, 8, 2; 2048, 48, 2; 1024, 8, 1
reset_core    1024, 160, 2; 3072, 40, 2; 2048, 32, 2
reset_apb     1024, 160, 2
reset_cross   1024, 8, 1, and random beats at 256, 8, 1 for the sweeps with
              presetn
reset_start   4096, 8, 1, started at each of the first four pclk edges after
              an rst_n release and once during rst_n
seeds         six random cases with K from 1024 to 4096, and corner cases at
              1024, 80, 2 and 2048, 16, 2
============  ================================================================

The projections with random beats check only that every beat is taken, that
N results per token leave with ``res_tlast`` on the last, and that the
projection ends, because their result values are undefined. A START that is
let through after presetn copies the reset values (K = 256), so the sweeps
with presetn cannot use a legal K.

Because the results are rounded to BF16, the final model's own cases give
the same results for a bank that rounds S1 to FP32 before its product, or
that sums without the window, as for the stated arithmetic. The bench's
patch therefore adds three rounding rows to the corner cases. Each puts a
partial above 2^24 into bank 0 and takes all but 126 to 190 of it back
exactly in bank 1, so that each of these errors, and a second rounding in
the accumulate, changes a result of the K = 1024 corner case and of seeds
1, 3 and 5.

We ran ``make final-bench`` with a copy of the base RTL in place of the
final one (final-bench-1). All ten runs failed, on result values in every
run and also on latency in workload, fillrate, shapes and halfload. The
first lines of workload and halfload were::

    fail run/test=workload: BENCH FAIL (140 errors), after: ERROR at 1237.9 ns
      [results]: workload beat 0: got 786d7ccb last 0, expected 425c4173 last 0
    ERROR at 5208.0 ns [timing]: workload half-load 2: latency 21 cycles
    ERROR at 3028.0 ns [timing]: k1024_n160_t2 pass 0 of half-load 1: first
      beat at cycle 1799, expected 1800

On the final RTL of ``eco/rtl.patch`` (final-bench-2, commit 94bdc25) every
run passes: 14 of 14 bench items, 4,397 cycles for the workload, 256 codes
per cycle resident and 227.2 streamed, and a latency of 22 cycles. With
the lane's product register the bench expects 23 cycles, and every run
passes again with the same figures and a latency of 23 (final-bench-3,
commit 7da2319). Coverage, mutants and gate-level simulation have not been
run on the final revision.

The same bench with base-format cases of the same shapes and a latency of 21
passed all ten runs on the base RTL, so the bench's own sequences hold at
the final sizes. The final RTL has not been run on it yet.

Rows per bank
-------------

We plan ROWS = 8, and the requirements accept 6 to 10 with the SRAMs and the
throughput following. Another value changes more than the SRAM count
(ROWS/2 per half), and reopens these parts of the plan:

* Beat packing: a word is 32 x ROWS bits, so a 512-bit beat holds 1.6 words
  at ROWS = 10 and 2.67 at ROWS = 6.
* Scale store: a half needs 32 x ROWS scale words, 320 at ROWS = 10, which
  takes two ``fakeram7_256x32`` per half.
* Lane rate: the correction lane must serve ROWS/8 rows per cycle (1.25 at
  ROWS = 10), twice that in the final revision.

The first synthesis (bank-synth-1) gave 31,216 cells, and we kept ROWS = 8.
The run record Bank through placement, section Synthesis and ROWS, gives the
reasons.
