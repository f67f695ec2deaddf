=====================================
Compact top layout runs
=====================================

The compact six-lane top (specification, section 14) was laid out from the
same scripts as the release 1.0 top, with its own outline settings. Four
layout runs, A to D, took it from the floorplan to the Vt swap. Figures are
the flow's own, at SS with 5% derates and 27 ps setup uncertainty, on
extracted wires from routing on.

1. Release 1.0 top after the outline settings
=============================================

Before the compact outline was laid out, the slot counts, corner slot, hub
slots, fabric box, pin edges and tile views of the release 1.0 top moved
into its own settings file. The 1.0 top was then built again from its
synthesis netlist through the Vt swap, twice: on the scripts of commit
9a3b944, and on those of commit 92bdc76, which add the channel pin rows and
the ECO's reroute of marked nets. Both times the routed DEF, the final
netlist and the final SPEF were byte for byte those of the build of commit
b2d31e0, made before the change.

=========================  ====================================================================
File                       SHA-256 of both builds
=========================  ====================================================================
``final.def``              6b7e054bb3cf8de0292a41e5dcb56aa17fcc1b8ab7186864a0e4f7c61da7583a
=========================  ====================================================================

The DEF carries no date, so the comparison is of the whole file. The
released views of the 1.0 top written from that build equal the committed
ones, since ``scripts/renew_views.sh`` left them unchanged.

2. Runs A to D
==============

Run A placed the AHB-Lite pins on M7 alone, centred over tile 5 on the south
edge, so that their wires would run north over the tile to the fabric cells.
The placement came out far better than release 1.0's (legal placement -28.8
ps against -112.4 ps at the same stage), and routing left two markers, a
short and a cut spacing fault on ``ahb_hrdata[13]``, which the router had
jogged onto M6 inside tile 5. The ECO now routes again every net that the
router left with a marker, and cleared them. The Vt swap then read 65 slew
misses:

::

  wire18081/A                           320.00  525.00 -205.00 (VIOLATED)
  wire18115/A                           320.00  459.81 -139.81 (VIOLATED)
  wire18103/A                           320.00  458.29 -138.29 (VIOLATED)

Each is a port net. The ports' buffers had no row under them, and the
legaliser put them in the channel east of tile 5, 70 to 90 um from their
pins, so the external driver drove the whole way.

Run B moved those buffers north across the tile into the fabric box before
repair. It still left 30 slew misses, up to 455.6 ps at repair's buffers and
385.5 ps at ``ahb_hwdata[5]``, with a 104 um port wire over the tile, and
worse timing at routing (-5.8 ps). The change was taken out.

Run C centred the M7 pins on the channel east of tile 5. Pins over the
tiles' edges on either side of it still had no layer below M7 to reach the
channel's rows, and the router left four shorts on M6 against tiles 5 and
0, which the ECO's reroute did not clear.

Run D puts the AHB-Lite inputs in the channel east of tile 5 and the outputs
in the channel east of tile 0, in pairs on M5 and M7, where the channel's
rows take their buffers. It routed with no marker and no slew miss.

=====  ===================================  ==========  ==========  =========  ========  =========
Run    Change                               Route (ps)  ECO (ps)    Hold (ps)  Markers   Slew
=====  ===================================  ==========  ==========  =========  ========  =========
A      M7 pins over tile 5                  +27.1       +52.9       +11.1      2, then   65 misses
                                                                               0
B      A, buffers moved into the fabric     -5.8        +12.7       +12.4      0         30 misses
       box
C      M7 pins about the channel            +38.0       +57.0       +10.6      4         none
D      M5 and M7 pairs in two channels      +54.0       +60.7       +12.9      0         none
=====  ===================================  ==========  ==========  =========  ========  =========

Run D's global route left no overflow: 30 gcell edges exceed the adjusted
capacity by 32 tracks, all with free tracks, at tile 5's pin corner and the
inside corner. The Vt swap brought setup to +5.1 ps and kept hold at
+12.9 ps, with 29,088 RVT (78.8%), 3,664 LVT and 4,154 SLVT (11.3%) cells.
The placed area is 103,902 um2 of cells, SRAMs and tiles, 49% of the core's
bounding box and 64.4% of the L die (161,243.1 um2).

3. Power, IR drop and clocks
============================

Sign-off's power and IR checks on run D's layout (``--only power,ir``)
first ran before the tile's own whole run had ended, so the tiles counted
only as their Liberty states them: 73.4 mW and a drop of 1.473% on VDD and
1.750% on VSS. Run again once the tile's run had passed, with each tile at
its own run's power, they read 237.9 mW at the TT workload and a static
drop of 1.485% on VDD (at reorder bank 4) and 1.760% on VSS (at reorder
bank 2), against 1.316% and 1.582% for release 1.0 with 90 bumps a rail.
The tiles' current adds little, since most of it enters the tiles' own
grids straight from the M7 to M9 straps above them. Both figures are
estimates, since the SRAM views are typical only. The sum with the tile's
drop is 1.740% on VDD and 2.083% on VSS, within 3%.

The clock tree targets read the top's flops at 439.7 to 462.2 ps at SS
(skew 22.5 ps) and 283.9 to 303.0 ps at FF (skew 19.1 ps), against 498.1 to
532.0 ps and 330.4 to 359.4 ps in release 1.0 on this machine. The tiles'
flops arrive 4.1 ps after the hub's mean at SS and 10.5 ps after it at FF.

.. image:: wlx_top_compact_route.png

What was not run here: the whole sign-off and the clean-checkout build are
recorded in the sign-off record.
