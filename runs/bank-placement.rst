Bank through placement
======================

The bank was synthesized at full size (ROWS = 8) and placed on its designed
floorplan, with the scan flops swapped in, by the flow's stages synth,
floorplan, pdn, tapcell, scan, gplace, stitch and place.

Synthesis and ROWS
------------------

The flow's synthesis (bank-synth-1) gave 31,216 cells, 9,880 um2 with the
ten SRAMs, and 3,074 flops. About 5,600 of the cells are buffers and
inverters that ABC adds for its delay target. A plain Yosys synthesis of the
same RTL with ``abc -D 800`` and RVT cells, without those buffers, gave
25,934 cells. The specification's estimate is 25,000.

We keep ROWS = 8. It is the nearest to 25,000 of the allowed values, and
ROWS = 6 would give 192 codes per cycle, under the specification's goal of
256. ROWS = 10 would add roughly a quarter of the datapath and reopen the
beat packing (a 320-bit word), the scale store (two 256x32 per half) and the
lane rate (1.25 corrections per cycle). We did not synthesize ROWS = 6 or 10,
so their consequences rest on the plan's reasoning, not on a run.

Floorplan
---------

The outline is 109 x 215 um. At the floorplan the cells and macros fill
44.0% of the core (10,008 of 22,725 um2), the starting utilization that the
specification asks for. H0 is the west column (MY, pins facing east) and H1
the east column (R0, pins facing west), each with its 256x32 at the north
end, and every signal pin is on the north edge.

.. image:: gemv_bank_place.png
   :width: 200

Timing
------

Global placement left the lane's FP add and the lookups about 97 ps short
(bank-place-1). Repair and detailed placement then closed every path, with
the worst at -1.1 ps (bank-place-2). The placement of the same RTL with the
flow's current settings (a buffered scan-enable tree, unbuffered wires held
under 150 um, routability-driven global placement) met timing with +0.5 ps
on its worst endpoint (bank-place-3)::

    tns max 0.00
    wns max 0.00
    worst slack max 0.48

=============  ========  ========
run            WNS (ps)  TNS (ps)
=============  ========  ========
bank-place-1   -96.7     -28,072
bank-place-2   -1.1      -1.5
bank-place-3   0.0       0.0
=============  ========  ========

Not checked here: the clock tree, routing and the extracted timing. The
scan chains are not stitched yet, so the scan shift check fails on this
database.
