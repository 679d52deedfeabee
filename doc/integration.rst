Powellite-GEMV integration notes
================================

Powellite-GEMV is a hard block of 510 x 258 um that computes
``y = s_tok * W a`` for one or two decode tokens. It takes weights from the
DMA on its north edge, activations from the vector unit on its west edge and
APB on its south edge, and returns BF16 results to the vector unit. Inside
are the top ``gemv_top`` and four instances of the hardened bank partition
``gemv_bank``, with 44 SRAMs in all. The block routes on M1 to M7 and its
supply pins are M7 straps. The ports and the behaviour seen at them are
specified in Powellite-GEMV interface.

The block comes in two revisions with the same ports, outline and pins. The
base revision takes weights in 64-code groups. The final revision takes
32-code groups under super-block scales, and is delivered as patches to the
base revision's RTL and bench. These notes describe the base revision, and
section Final revision lists what changes. The base revision's figures come
from its runs of record, bank-backend-11 with bank-signoff-6 for the bank
and top-backend-27 with top-signoff-15 for the top.

Placement
---------

The block is placed at R0, with its north edge toward the DMA path across
the NPU and its west edge toward the vector unit. MY, MX and R180 keep every
SRAM's pins on a vertical edge and the M7 straps vertical, so they are legal
for the layout, but they move the pins away from the partners that the port
budgets assume. A rotation by 90 degrees is not allowed, because it would
turn the SRAMs' M4 pins and supply bars across M4's preferred direction.

Inside the outline M1 to M7 belong to the block. The chip routes over it on
M8 and above.

Pins
----

Positions are measured from the block's south-west corner and rounded. They
follow from the top's floorplan script on the frozen bank pins, and the DEF
of the hand-off gives every rectangle. Neighbouring pins of a group alternate
between the two layers given.

==============================================  =====  ======  ====================================
pins                                            edge   layers  position
==============================================  =====  ======  ====================================
``clk``                                         north  M7      x 272.0 um, above the channel
                                                               between banks 1 and 2
``fill_`` (524 pins)                            north  M5, M7  x 192.4 to 351.6 um, on both sides
                                                               of ``clk`` at a 0.3 um pitch
``rst_n``                                       north  M5      x 190.3 um, west of the fill port
``scan_in``, ``scan_out`` 0 to 7                north  M5, M7  four pins above each bank, at x
                                                               127, 188, 369 and 490 um for banks
                                                               0 to 3
``act_``, ``res_`` (134 pins)                   west   M4, M6  y 229.1 to 255.9 um, ``act_`` at
                                                               the north
``pclk``, ``presetn``, ``apb_``, ``irq``        south  M5, M7  x 2.3 to 33.7 um, in this order
                                                               from the west
``scan_en``, ``scan_in[8]``, ``scan_out[8]``    south  M5, M7  x 34.1 to 34.9 um
``VDD``, ``VSS``                                none   M7      vertical straps over the whole
                                                               die, 0.544 um wide, a pair every
                                                               10.8 um, and one pair beside the
                                                               centre of each of banks 1 to 3
==============================================  =====  ======  ====================================

The clock pin stands at the mean x of the four bank clock pins, 17 um east
of the middle of the north edge, so that the H-tree to the banks is
symmetric. The scan pins of bank 1 are moved west of ``rst_n``, off the fill
port, and still lie above bank 1.

The supply pins are the core grid's M7 straps and six straps that the
top's grid stage adds. Banks 1 to 3 each get a VDD and a VSS strap on M7
beside their centre (near x 212, 333 and 454 um), over the bank's height,
with V6 arrays onto each of the bank's M6 supply pins. Bank 0 needs none,
because a core strap already lies next to its centre. Each net then has 50
pin shapes on M7 (top-signoff-15 on top-backend-27).

Port timing
-----------

Every budget below is the external delay on the chip's side, counted from
the mean clock arrival at the block's own port registers of that clock, with
a minimum delay of 0. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to see 8 fF. The chip's side of each
path must fit in the budget, and the block's side is closed within the rest
of the period.

=============================================  =====  =================  ==========
ports                                          clock  func, in and out   shift
=============================================  =====  =================  ==========
``fill_``                                      clk    490 ps             4.0 ns
``act_``, ``res_``                             clk    355 ps             4.0 ns
``scan_en``, scan ports 0 to 7                 clk    490 ps             4.0 ns
``apb_``, ``irq``                              pclk   2.5 ns             4.0 ns
``scan_en``, ``scan_in[8]``, ``scan_out[8]``   pclk   2.5 ns             4.0 ns
=============================================  =====  =================  ==========

``scan_en`` is held low in functional mode, and it is timed there against
both clocks because it reaches flops of both. ``rst_n`` and ``presetn`` are
asynchronous. Inside the block each is bounded to 888.8 ps from its pin to
the reset synchronizer of its own domain and has no hold check, so the chip
can drive them from any clock. In shift mode the tester holds them still
and they get 4.0 ns like the other ports.

At each corner, sign-off requires the clock of every port register to
arrive within 5% of the period of the mean over the port registers of that
clock, which is 44.4 ps for ``clk``. On top-backend-27 the clk port registers lie within 34.1 ps of
their mean at SS, 30.1 ps at TT and 28.3 ps at FF (top-signoff-15). In the
bank they lie within 17.4 ps at FF and less at the other corners
(bank-signoff-6).

Clocks
------

``clk`` runs at 1.125 GHz (888.8 ps). Its tree starts at the ``clk`` pin and
runs as an H-tree through the north strip to the four bank clock pins. It
also clocks the top's registers and SRAMs, which are balanced to the bank
pins plus the banks' own latency. The limits are an insertion delay of at
most 595 ps from the pin to the latest register or SRAM clock pin, at SS
with the 5% late derate, and a skew of at most 100 ps over both levels. The
plan gives the top 280 ps of it to the bank pins and the bank 285 ps from
its pin (Powellite-GEMV plan, section Clocking).

The figures below are at SS with the 5% derate and extracted wires unless a
corner is named. The flat figures come from our flat clock script on
top-backend-27 with the bank that it was built on, bank-backend-11.

=======================================  =======  ===========================  ==========================
figure                                   limit    measured                     run
=======================================  =======  ===========================  ==========================
insertion, ``clk`` pin to latest sink    595 ps   503.9 ps                     flat clock, top-backend-27
``clk`` pin to the four bank pins        280 ps   228.4 to 268.2 ps            flat clock, top-backend-27
bank pin to latest sink, flat            285 ps   235.3 to 236.0 ps            flat clock, top-backend-27
spread over every clk sink of the block  100 ps   92.2 ps                      flat clock, top-backend-27
bank alone, pin to latest sink           285 ps   241.7 ps                     bank-backend-10, repeated
                                                                               by bank-backend-11
bank alone, mean arrival                          225.1 ps (TT 166.0, FF       bank-signoff-6
                                                  134.7)
bank alone, skew                         aim 30   35.6 ps                      bank-signoff-6
clock slew at TT                         60 ps    top 53.0 ps, bank 48.9 ps    top-signoff-15,
                                                                               bank-signoff-6
=======================================  =======  ===========================  ==========================

The spread over both levels runs from the registers of bank 2 (late
arrival 422.9 ps) to the SRAMs of bank 1 (515.2 ps). On top-backend-25 it
was 103.1 ps, because the pin of bank 3 came about 50 ps before that of
bank 1. The skew stage of the top, between its grid and final stages,
therefore gives the delay cell in front of the clock buffer of the earliest
bank its slower threshold twin (``clock_balance_eco_13`` goes from
``HB1xp67_ASAP7_75t_L`` to ``HB1xp67_ASAP7_75t_R``). The twin has the same
footprint and pins, so no wire changes. The pin of bank 3 moved from 217.9
to 233.4 ps after the ``clk`` pin, together with the 78 top registers on
the same buffer, and the spread fell to 92.2 ps. The flow read setup
+6.3 ps at SS and hold +8.0 ps at FF on top-backend-27 before and after the
swap.

The chip balances the vector unit's stream registers and the NoC port's fill
registers against the block's mean arrival at its port registers, not its
latest sink, because the port budgets count from that mean. The balance
point is the ``clk`` pin. top-signoff-15 puts that mean at 442.8 ps at SS,
339.5 ps at TT and 280.6 ps at FF after the clock edge at the pin.

``pclk`` is the 200 MHz APB clock and is asynchronous to ``clk``. Its small
tree starts at the ``pclk`` pin and reaches only the APB registers, the pclk
ends of the synchronizers and the ``irq`` register at the south end of the
west column. It needs no balancing against ``clk``, because every crossing
goes through a synchronizer.

In shift mode both clocks run at 100 MHz through the same trees.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
may be asserted asynchronously, and are released inside the block through a
two-flop synchronizer on their own clock. Each clears its own domain's end
of the handshakes and, through a synchronizer, the other domain's end, so
either reset may be asserted alone at any time and the two need no order.

===========  ===============================  =====================================
reset        minimum length                   clears
===========  ===============================  =====================================
``rst_n``    40 clk cycles and 5 pclk cycles  the core, and BUSY on the APB side
``presetn``  5 pclk cycles and 8 clk cycles   every APB register, and the core's
                                              end of the handshakes
===========  ===============================  =====================================

Each length is counted in both clocks, so both clocks must run while a reset
is asserted. The bench's reset runs (reset_core, reset_apb, reset_cross, and
reset_power, reset_assert and reset_start in one run) apply these lengths,
alone and together, and pass on the present RTL (top-function-8). The core
reset reaches the banks through a registered tree in the top, and each
bank's own ``rst_n`` must be low for at least 40 clk cycles. The bank's
shortest need is nine cycles, for the valid pipeline of its correction lane.

While a reset is asserted, and until its release has passed the
synchronizer, no port behind it takes a transfer. ``fill_ready`` and
``act_tready`` are low from the asserting edge of ``rst_n``, and
``apb_pready`` rises with the third pclk edge after ``presetn`` is released.
A START write waits with ``apb_pready`` low while ``rst_n`` is asserted and
until its release has crossed into pclk.
What a reset of one domain alone does to a running projection is given in
Powellite-GEMV interface, section Resets.

Weight fill
-----------

The DMA writes weights and scale words through the 512-bit ``fill_`` port,
one beat per cycle at most. The engine fills the four banks' free halves in
half-loads and chooses the half itself, so ``fill_addr`` is only the beat
index of its kind within the half-load. Beat counts and the beat layout are
given in Powellite-GEMV interface, section Fill port rules.

The DMA must follow these rules:

* Every beat of half-load h, for all four banks, comes before any beat of
  half-load h+1. A DMA that sends each bank's weights in one piece
  deadlocks, because a beat of a later half-load blocks the port while it
  waits for a half that only the beats queued behind it can free.
* Each beat is sent exactly once. A repeated beat is counted again, and the
  projection's results are undefined until ``rst_n``.
* Within a half-load the order of banks, kinds and addresses is free.
  Through the port a bank takes at most one weight beat every third cycle
  and one scale beat every 19th cycle, so the port runs at one beat per
  cycle only when the DMA interleaves the banks.

For full rate we send weight beats to banks 0, 1, 2 and 3 in turn, and after
every eight rounds one scale beat to each bank, which matches the 128 to 16
ratio of a full half-load. The last beat of each half-load still waits one
cycle at the port, so a streamed half-load takes 577 port cycles.
``fill_ready`` is low before START and after the last beat of the
projection.

Activations and results
-----------------------

After START the block takes the activations of every token on ``act_``,
K/8 beats per token, with ``act_tlast`` on the last beat of each token and
the FP32 token scale in ``act_tuser`` of that beat. ``act_tready`` is low
while a projection computes, so the next projection's activations load only
after it has started. At K = 4096 this costs 512 cycles per token.

Results leave on ``res_`` with two BF16 rows per 32-bit beat, in the order
given in Powellite-GEMV interface, section Result rules, and ``res_tlast``
on the last beat of the projection. ``res_tready`` may be held low for any
time. The engine then stops issuing work and no result is lost.

Power and IR drop
-----------------

The block's supply pins are its M7 straps. The NPU's M8 straps must cross
them at a pitch of at most 40 um for each net, with vias at each crossing,
the straps beside the bank centres included. The static IR-drop limit of 2%
per rail is counted from the M7 pins and is split between the levels,
because their drops add. The banks get 0.6% from their M6 pins and the top
1.4% from its M7 pins.

The power figures come from the bench's workload run at TT. The top's limits
give a macro power only for its own activation SRAMs, so in the top's run
each bank counts with the 78.4 mW of its own run.

==================  ==========  ======================  =====  ====================================
level               power (TT)  static IR drop          limit  run
==================  ==========  ======================  =====  ====================================
bank, each of four  78.4 mW     0.37% VDD, 0.45% VSS    0.6%   bank-signoff-6 on bank-backend-11
top level                       1.07% VDD, 0.99% VSS    1.4%   top-signoff-15 on top-backend-27
block               360.6 mW    1.44% VDD, 1.44% VSS    2%     power from top-signoff-15, drop the
                                                               sum of the two rows above
==================  ==========  ======================  =====  ====================================

Of the 360.6 mW, the four banks take 313.7 mW and the logic and SRAMs of
the top itself about 46.9 mW. The activity comes from a simulation without
cell delays, so glitch power is left out. The SRAMs have typical-only
views, so every power and IR figure is an estimate.

The top's largest drop lies in the north strip (7.5 mV on VDD at
``load_slew23483``, top-signoff-15), not at the banks. Without the straps
beside the bank centres the drop at bank 2 read 1.49% on VDD and 1.50% on
VSS (top-signoff-13 on top-backend-24), since sign-off feeds each bank's
current in at its centre.

The IR check feeds each level over its supply pins. The drop along the M7
straps between the chip's M8 crossings is therefore not in these figures.
The plan estimated it by hand at about 3.9 mV for a 40 um M8 pitch.

Scan
----

The block has nine chains with a common ``scan_en``:

=======  =====  =======================================================
chain    clock  path
=======  =====  =======================================================
0 to 7   clk    ``scan_in[i]``, chain i mod 2 of bank i/2, a segment of
                the top's clk flops, ``scan_out[i]``
8        pclk   the top's pclk flops (APB registers and synchronizers)
=======  =====  =======================================================

Shift runs at 100 MHz with both clocks at 10 ns, and each scan port has
4.0 ns of the period in each direction. The clock gates pass the clock while
``scan_en`` is high, and the reset synchronizer flops stay out of the
chains. The chains are stitched after placement, so in the RTL ``scan_out``
is driven low. The interface defines no behaviour with ``scan_en`` high
outside shift, so it must stay low in functional mode.

Our scan shift check shifted a pattern through all nine chains of
top-backend-27's placed top with bank-backend-11 and compared 2,810 bits at
the scan outputs without a mismatch. Each bank has two chains of 1,537
flops (bank-backend-3), and the check passed on bank-backend-11's two
chains alone as well.

Bank abstract
-------------

``gemv_bank`` is a hard macro of 109.0 x 215.0 um (23,435 um2), placed four
times at R0 in a row under the north strip. Its abstract LEF blocks M1 to M6
over the whole core (x 1.08 to 107.892 um, y 1.057 to 215 um), so the top
crosses a bank only on M7 and reaches it only at its pins. Every signal pin
is on the north edge, on M3 and M5 in turn. The supply pins are 40 VDD and
40 VSS straps on M6, horizontal across the core, 0.288 um wide, with a pair
every 5.4 um, which the top's M7 straps cross.

Positions are from the bank's west edge, as listed in the frozen pin file of
the bank's flow settings.

===============================================  ===  ======  ============
pins                                             dir  layers  x (um)
===============================================  ===  ======  ============
``fill_data[511:0]``                             in   M3, M5  17.9 to 74.4
``clk``                                          in   M5      54.5
``fill_valid``, ``fill_scale``, ``fill_addr``    in   M3, M5  74.6 to 75.4
``fill_wbeats[7:0]``, ``fill_sbeats[4:0]``       in   M3, M5  75.5 to 76.9
``fill_wready``, ``fill_sready``                 out  M5, M3  77.0, 77.1
``act_data[63:0]``                               in   M3, M5  77.2 to 84.1
``step_`` (22 pins)                              in   M3, M5  84.3 to 86.6
``part_valid``, ``part_data[31:0]``              out  M3, M5  86.7 to 90.3
``status_full[1:0]``                             out  M3, M5  90.3 to 90.4
``rst_n``                                        in   M3      90.6
``scan_en``, ``scan_in[1:0]``                    in   M3, M5  90.7 to 90.9
``scan_out[1:0]``                                out  M3, M5  91.0, 91.1
``VDD``, ``VSS``                                      M6      straps
===============================================  ===  ======  ============

The outline and every pin are frozen since RTL freeze. Our outline check
compares each routed bank with the frozen list, and passed on
bank-backend-11 with top-backend-27. Every bank port is a
register-to-register path to the north strip, and the bank is closed
against these budgets, counted from its own mean clock arrival:

=====  ===================  ================  ===============================
mode   input and output     minimum           drive and load
=====  ===================  ================  ===============================
func   600 ps               0                 ``BUFx4_ASAP7_75t_R``, 8 fF
shift  4.0 ns               0                 ``BUFx4_ASAP7_75t_R``, 8 fF
=====  ===================  ================  ===============================

The 8 fF load covers a BUFx4 input and about 40 um of M5, so the top places
its first repeater within 40 um of every bank pin. The bank's ``rst_n`` is
synchronous to ``clk`` and is registered at the pin like every other input.

Hand-off views
--------------

``make handoff`` builds both levels and collects the views of the base
revision under ``build/handoff/base``, one folder per level:

================================  =========================================
view                              files
================================  =========================================
layout                            ``NAME.gds``, the top's with the bank's
                                  GDS inside, and ``NAME.def``
netlist                           ``NAME.v``, and ``NAME.power.v`` with
                                  the supply connections
parasitics                        ``NAME.slow.spef``, ``NAME.typical.spef``
                                  and ``NAME.fast.spef``
constraints                       ``NAME.func.sdc`` and ``NAME.shift.sdc``
bank abstract                     ``gemv_bank.lef``
bank timing                       ``gemv_bank_slow.lib``,
                                  ``gemv_bank_typical.lib`` and
                                  ``gemv_bank_fast.lib``
================================  =========================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are the same extraction. Each bank Liberty view is written in a session of
its own that loads only its corner, because with several corners loaded
every view gets the slow clock-to-output. They are timed from a copy
of the functional SDC without ``set_driving_cell``, which would otherwise
be counted into every arc. The SDCs source the sign-off command's
``sdc.tcl`` for ``at_mean_arrival``, so an STA run outside the project needs
that file or a reference pin of its own.

``make handoff-final`` collects the same views of the final revision
under ``build/handoff/final``; it ran on final-bank-14 and final-top-5
(734 MB).

The hand-off has no LEF or Liberty view of the top itself. ``make handoff``
collected the base revision's views from the build folder of
top-backend-27 and bank-backend-11.

Sign-off
--------

Both levels of the base revision pass sign-off:

=====  ===============  ==============  =======================  =========  ========
level  layout           sign-off run    result                   setup, SS  hold, FF
=====  ===============  ==============  =======================  =========  ========
bank   bank-backend-11  bank-signoff-6  SIGNOFF PASS, 29 checks  +1.5 ps    +14.3 ps
top    top-backend-27   top-signoff-15  SIGNOFF PASS, 29 checks  +6.3 ps    +8.0 ps
=====  ===============  ==============  =======================  =========  ========

bank-backend-11 is ``make bank`` from a clean checkout at commit 6e65a55,
and it repeats bank-backend-10 byte for byte apart from the date in the
GDS. top-backend-27 is built on bank-backend-11's views. In top-signoff-15
setup and hold pass in both modes, DRC is clean on the 266 of the die's
1,326 windows that it checks, and LVS and the levels check pass.

Our own checks pass on top-backend-27 with bank-backend-11. Flat timing
over both levels passes in all six views, with setup +2.4 ps at SS (into
the write data of bank 0's weight SRAMs, an estimate) and hold +7.4 ps at
FF. Flat clock, stage slack, the outline and frozen bank pins, the SLVT
share (13.6% of the top's cells, 2.6% with the banks, 0.0% in the bank),
four-state and scan shift pass as well.

One ``make signoff`` from a clean checkout at commit 478f743 rebuilt both
levels to GDS and passed every step: bank-signoff-7 and top-signoff-16
give SIGNOFF PASS with 29 and 30 checks passing, and every own check
passes. Its databases equal bank-backend-11's and top-backend-27's byte for
byte, so the figures above hold for that build too.

Final revision
--------------

The final revision replaces the weight format and the bank's correction
path. Its RTL, bench and model are patches in ``eco/`` against the base
revision, which ``make final-rtl``, ``make final-cases`` and
``make final-bench`` apply to copies. The top's RTL is unchanged.

==============================  ===========================  ===========================
item                            base                         final
==============================  ===========================  ===========================
group                           64 codes, BF16 scale and     32 codes, 6-bit scale and
                                4-bit zero point             6-bit min
super-block                     none                         256 codes, BF16 d and dmin
scale words per row             one per 64 codes             four per super-block, in
                                                             the same SRAMs
K                               multiple of 256, up to 4096  multiple of 1024, up to 4096
latency                         21 cycles (top-signoff-15)   23 cycles (final-bench-3)
codes per cycle                 256 resident, 227.2          256 resident, 227.2
                                streamed (top-signoff-15)    streamed (final-bench-3)
bank cells after synthesis      31,236 (bank-signoff-6)      44,854 (final-synth-2)
starting utilization            44.0% (bank-synth-1)         52.2% (final-synth-2)
ports, registers, fill beats    as in the interface          unchanged
bank outline and pins           109.0 x 215.0 um, frozen     unchanged
layout and views                bank-backend-11 and          final-bank-14 and
                                top-backend-27, with their   final-top-5, views built
                                hand-off views               by make handoff-final
sign-off                        bank-signoff-6 and           bank: final-bank-signoff-4,
                                top-signoff-15, both         SIGNOFF PASS; top:
                                SIGNOFF PASS                 final-top-signoff-2, SIGNOFF
                                                             PASS; flat timing misses
bank clock                      insertion 241.7 ps from the  insertion 248.9 ps from the
                                pin, skew 35.6 ps            pin, skew 46.9 ps
bank power, IR                  78.4 mW, 0.45%               81.3 mW, 0.47%
==============================  ===========================  ===========================

In the final revision KBLK must be 3, 7, 11 or 15. The engine does not
check it, and with any other KBLK the projection ends normally but its
results are undefined. The final bank leaves ``step_group_last`` and
``step_saddr[4:0]`` unread, and its pins stay. The scale word fields are
given in Powellite-GEMV plan, section Final format.

The final bank is signed off in the base bank's outline, with every pin
on its layer and rectangle (final-bank-signoff-4 on final-bank-14: setup
+7.0 ps at SS and hold +11.2 ps at FF in both modes, clock slew 58.0 ps at
TT, port skew 19.0 ps, IR drop 0.44% and 0.47%, 81.3 mW at TT on the
workload). Its abstract has the same pins and obstructions as the base
bank's, and adds the SLVT implant layers to the obstructions, since the
final bank uses SLVT cells. The final bank's registers sit about 12 ps
later behind its ``clk`` pin than the base bank's.

The final top is built as an ECO on the base top's signed-off database
(top-backend-28) with the final bank's views, in three stages: eco
(clock balance to the final bank's latency, repair, incremental route),
retime (balance and repair again on the eco stage's extraction) and touch
(the bank master's implant obstructions and the last hold endpoints).
Its sign-off run (final-top-signoff-2) gives SIGNOFF PASS with 30 checks:
setup +2.8 ps at SS and hold +2.2 ps at FF in both modes, port skew 31.2
ps, clock slew 42.9 ps, IR drop 1.07% and 1.01%, 372.4 mW with the four
banks at TT on the workload, DRC 0 and LVS pass, 239 cells added and 1,194
nets rerouted against the base top. The own flat timing over both levels
fails at SS by 22.7 ps of setup from the top's fill router into bank 3,
because the fill router's gated bus group is clocked about 60 ps after
the other top groups; flat clock passes with an insertion of 513.5 ps,
bank pins at 229.5 to 268.6 ps from the ``clk`` pin and a skew of 85.8 ps.
Until that is closed, the final revision's top is not ready for
integration.

What has not been measured
--------------------------

* Every timing path through an SRAM rests on the SRAMs' typical-only views
  with a 10% derate, and the power and IR figures on the same views, so
  these figures are estimates.
* The drop along the top's M7 straps between the chip's M8 crossings.
* A streamed 4096 x 4096 projection. Its cycle count under Limitations,
  plus 512 cycles for the activation load, is derived from the fill port's
  577 cycles per half-load.

Limitations
-----------

* A 4096 x 4096 projection streams its weights and takes 73,856 cycles per
  token against the 65,536 that the compute rate of 256 codes per cycle
  would give. The 512-bit port carries 113.8 codes per cycle at 4.5 bits per
  code, and each resident tile serves two tokens, so streaming runs at
  227.2 codes per cycle (the bench in top-signoff-15). The full rate holds
  only for passes whose weights are already resident.
* Other K must be padded with zero codes and zero activations to a legal K,
  at a cost in fill and compute in the ratio of the padded to the true K.
* A projection serves one or two tokens, and the activation load does not
  overlap the computation of the previous projection.
* APB has no error response (``apb_pslverr`` is always low), and ``irq``
  reports only the end of a projection.
