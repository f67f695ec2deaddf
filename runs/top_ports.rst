=====================================
Top placement and the vertex port
=====================================

The first placement of the top with six tiles ended at -30.6 ps after global
placement and at -452.8 ps (TNS -1,721.8 ps) after port buffering, repair and
legalisation. The report's worst paths were these:

::

    rst_n (in) -> ... -> vtx_ready (out)            path delay  -452.8 ps
    rst_n (in) -> ... -> quad_valid (out)           path delay  -233.9 ps
    u_feeder.u_input.ready_q -> vtx_ready (out)     clk         -132.8 ps
    vtx_data[98] (in) -> u_feeder.u_input.main_beat clk         -102.8 ps

The fabric-clock slot, where the vertex pins entered, is a region that only
its own logic may use, so the legaliser moved the port buffers and repeaters
60 to 95 um up past the tile north of it, which gave one buffer of 219 ps on
vtx_ready. The ready flop and the port's reset synchroniser sat in the hub, so
rst_n crossed the die to them and came back to vtx_ready, against a budget of
489 ps.

The vertex pins, clk and rst_n now enter a slot of their own, west of the
cache slot, whose tile moved to the free slot at the southeast. A region of
34.56 x 43.2 um at its northwest corner holds the ready flop, both reset
synchronisers and the gates in front of vtx_ready. Placing the whole input
buffer there was tried and rejected, because the beat registers then missed by
219 ps on their way to the hub's overwrite check.

The same run found the top's own scan chains stitched onto tile chain ports,
because the scripts counted four chains per tile; the count now comes from the
tile's ports. The table compares the runs.

==========================  ======================  ======================
Stage                       Before (ps)             After (ps)
==========================  ======================  ======================
Global placement            -30.6 / -158.1          +14.5 / 0.0
Legal placement             -452.8 / -1,721.8       -7.3 / -7.3
rst_n to vtx_ready          -452.8                  +310.4
rst_n to quad_valid         -233.9                  +130.6
==========================  ======================  ======================

The remaining miss is one hub path of 13 gates from a lane queue's free count
to the lane choice, which is left to repair after the clock tree. A
``repair_timing`` after placement reached +47.3 ps but swapped 6,971 cells'
threshold voltage, which the plan leaves until after closure, so it was not
kept. Hold, the fast corner and everything after placement are not run.
