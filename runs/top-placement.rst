Top through placement and its first global route
=================================================

The top was synthesized with ``gemv_bank`` as a black box (top-synth-1:
28,340 cells, 6,191 um2 with its four activation SRAMs, 3,821 flops) and
placed on its 510 x 258 um floorplan with the four banks as hard macros,
using the bank's abstract and Liberty view written from the placed bank.
The count is twice the specification's estimate of 14,000; about 2,100 of
the cells are buffers and inverters, and 32 clock gates on the result FIFO
keep its entries from being muxed flops.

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

The fix is to keep each activation SRAM's capture register beside the SRAM
and to carry the word to its bank in a transport register along the north
strip, with the SRAM that feeds bank 3 at the north end of the column. That
fix has not been run. The top therefore misses the placed-timing aim of
44 ps, on this one path group.

North strip
-----------

The first global route (top-groute-1) has no overflow on any layer. The
congestion map shows the strip over banks 0 to 2 as the busiest region, as
the plan's track count predicts, with M4 at 28.5% and M2 at 25.8% over the
whole die::

    M2   1058841   272732   25.76%   0 / 0 / 0
    M4    986811   281594   28.54%   0 / 0 / 0
    M6    655235   145654   22.23%   0 / 0 / 0
    Total                  18.42%    0 / 0 / 0

.. image:: gemv_top_groute_congestion.png
   :width: 600

Not run: the clock tree, detailed routing and extraction of the top.
