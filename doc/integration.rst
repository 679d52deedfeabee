Powellite-GEMV integration notes
================================

Powellite-GEMV is a hard block of 510 x 258 um that computes
``y = s_tok * W a`` for one or two decode tokens. It takes weights from the
DMA on its north edge, activations from the vector unit on its west edge and
APB on its south edge, and returns BF16 results to the vector unit. Inside
are four instances of the bank partition ``gemv_bank`` and the top
``gemv_top``, 44 SRAMs in all. The block routes on M1 to M7 and its supply
pins are M7 straps. Ports, registers and the behaviour seen at them are
specified in Powellite-GEMV interface.

Placement
---------

The block is placed at R0. Its north edge faces the DMA path across the NPU,
and its west edge faces the vector unit. MY, MX and R180 keep every SRAM with
its pins on a vertical edge and the M7 straps vertical, so they are legal for
the layout, but they move the pin sides away from the partners that the port
budgets assume. A rotation by 90 degrees is not allowed, because it would
turn the SRAMs' M4 pins and supply stripes across M4's direction.

The chip routes over the block on M8 and above. Inside the outline M1 to M7
belong to the block.

Pins
----

=========================================  =====  ============================
pins                                       edge   position
=========================================  =====  ============================
``fill_``                                  north  middle
``clk``, ``rst_n``                         north  about 17 um east of the
                                                  middle
``scan_in[7:0]``, ``scan_out[7:0]``        north  above the banks
``act_``, ``res_``                         west   north end
``apb_``, ``irq``, ``pclk``, ``presetn``   south  west end
``scan_en``, ``scan_in[8]``,               south  beside the APB pins
``scan_out[8]``
=========================================  =====  ============================

Port timing
-----------

The block is closed against these external delays, measured from the mean
clock arrival at its registers, with a minimum delay of 0. Every input is
assumed to be driven by a BUFx4_ASAP7_75t_R and every output to see 8 fF.
The chip must deliver its side of each path within the rest of the period.

=====================  ======  ==============  =================
ports                  clock   mode            input and output
=====================  ======  ==============  =================
``fill_``              clk     func            490 ps
``act_``, ``res_``     clk     func            355 ps
``apb_``, ``irq``      pclk    func            2.5 ns
all scan ports         both    shift (10 ns)   4.0 ns
=====================  ======  ==============  =================

Clocks
------

``clk`` runs at 1.125 GHz (888.8 ps). Its insertion delay inside the block is
at most 595 ps to the latest register or SRAM clock pin, at SS with the 5%
late derate, and the skew inside the block is at most 100 ps. The chip
balances the vector unit's stream registers and the NoC port's fill
registers against the block's mean insertion, not its latest, because the
port budgets above are measured from the mean. The balance point is the
``clk`` pin on the north edge. On the top of record (top-backend-15 with
bank-backend-7) the flat insertion script read 521.1 ps from the pin to the
latest register or SRAM clock pin at SS, and sign-off (top-signoff-8) put
the mean clock arrival at the port registers at 457.4 ps at SS, 352.7 ps at
TT and 293.1 ps at FF, counted from the clock source, with at most 27.3 ps
between a port register and that mean.

``pclk`` is the 200 MHz APB clock and is asynchronous to ``clk``. It needs no
balancing against clk, since every crossing inside the block goes through a
synchronizer.

In shift mode both clocks run at 100 MHz.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
may be asserted asynchronously and are released inside the block through
synchronizers. Either may be asserted alone at any time. What each one
clears and its minimum length are given in Powellite-GEMV interface,
section Resets.

Weight fill
-----------

The DMA writes weights and scale words through the 512-bit ``fill_`` port,
one beat per cycle at most. The engine fills the four banks' free halves in
half-loads and chooses the half itself, so ``fill_addr`` is only the beat
index of its kind within the half-load. Beat counts per half-load and the
beat layout are in Powellite-GEMV interface, section Fill port rules.

The DMA must follow these rules:

* Every beat of half-load h, for all four banks, comes before any beat of
  half-load h+1. A DMA that sends each bank's weights in one piece
  deadlocks, because a beat of a later half-load blocks the port while it
  waits for a half that only beats queued behind it can free.
* Each beat is sent once. A repeated beat is counted twice and corrupts the
  projection until ``rst_n``.
* Within a half-load the order of banks, kinds and addresses is free. A bank
  takes at most one weight beat per two cycles and one scale beat per 16
  cycles, so the port runs at one beat per cycle only when the DMA
  interleaves the banks.
* For full rate, send weight beats to banks 0, 1, 2 and 3 in turn, and after
  each eight rounds one scale beat to each bank. This matches the 128 to 16
  ratio of a full half-load.

``fill_ready`` is low before START and after the last beat of the
projection. A beat that the engine cannot take yet waits at the port.

Activations and results
-----------------------

After START the block takes the activations of every token on ``act_``,
K/8 beats per token, with ``act_tlast`` on the last beat of each token and
the FP32 token scale in ``act_tuser`` of that beat. ``act_tready`` is low
while a projection computes, so the activations of the next projection load
only after it has started. At K = 4096 this costs 512 cycles per token.

Results leave on ``res_`` with two BF16 rows per 32-bit beat, in the order
given in the interface note, and ``res_tlast`` on the last beat of the
projection. ``res_tready`` may be held low for any time. The engine then
stops issuing work, and no result is lost.

Power
-----

The block's supply pins are its M7 straps, 0.576 um wide, with a VDD and VSS
pair every 10.8 um across the whole outline. The NPU's M8 straps must cross
them at a pitch of at most 40 um for each net, with vias at each crossing.
The block's grid is sized for that pitch by a hand estimate, which the
sign-off IR check will replace.

The static IR-drop limit of 2% per rail is measured from the M7 pins, and
is split as 0.6% inside the banks and 1.4% in the top. The chip's own drop
down to M8 comes on top of it. For the chip's power plan, the SRAMs take
120.8 mW at the stated macro powers. The logic's share is an estimate until
the block's power run.

Scan
----

The block has nine chains with a common ``scan_en``:

=======  =====  ===============================================
chain    clock  contents
=======  =====  ===============================================
0 to 7   clk    part of the top's clk flops and half of one bank
8        pclk   the top's APB and CDC flops
=======  =====  ===============================================

Shift runs at 100 MHz with both clocks at 10 ns, and each scan port has
4.0 ns of the period in each direction. The clock gates pass the clock while
``scan_en`` is high. The chain lengths come from scan insertion and are
reported with the block's netlist.

Limitations
-----------

* A 4096 x 4096 projection streams its weights and takes 73,856 cycles per
  token, plus 512 cycles per token for the activation load, against the
  65,536 that the compute rate of 256 codes per cycle would give. The cause
  is the port width. Weights and scales take 4.5 bits per code, the 512-bit
  port supplies 113.8 codes per cycle, and each resident tile serves two
  tokens, so streaming runs at 227.2 codes per cycle. The full rate of 256
  holds only for passes whose weights are already resident.
* K is a multiple of 256 up to 4096 in the base revision and a multiple of
  1024 in the final revision. Other K must be padded with zero codes and
  zero activations, at a cost in fill and compute in the ratio of the padded
  to the true K.
* A projection serves one or two tokens. The activation load does not
  overlap the computation of the previous projection.
* APB has no error response (``apb_pslverr`` is always low), and ``irq``
  reports only the end of a projection.
