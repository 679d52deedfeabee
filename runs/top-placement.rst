Top through placement and its first global route
=================================================

The top was synthesized with ``gemv_bank`` as a black box and placed on its
510 x 258 um floorplan with the four banks as hard macros, using the bank's
abstract and Liberty view written from the placed bank. The first synthesis
of the finished top RTL (top-synth-1) gave 28,340 cells; after the result
FIFO moved to 32 clock gates and the reduction was reworked, top-synth-2
gave 22,182 cells and 5,599 um2 with its four activation SRAMs, against the
specification's estimate of 14,000.

.. image:: gemv_top_place.png
   :width: 600

Timing
------

Only the activation buffer's read path fails. The SRAM that feeds bank 3
sits in the west column, and its capture register was placed toward bank 3,
so one output net of 89 fF runs unbuffered across the macro row::

    u_act.g_sram[3].u_sram.u_macro/rd_out[27] (fakeram_256x64)   239.8
    wire17592/Y (BUFx16f_ASAP7_75t_L)                             362.3
    place15815/A (BUFx12f_ASAP7_75t_L)          slew 1659.7       912.4
    u_act.act_read[219]$_DFF_P_/D                                1099.4
    slack (VIOLATED)                                              -263.8

=============  ========  ========
run            WNS (ps)  TNS (ps)
=============  ========  ========
top-place-1    -614.5    -4,666
top-place-2    -263.9    -1,992
top-groute-1   -189.0    -16,345
=============  ========  ========

The flow then held the ``act_read`` capture registers and the ``bank_act``
transport registers in placement regions beside the SRAMs and along the
strip, and the path closed. With it, top-place-3 reached -99.3 ps. Its 20
worst paths are all in the first stage of the token-scale multiply, from
``u_reduce.u_add.kept`` and ``u_reduce.row_scale`` to
``u_reduce.u_scale.sum_q`` and ``carry_q`` (25 to 28 cells with buffers).
Next come ``fill_valid`` to ``u_fill.port_tiles_left`` and ``last_ready_q``
(-56 ps, 8 to 11 cells behind the 490 ps port budget). After global route
(top-groute-2) the four-operand add's alignment (-134 ps) and the
sequencer's half loop (-128 ps) join them.

=============  ========  ========
run            WNS (ps)  TNS (ps)
=============  ========  ========
top-place-3    -99.3     -2,325
top-groute-2   -190.2    -15,449
=============  ========  ========

Both path groups are logic depth at LVT and RVT: the cells on them are
already the fastest of those flavours after repair. We let placement repair
swap cells to SLVT, which synthesis still does not use, and top-place-4 met
888.8 ps at SS with 6.1% SLVT cells in the top (1,917 of 31,681), far under
the specification's 32%::

    tns max 0.00
    wns max 0.00
    worst slack max 3.86

=============  ========  ========  =========
run            WNS (ps)  TNS (ps)  SLVT
=============  ========  ========  =========
top-place-3    -99.3     -2,325    0.0%
top-place-4    0.0       0.0       6.1%
top-groute-3   -154.9    -17,306   6.1%
=============  ========  ========  =========

At global route (top-groute-3) the four-operand add's alignment and
accumulation paths read up to 155 ps short with the router's parasitics,
because the groute stage does no repair yet. The clock-tree and
global-route stages of the back end repair timing and must close that.

North strip
-----------

The global routes (top-groute-1 to top-groute-3) have no overflow on any
layer. The
congestion map shows the strip over banks 0 to 2 as the busiest region, as
the plan's track count predicts, with M4 at 28.5% and M2 at 25.8% over the
whole die::

    M2   1058841   272732   25.76%   0 / 0 / 0
    M4    986811   281594   28.54%   0 / 0 / 0
    M6    655235   145654   22.23%   0 / 0 / 0
    Total                  18.42%    0 / 0 / 0

.. image:: gemv_top_groute3_congestion.png
   :width: 600

Not run: the clock tree, detailed routing and extraction of the top.
