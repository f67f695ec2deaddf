=====================================
Epazote-WLX integration notes
=====================================

Epazote-WLX is handed to chip integration as one hardened partition,
``wlx_top``, which holds six hardened copies of the lane tile, ``wlx_tile``,
and eight SRAMs. The views of both levels are built from the repository by
``make handoff``, which writes them to ``build/handoff/``. The specification
gives the function, the floorplan and the clocking, and the interface
description gives the ports and registers. This note gives what the views
do not carry: the rules behind the port budgets, the power and IR
assumptions, the test modes, and the limits of the figures.

1. Views
========

The table lists the files that ``make handoff`` writes for each level, where
``LEVEL`` is ``wlx_tile``, ``wlx_top`` (release 1.0), ``wlx_top_compact``
(the compact six-lane top of release 1.1, section 8), or ``wlx_tile_1200``
and ``wlx_top_compact_1200`` (the 1.2 GHz grade of release 1.2, section 9).
Every top is the design ``wlx_top`` and every tile ``wlx_tile``, so the
abstracts, timing views and netlists name their cells by the design.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``LEVEL.gds``              layout, with the kit's cell layouts merged; the SRAMs
                           are abstracts only and keep no layout
``LEVEL.lef``              abstract, with every routing layer that the level
                           uses closed over its whole outline
``LEVEL_slow.lib``         timing view at SS (0.63 V, 100 C)
``LEVEL_typical.lib``      timing view at TT
``LEVEL_fast.lib``         timing view at FF
``LEVEL.v``                routed netlist, without taps, fill and decap cells
``LEVEL.spef``             extracted parasitics of the routed level
``LEVEL_func.sdc``         constraints of functional mode
``LEVEL_shift.sdc``        constraints of scan shift
``LEVEL_pins.csv``         pin order: pin, direction, edge, layer and centre,
                           edge by edge
=========================  =====================================================

Each timing view is written in a session that loads its corner alone, from
the functional constraints without the driving cell, so that no arc carries
the clock port's driver. ``scan_en`` is left free, so the views hold the
arcs of both modes, and ``test_mode`` is at its functional value. The top's
views take the tile's views of the same corner.

The LEF and Liberty views of both levels are also committed under
``views/`` as the released abstracts. Every whole sign-off run compares them
with those of ``build/handoff/``. The notes on the released views, sections 2
and 3, give their source layout and how they are renewed.

2. Clocks
=========

``clk`` (889 ps) and ``hclk`` (2.5 ns) are asynchronous to each other.
Inside the top, ``clk`` runs on a trunk that the clock tree script builds
from the floorplan (specification, section 13.1) to the six tiles and to
the root of the hub's tree, and the trunk is balanced so that the tiles'
flops and the hub's flops share one mean arrival. The top's port budgets
count from the mean arrival of each clock at its registers, so the clock
that integration delivers to the top's ``clk`` and ``hclk`` pins must be
balanced against that arrival. The table gives the insertion delay from
each clock pin, midway between early and late arrival, from the clock tree
script of the targets (``make targets``) on the routed top.

==========  ======  ============  ============  ============  =================
Clock       Corner  Minimum       Maximum       Mean          Skew at the flops
==========  ======  ============  ============  ============  =================
``clk``     SS      498.1 ps      532.0 ps      509.9 ps      33.9 ps
``clk``     FF      330.4 ps      359.4 ps      338.4 ps      29.1 ps
``hclk``    SS      213.3 ps      233.3 ps      226.0 ps      20.0 ps
``hclk``    FF      125.8 ps      138.8 ps      133.3 ps      12.9 ps
==========  ======  ============  ============  ============  =================

The ``clk`` figures are the top's own flops. The tiles' flops, through
their clock pins and their own trees by their timing views, arrive 6.3 ps
before the top's flops on average at SS and 2.4 ps after them at FF. The
tiles' clock pins are reached at 294.5 to 308.7 ps (late arrival at SS,
``make clock-trunk``). Inside a tile, ``clk`` reaches the flops at 220.3 to
249.9 ps at SS (mean 232.4, skew 29.6) and 136.9 to 158.5 ps at FF. The
SRAMs' clock pins lie at 441.6 to 582.9 ps at SS. The figures are from the
routed layout of commit d9818cc, which ``make signoff`` built again
unchanged from clean checkouts of commits c06a368 and df0f1a6.

3. Port budgets
===============

A port's budget is the part of its clock's period that lies outside the top.
It counts from the mean arrival of that clock at the top's registers, which
section 2 gives, and not from the clock pin. A path outside the top therefore
meets its budget only when its own flops are clocked at that mean arrival.
The top was closed with a BUFx2_ASAP7_75t_R driving every input and 4 fF on
every output, and with no outside delay for hold (a minimum of 0 ps). The
table gives the budgets of the functional constraints, which hold in shift
as well.

=================================  =======  ===============  ===============
Ports                              Clock    Input budget     Output budget
=================================  =======  ===============  ===============
``vtx_valid``, ``vtx_data``        clk      400 ps           \-
``vtx_ready``                      clk      \-               400 ps
``quad_ready``                     clk      355 ps           \-
``quad_valid``, ``quad_data``      clk      \-               355 ps
``ahb_*`` inputs, ``hresetn``      hclk     1,250 ps         \-
``ahb_*`` outputs                  hclk     \-               1,250 ps
``scan_en``, ``test_mode``         clk      266.7 ps (30%)   \-
``scan_in``, ``scan_out`` 0 to 78  clk      266.7 ps (30%)   266.7 ps (30%)
``scan_in``, ``scan_out`` 79       hclk     750 ps (30%)     750 ps (30%)
=================================  =======  ===============  ===============

``rst_n`` is asserted asynchronously and released through the reset
synchroniser, so in functional mode its paths are bounded by one core period
(889 ps) without a clock. In shift both clocks run at 10 ns, and the test
ports and ``rst_n`` take 30% of it (3 ns). The tile's own ports take 60% of
the period on each side, which the top meets inside its outline.

4. Power
========

4.1 Supply and IR drop
----------------------

The top's supply pins are its M9 straps, 1.6 um wide on a pitch of 8.64 um
for each net, VDD and VSS alternating 4.32 um apart. The drop analysis
assumes flip-chip bumps of 16 um on a checkerboard of 34.56 um, VDD and VSS
alternating, 90 of each rail. Each bump lands on the M9 straps of its net
under its pad and feeds them at three points, 540 points for each rail. A
package with fewer bumps must be checked again against the limit.

The static drop limit is 3% per rail, of which the tile takes 1% and the top
2%, because the two drops add. The table gives the drops of the whole
sign-off runs of ``make signoff`` on commit c06a368 (runs 23 and 24),
equal again on commit df0f1a6 (runs 25 and 26), and their sum by
``make ir-share`` on those runs' reports.

=======  ==============  ==============  ==============  ==========
Rail     Tile (run 23)   Top (run 24)    Sum             Limit
=======  ==============  ==============  ==============  ==========
VDD      0.254%          1.316%          1.570%          3%
VSS      0.323%          1.582%          1.905%          3%
=======  ==============  ==============  ==============  ==========

4.2 Power and the SRAMs
-----------------------

Power is taken at TT on the testbench's workload run, with activity from a
simulation without cell delays, so glitch power is left out. Each tile counts
with the power of its own run, and each SRAM with what its Liberty view gives
at that activity plus 2 mW, the figure that the specification's limits give
an SRAM at full rate. The table divides the top's 239.7 mW from run 24
(commit c06a368).

==================================  ===========
Part                                Power (mW)
==================================  ===========
Six tiles (27.42 mW each, run 23)   164.5
Eight SRAMs, by their views         43.6
Eight SRAMs, 2 mW each              16.0
The top's own cells                 15.6
Total                               239.7
==================================  ===========

5. Test
=======

The top has two modes. The table gives the value of each test port and the
constraints that time it.

==============  ===========  =============  =======================  ======================
Mode            ``scan_en``  ``test_mode``  Clocks                   Constraints
==============  ===========  =============  =======================  ======================
Functional      0            0              clk 889 ps, hclk 2.5 ns  ``wlx_top_func.sdc``
Shift           1            1              both 10 ns               ``wlx_top_shift.sdc``
==============  ===========  =============  =======================  ======================

``test_mode`` high bypasses both reset synchronisers, so ``rst_n`` reaches
the core directly, and the tester must drive ``rst_n`` in step with the shift
clock. ``scan_en`` high shifts every chain and enables every clock gate.
Every flop but the reset synchronisers is a scan flop, and each chain runs
from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop has an inverted
output only, so every chain inverts at each stage. The table gives the
chains, as ``make scan`` traced them in both routed netlists of commit
c06a368.

=============  =======  ===========  ==================================================
Chains         Clock    Flops        Contents
=============  =======  ===========  ==================================================
0 to 71        clk      775 or 776   chain ``i mod 12`` of ``g_tile[i / 12]`` (763 or
                                     764 flops), between runs of hub flops
72 to 78       clk      780 or 781   the top's own core-clock flops
79             hclk     781          the fabric-clock flops
=============  =======  ===========  ==================================================

A tile alone has 12 chains of 763 or 764 flops, 9,159 in all. ``make scan``
shifted a pattern through every chain of both levels and read it back
unchanged. That run has no cell delays, and shift timing rests on the
sign-off runs' shift mode, which both levels passed (runs 15 and 16).

6. Estimates
============

The kit gives the SRAMs one timing and power view, at TT (0.7 V, 25 C). The
layout and sign-off use it at SS and FF as well, with a derate of 10% each way
on its cells against 5% on the others. The figures below rest on that view,
so they are estimates.

=======================================  =================================================
Run                                      Figure
=======================================  =================================================
run 24, commit c06a368                   top setup slack +9.2 ps (SS) and hold slack
                                         +9.7 ps (FF), on paths to and from the SRAMs
``make targets``, commit c06a368         flat timing, setup +5.0 ps and hold +7.6 ps
``make targets``, commit c06a368         SRAM sinks of the clock tree script, 441.6 to
                                         582.9 ps at SS
``make handoff``, commit c06a368         the top's SS, TT and FF views, on arcs through
                                         an SRAM
run 24, commit c06a368                   top power, 239.7 mW, of which 59.6 mW is the
                                         SRAMs'
run 24 and ``make ir-share``, c06a368    top IR drop (1.316% on VDD, 1.582% on VSS) and
                                         its sums with the tile's
=======================================  =================================================

The tile holds no SRAM, so its own figures do not depend on that view.

7. Limits of the project's own checks
=====================================

Sign-off judges each level whole. The project's own scripts measure what it
does not, and each is seen to fail on a damaged input among the faults of the
sign-off configurations (the record of the targets beside sign-off, section
"Faults"). They have these limits:

- The floorplan and scan checks (``make check-floorplan``) read the placed
  layouts, not the routed ones.
- The Vt mix counts cells, not their area.
- The utilization target is met within one grid unit of the tile's width
  (56.8% to 63.2%), because the outline lies on the 8.64 um grid.
- The channel check fails a channel wider than 12 um. A narrower one, or
  tiles that abut, pass.
- The clock tree script sets no limit on insertion delay or skew. It fails
  only where it cannot measure a sink.
- Flat timing runs in functional mode only, setup at SS and hold at SS and
  FF.
- The IR share adds the drops that sign-off reported, and analyses nothing
  again.
- The scan shift runs without cell delays, so it checks each chain's order,
  length and inversion, and leaves shift timing to sign-off's shift mode.
- The four-state test runs on the RTL, where an ``if`` on an unknown takes its
  else branch, so it can miss an unknown that a netlist would show.

8. Compact six-lane top
=======================

Release 1.1 adds a compact outline of the same top, ``wlx_top_compact``,
with the same RTL, ports, registers, constraints and tile. Only the outline,
the pins' places and the figures differ. The specification, section 14,
gives its floorplan.

The table gives the outline that the cluster reserves for it.

==========================  ======================  ==============
Item                        Size (um)               Area (um2)
==========================  ======================  ==============
Bounding box                518.40 x 414.72         214,990.8
Notch for the setup unit    259.20 x 207.36         53,747.7
(northeast quarter)
Die                         L of box less notch     161,243.1
==========================  ======================  ==============

The attribute-setup unit's notch is its northeast quarter, 259.20 um wide
and 207.36 um high, with its southwest corner at (259.20, 207.36) um. Its
west edge carries ``quad_valid``, ``quad_ready`` and ``quad_data[191:0]``
from y 212.0 to 281.1 um, and its south edge ``quad_data[383:192]`` from x
263.5 to 332.2 um. The vertex, clock, reset and test pins stand on the west
edge from y 161.5 to 202.8 um. The AHB-Lite inputs, ``hclk`` and
``hresetn`` stand on the south edge from x 164.4 to 170.1 um, and the
AHB-Lite outputs from x 337.2 to 341.0 um, in the two channels between the
tiles of the south row. The pin order file gives every pin.

The port budgets, test modes, scan chains and IR share of the sections
above hold for the compact top as they stand. Its bump field holds 66 bumps
of each rail, against 90, and sign-off feeds it at 396 points a rail. A
package with another bump field must be checked again against the 2% share.
Its clock figures at the flops, from the clock tree targets on the routed
layout, are these:

==========  ======  ============  ============  ============  =================
Clock       Corner  Sinks         First (ps)    Last (ps)     Skew (ps)
==========  ======  ============  ============  ============  =================
``clk``     SS      6,329 flops   439.7         462.2         22.5
``clk``     FF      6,329 flops   283.9         303.0         19.1
``hclk``    SS      781 flops     158.9         167.3         8.4
==========  ======  ============  ============  ============  =================

The tiles' flops arrive 4.1 ps after the mean of the top's flops at SS and
10.5 ps after it at FF. These figures come from the layout of commit
92bdc76, which the runs record of the compact top describes.

9. 1.2 GHz speed grade
======================

Release 1.2 adds a faster grade of the compact top, ``wlx_top_compact_1200``,
built of six ``wlx_tile_1200`` tiles. It has the RTL, ports, registers,
outline, pins, bump field and test modes of the compact top of section 8,
and runs ``clk`` at 833 ps (1.2 GHz). The specification, section 15, gives
its plan. ``make handoff`` writes its views under the level's name, as
section 1 lists them. The designs stay ``wlx_top`` and ``wlx_tile``, and the
Liberty libraries are named ``wlx_top_1200_CORNER`` and
``wlx_tile_1200_CORNER``, so that both grades' views can be read together.
The abstract has the compact top's size and all 798 of its pins, so the
grade takes the same place in the cluster.

To use the grade, an integrator must change the following, and nothing
else:

1. The clock ``clk`` is delivered at 833 ps, balanced against the grade's
   own mean arrival at the top's flops (table below), not release 1.1's.
2. The views, netlist, parasitics and constraints are the grade's
   (``wlx_top_compact_1200``). Its constraints name the grade, and the
   flattened SDC of the hand-off carries the period.
3. The port budgets stay in picoseconds: 400 ps for the vertex port, 355
   ps for the quad port and 1.25 ns for AHB-Lite, so the neighbours' paths
   need no change. The test inputs take 30% of the period (249.9 ps), and
   ``rst_n``'s paths are bounded by one period, 833 ps. The drop of
   ``vtx_ready`` and ``quad_valid`` by ``rst_n`` through the port
   synchroniser's clear is timed in this grade.
4. The power grid must hold the grade's share of the drop: 0.5% at the tile
   and 2.5% at the top, 3% per rail in all. Each SRAM counts 2.14 mW, 2 mW
   at full rate scaled from 1.125 to 1.2 GHz.

The table gives the grade's clock at the flops from the clock tree targets
on the routed layout of run 45 of the table of runs (commit 142ca91).

==========  ======  ============  ============  ============  =================
Clock       Corner  Sinks         First (ps)    Last (ps)     Skew (ps)
==========  ======  ============  ============  ============  =================
``clk``     SS      6,329 flops   429.5         450.5         21.0
``clk``     FF      6,329 flops   278.4         294.1         15.7
==========  ======  ============  ============  ============  =================

The tiles' flops arrive 10.1 ps after the mean of the top's flops at SS
(453.5 against 443.4 ps) and 13.7 ps after it at FF. Inside a grade's
tile, ``clk`` reaches the flops at 214.2 to 243.2 ps at SS and 131.7 to
152.9 ps at FF.
