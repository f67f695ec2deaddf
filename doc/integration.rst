=====================================
Epazote-WLX integration notes
=====================================

Epazote-WLX is handed to chip integration as one hardened partition,
``wlx_top``, which holds six hardened copies of the lane tile, ``wlx_tile``.
The views of both levels are built from the repository by ``make handoff``,
which writes them to ``build/handoff/``. The specification gives the
function, the floorplan and the clocking, and the interface description gives
the ports and registers.

1. Views
========

The table lists the views of each level.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``LEVEL.gds``              layout, with the kit's cell layouts merged; the SRAMs
                           are abstracts only and keep no layout
``LEVEL.lef``              abstract, with every routing layer that the level
                           uses closed over its whole outline
``LEVEL_slow.lib``         timing view at SS (0.63 V, 100 C)
``LEVEL_fast.lib``         timing view at FF
``LEVEL.v``                routed netlist, without taps, fill and decap cells
``LEVEL.spef``             extracted parasitics of the routed level
``LEVEL_func.sdc``         constraints of functional mode
``LEVEL_shift.sdc``        constraints of scan shift
``wlx_tile_pins.csv``      the tile's pin order: pin, direction, edge, layer and
                           centre, edge by edge
``wlx_top_pins.csv``       the same for the top
=========================  =====================================================

Each timing view is written in a session that loads its corner alone, from
the functional constraints without the driving cell, so that no arc carries
the clock port's driver. ``scan_en`` is left free, so the views hold the
arcs of both modes, and ``test_mode`` is at its functional value.

2. Clocks
=========

``clk`` (889 ps) and ``hclk`` (2.5 ns) are asynchronous to each other. The
top's port budgets count from the mean arrival of each clock at its
registers, so the clock that integration delivers to the top's ``clk`` and
``hclk`` pins must be balanced against that arrival. The table gives the
insertion delay from each clock pin at SS, from the clock tree script of the
targets on the routed top (``make targets``).

==========  ============  ============  ============  =================
Clock       Minimum       Maximum       Mean          Skew at the flops
==========  ============  ============  ============  =================
``clk``     843.1 ps      883.4 ps      865.9 ps      40.4 ps
``hclk``    306.8 ps      340.6 ps      324.2 ps      33.8 ps
==========  ============  ============  ============  =================

The ``clk`` figures are the top's own flops. The tiles' clock pins plus
their own trees, by their timing views, arrive 3.5 ps after those flops on
average. At FF the mean arrival of ``clk`` is 479.9 ps. The figures are from
the routed top of commit 0b4d3b3, the layout that the sign-off runs of
commit 614b64b passed.

3. Power
========

The top's supply pins are its M9 straps, 1.6 um wide on a pitch of 8.64 um
for each net, VDD and VSS alternating 4.32 um apart. The drop analysis
assumes flip-chip bumps of 16 um on a checkerboard of 34.56 um, VDD and VSS
alternating, each landing on the M9 straps of its net under its pad. A package
with fewer bumps must be checked again against the 3% limit, of which the
tile takes 1% and the top 2%.

4. Test
=======

``test_mode`` high bypasses both reset synchronisers, so ``rst_n`` reaches
the core directly. ``scan_en`` high shifts all 80 chains; each holds 775 to
781 flops and runs from ``scan_in[i]`` to ``scan_out[i]``, inverting at every
stage. Scan shift is timed at 10 ns on both clocks.
