Powellite-GEMV interface
========================

This note gives everything that can be seen at the ports and registers of
``gemv_top`` and of the bank partition ``gemv_bank``. A testbench that drives
only these ports must be able to predict every output from it, with the
arithmetic of the plan (section "Arithmetic").

Projection
----------

A projection computes ``y = s_tok * W a`` for one or two tokens. The host
programs K, N and the token count over APB and writes ``CTRL.START``. From
then on the engine takes the activations of every token on ``act_`` and the
weights on ``fill_``, computes, and streams the results on ``res_``. When the
last result beat has left, ``STATUS.DONE`` is set and ``irq`` rises if
enabled.

Sizes follow from the configuration:

* K = 256 x (KBLK + 1), from 256 to 4096.
* N = 8 x (NTILE + 1). A tile is 8 rows of W over all of K.
* TOKENS = 1 + TWO.
* Each bank owns a quarter of K (K/4 codes, K/32 words of a tile).
* T = floor(8192 / K) tiles make a half-load. A projection has
  H = ceil((N/8) / T) half-loads, the last of which holds
  N/8 - (H-1) x T tiles.
* A half-load of ``tiles`` tiles has ``tiles x K/64`` weight beats and
  ``ceil(tiles x K/512)`` scale beats per bank.

Top ports
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

=========  ===  ===================================================
port       dir  meaning
=========  ===  ===================================================
clk        in   core clock, 888.8 ps
rst_n      in   core reset, active low, asserted asynchronously
pclk       in   APB clock, 5 ns, asynchronous to clk
presetn    in   APB reset, active low, asserted asynchronously
=========  ===  ===================================================

Weight fill (north edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  ===============================================
port              dir  meaning
================  ===  ===============================================
fill_valid        in   a beat is offered
fill_ready        out  the beat is taken at a rising edge of clk when
                       both are high
fill_bank[1:0]    in   target bank
fill_scale        in   1 for a scale beat, 0 for a weight beat
fill_addr[6:0]    in   beat index of its kind within the half-load
fill_data[511:0]  in   beat data
================  ===  ===============================================

Activation stream (west edge, clk, AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ===============================================
port             dir  meaning
===============  ===  ===============================================
act_tvalid       in   AXI4-Stream valid
act_tready       out  AXI4-Stream ready
act_tdata[63:0]  in   eight INT8 activations, element 8w+c in bits
                      8c+7:8c of beat w
act_tlast        in   last beat of a token
act_tuser[31:0]  in   FP32 token scale s_tok, taken on a beat with
                      act_tlast set
===============  ===  ===============================================

Result stream (west edge, clk, AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ===============================================
port             dir  meaning
===============  ===  ===============================================
res_tvalid       out  AXI4-Stream valid
res_tready       in   AXI4-Stream ready
res_tdata[31:0]  out  two BF16 results, the even row in bits 15:0 and
                      the odd row in bits 31:16
res_tlast        out  last beat of the projection
===============  ===  ===============================================

``res_tdata`` and ``res_tlast`` are 0 while ``res_tvalid`` is low.

APB and interrupt (south edge, pclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ==============================================
port               dir  meaning
=================  ===  ==============================================
apb_psel           in   APB select
apb_penable        in   APB enable
apb_pwrite         in   APB write
apb_paddr[7:0]     in   byte address, bits 1:0 ignored
apb_pwdata[31:0]   in   write data
apb_prdata[31:0]   out  read data
apb_pready         out  low while presetn is in effect, and while a START
                        write waits out rst_n (Resets), else high
apb_pslverr        out  always low
irq                out  STATUS.DONE and CTRL.IRQ_EN, from a pclk register.
                        irq changes at the same pclk edge as DONE or
                        IRQ_EN
=================  ===  ==============================================

``apb_prdata`` is 0 outside the access phase of a read. Once presetn has
been released, every transfer has no wait state, except a START write while
rst_n is asserted or its release is crossing. ``apb_pready`` rises with the
third pclk edge after presetn is released, and ``irq`` is low from the first
pclk edge after presetn is asserted. Outside the access phase ``apb_pready`` may
also be low in the cycle after a START write.

Scan
~~~~

=============  ===  ==================================================
port           dir  meaning
=============  ===  ==================================================
scan_en        in   shift enable, 0 in functional mode
scan_in[8:0]   in   chain inputs: 0 to 7 clk chains, 8 the pclk chain
scan_out[8:0]  out  chain outputs
=============  ===  ==================================================

The clk chain i passes through the top and through chain i mod 2 of bank
i/2. Chains are stitched after placement, so that in the RTL ``scan_out``
is driven low.

APB registers
-------------

Every register is 32 bits. Reads of undefined addresses and undefined bits
return 0, and writes to them are ignored.

======  ======  =====  ======  ==============================================
offset  name    bits   access  meaning
======  ======  =====  ======  ==============================================
0x00    CTRL    0      W       START: write 1 to start a projection
                1      RW      IRQ_EN: irq follows STATUS.DONE
0x04    STATUS  0      R       BUSY: a projection was started and has not
                               ended
                1      R/W1C   DONE: a projection ended; write 1 to clear
0x08    KBLK    3:0    RW      K / 256 - 1
0x0C    NTILE   15:0   RW      N / 8 - 1
0x10    TOKENS  0      RW      TWO: 1 for two tokens, 0 for one
0x14    ID      31:0   R       0x47454D56
======  ======  =====  ======  ==============================================

All fields reset to 0 with presetn (so K = 256, N = 8, one token).

* START while BUSY is 1 is ignored. Writing 1 to START and to IRQ_EN in one
  write both take effect. START reads as 0.
* Writes to KBLK, NTILE and TOKENS while BUSY is 1 are ignored. The core
  copies them when it takes the start, so the running projection never sees
  a change.
* DONE is set when the core reports the end of the projection that this
  APB side started, within 8 pclk cycles of the clk edge that took the last
  result beat. A write of 1 to DONE in the same cycle as the setting leaves
  DONE set. START does not change DONE, so software clears DONE before
  START.
* A START written after a presetn copies the registers as written since, or
  their reset values. A START still crossing when presetn comes is cancelled
  or runs with the values it was written with.
* BUSY is 1 from the START write until DONE is set, and also while the core
  still reports a projection in progress (after a presetn alone, see
  Resets).
* In the final revision K must be a multiple of 1024, so KBLK must be 3, 7,
  11 or 15. The engine does not check this. With any other KBLK a projection
  takes the beats and activations of that K, streams N results per token
  and ends as in the base revision, but the values of its results are
  undefined.

Fill port rules
---------------

A weight beat carries two 256-bit words of the half-load: word 2b in bits
255:0 and word 2b+1 in bits 511:256, where b is ``fill_addr``. Word
``w = t x K/32 + j`` holds word j of tile t of the half-load, and its bits
``32r+4c+3 : 32r+4c`` hold the unsigned 4-bit code of row r (0 to 7) of that
tile at position ``k = bank x K/4 + 8j + c`` of K.

A scale beat carries 16 scale words, word ``16b + i`` in bits
``32i+31 : 32i``. Scale word ``s = (t x G + g) x 8 + r``, with G = K/256
groups per tile per bank, belongs to row r of tile t and to group g of the
bank's quarter (codes ``bank x K/4 + 64g`` to ``+63``). In the base revision
bits 15:0 hold the BF16 scale, bits 19:16 the zero point, and the other bits
are ignored. Words of a half-used last scale beat beyond the half-load are
ignored.

In the final revision word i (0 to 3) of row r and super-block sb (256
codes of the bank's quarter) is the scale word with g = 4 x sb + i. The
fields of the four words are given in the plan, section Arithmetic.

* ``fill_ready`` is low before START and after the last beat of the last
  half-load, so beats are accepted only while a projection takes them.
* Every beat of half-load h, for all four banks, must come before any beat
  of half-load h+1. Within a half-load the order of banks, kinds and
  addresses is free. A beat of h+1 sent early can block the port for good,
  because it waits for a half that only the computation of h frees, and
  that computation needs the beats behind it.
* Each beat is sent exactly once. A repeated beat is written again and
  counted again, so the bank declares the half-load complete one beat early.
  The results of that projection are then undefined and it may not end;
  rst_n recovers.
* A beat for a bank whose holding register of that kind is busy, or whose
  next half is still in use, waits in the fill router's bus register, and
  the beats behind it wait at the port with ``fill_ready`` low. The port
  takes one beat per cycle when the DMA interleaves banks and sends one
  scale beat per eight weight beats to each bank, except that the last beat
  of each half-load waits one cycle at the port, until its bank can take it
  straight from the bus register. This keeps the fill-to-read offsets below
  exact, and a streamed half-load takes 577 port cycles. Through the port a
  bank takes a weight beat at most every third cycle and a scale beat at
  most every 19th, so weight beats that alternate between two banks, for
  example, are taken two in every three cycles.
* ``fill_valid`` may fall, and the beat may change, before the beat is
  taken.

A half-load is complete in a bank when all its beats have been counted and
both holding registers have drained into the SRAMs. The engine starts a
half-load's first read only when it is complete in all four banks.

Activation rules
----------------

``act_tready`` is high only from START until TOKENS x K/8 beats have been
taken. Beat w of token t goes to slot t of the activation buffer. The token
scale of slot t is the ``act_tuser`` of the last beat of that token's beats
that had ``act_tlast`` set. A token with ``act_tlast`` on none of its beats
has an undefined scale, so its results are undefined, and the projection
ends normally. Beats offered at any other time wait.

Result rules
------------

Results leave in the order in which the engine computes them: for each
half-load, for each token, for each tile of the half-load, four beats for
rows 8u to 8u+7 of W, where u is the tile's index in the projection.
``res_tlast`` marks the last beat of the projection. ``res_tready`` may be
low for any time; the engine then stops issuing tiles whose results it
cannot hold, and no result is lost or reordered.

Timing that the testbench measures
----------------------------------

* The latency of a tile is counted from the clock edge of its last weight
  read to the edge at which its first result beat is first valid on
  ``res_`` (the edge after which ``res_tvalid`` is high), with
  ``res_tready`` high. It is at most 23 cycles (21 in the
  base revision, 23 in the final revision).
* When the engine waits for a half-load, its first weight read comes
  exactly FILL_TO_READ_W cycles after the edge that took the half-load's
  last beat if that beat was a weight beat and E_S is at least 14 cycles
  before it, and FILL_TO_READ_S cycles after E_S otherwise. In general the
  first read comes at the later of E_W + FILL_TO_READ_W and E_S +
  FILL_TO_READ_S, where E_W is the edge that took the half-load's last
  weight beat over all four banks. E_S is one edge before the half-load's
  last scale beat reaches its bank. A scale beat reaches its bank at the
  edge after the port takes it, or 19 edges after the previous scale beat
  to that bank reached it, if that is later. The last read of the first tile of that
  half-load follows K/32 - 1 cycles later. Both offsets are given in the
  table below and checked by an assertion in the RTL.

==============  =====
offset          value
==============  =====
FILL_TO_READ_W  10
FILL_TO_READ_S  24
==============  =====

Resets
------

=======  ==================  =================================================
reset    minimum length      what it clears
=======  ==================  =================================================
rst_n    40 clk cycles and   the whole core (banks, buffers, sequencer,
         5 pclk cycles       result FIFO), and through a synchronizer the
                             pclk side of the start handshake: BUSY falls
                             with the third pclk edge after the assertion,
                             DONE is not set, configuration registers keep
                             their values
presetn  5 pclk cycles and   every APB register and the pclk side of the
         8 clk cycles        handshakes, and through a synchronizer the core
                             side of the handshakes
=======  ==================  =================================================

* rst_n alone during a projection ends it. No result beat is valid after
  the reset takes effect, and no projection starts until the next START.
* presetn alone during a projection lets the core finish it and stream all
  its results, but its end is not reported: DONE stays 0 and irq low. BUSY
  reads 1 until the core has finished, and falls within 8 pclk cycles of
  the clk edge that took the last result beat, as DONE would be set. START
  is ignored until then.
* A reset of one domain that comes while a START is still crossing to the
  core either cancels that start, so that no result beat comes, or lets it
  through, so that the projection runs as above. It never starts a second
  projection, and no projection starts without a START.
* A START whose write completes at the first or second pclk edge after
  rst_n is asserted is cancelled: BUSY falls with the third pclk edge and
  DONE is not set. A START written later while rst_n is asserted, or while
  its release is still crossing into pclk, waits with ``apb_pready`` low
  until the release has crossed, and then runs and ends with DONE.
* A reset of one domain that comes while the end of a projection is
  crossing back may leave DONE at 0. The projection's result beats have all
  left by then.
* While a reset is asserted, and until its release has passed the
  synchronizer, no port behind it takes a transfer: ``fill_ready`` and
  ``act_tready`` are low from the asserting edge of rst_n on,
  ``res_tvalid`` is low, and ``apb_pready`` is low from the asserting edge
  of presetn on. An access in the first cycle after a reset ends is taken
  normally or waits for ready.

Bank ports
----------

The bank is driven only by the top. Its reset ``rst_n`` is synchronous to
``clk`` (the top's registered reset tree) and must stay low for at least 40
clk cycles, as the core reset does. The bank's shortest own need is nine
cycles, for the lane's valid pipeline, which is cleared only through the
reset reader stage ahead of it. Every input is registered at the
bank's north edge before use, and ``part_``, ``status_`` and the fill readies
come from registers.

==================  ===  ======================================================
port                dir  meaning
==================  ===  ======================================================
clk                 in   core clock
rst_n               in   synchronous reset, active low
scan_en             in   shift enable
scan_in[1:0]        in   chain inputs
scan_out[1:0]       out  chain outputs
fill_valid          in   a beat for this bank is offered
fill_scale          in   kind of the beat
fill_addr[6:0]      in   beat index of its kind in the half-load
fill_data[511:0]    in   beat data
fill_wbeats[7:0]    in   weight beats of the half-load being filled
fill_sbeats[4:0]    in   scale beats of the half-load being filled
fill_wready         out  a weight beat can be taken
fill_sready         out  a scale beat can be taken
step_valid          in   read one weight word
step_half           in   half to read
step_addr[7:0]      in   weight word address in the half
step_saddr[7:0]     in   first scale address of the current 64-code
                         group, on every step
step_group_last     in   the word ends a group
step_tile_last      in   the word ends a tile (with step_group_last)
step_release        in   the word is the half's last use; the half is freed
                         after the group's last scale read
step_begin          in   a projection starts: fill state cleared, both
                         halves free, filling starts with H0
act_data[63:0]      in   activation word of the step one cycle earlier
part_valid          out  one FP32 row partial
part_data[31:0]     out  the partial, row 0 of the tile first
status_full[1:0]    out  half h is complete and not yet freed
==================  ===  ======================================================

* A beat is taken when ``fill_valid`` is high and the ready of its kind is
  high. ``fill_wready`` and ``fill_sready`` fall only after an edge that took
  a beat of their kind, or in reset. The bank fills H0 first, then alternates. Once it has counted
  ``fill_wbeats`` weight and ``fill_sbeats`` scale beats it switches to the
  other half, whose beats it takes only once that half is free.
  ``status_full[h]`` rises when the half-load is complete (both holding
  registers drained).
* A step is at the pins in cycle c (launched at edge c). The bank registers
  it at edge c+1, its SRAM read is at edge c+2 (edge 0 of the plan's
  pipeline table), and ``act_data`` for it is at the pins in cycle c+1. Row 0's partial of a tile is valid at the pins after edge 10
  (edge 11 in the final revision) counted from the read of the tile's last
  word, and rows 1 to 7 follow on consecutive cycles.
* ``step_saddr`` is driven on every step, although the base revision uses it
  only with ``step_group_last``. The final revision reads one scale word
  with every step, in the order given in the plan, section Final revision.
* The steps of a tile are at the pins on consecutive cycles, and the top
  pauses only before a tile's first step. The final revision relies on
  this, because its scale reads advance with the steps while its lanes
  follow each group end on a fixed schedule.
* ``status_full[h]`` falls 10 cycles after the step with ``step_release``
  was at the pins, in both revisions. The top looks at a half's flag only
  after it has used the other half, so it never sees a stale 1.
  ``step_release`` comes only with ``step_group_last``, and group ends are
  at least 8 steps apart.
* ``fill_wbeats`` and ``fill_sbeats`` are sampled with every beat and hold
  the counts of the half-load that the beat at the pins belongs to.
* The bank takes a weight beat at most every second cycle and a scale beat
  at most every 18th cycle. After the beat that completes a half-load's
  counts, the first beat of the next half-load can be taken three edges
  later at the earliest, and the first beat of a projection in the cycle
  after ``step_begin``.
* ``status_full[h]`` rises at the edge of the half-load's last SRAM write:
  2 edges after the edge that took a last weight beat, 16 after a last
  scale beat, and not before the other holding register has drained.
* The bank registers ``rst_n`` at its pin like every other input, so its
  logic enters and leaves reset one edge after the pin.
* ``part_data`` is 0 while ``part_valid`` is low.
