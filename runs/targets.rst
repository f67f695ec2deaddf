=====================================
Targets beside sign-off
=====================================

The project's own scripts measure the targets that the sign-off command does
not, on the routed levels at RTL freeze (commit 036dfac), with ``make
targets``. Each script was seen to fail once on a doctored input. The table
gives the figures.

==============================  ==========================  =================
Target                          Measured                    Limit
==============================  ==========================  =================
Tile utilization (routed)       58.1%                       60%, one grid unit
SLVT share, tile and top        7.3%, 15.0%                 at most 35%
RVT share, tile and top         72.4%, 72.2%                at least 30%
Channels between tiles          8.64 um                     at most 12 um
Tile clock, SS                  321.9 to 356.4 ps, skew     none set
                                34.6 ps
Top ``clk``, SS                 694.4 to 743.6 ps, skew     none set
                                49.2 ps
Top ``hclk``, SS                322.3 to 350.5 ps, skew     none set
                                28.1 ps
==============================  ==========================  =================

The top's ``clk`` tree reaches its SRAMs at 696.7 to 734.1 ps and the tiles'
flops, through the tile pins and the tiles' own trees, 3.0 ps ahead of the
hub's flops on average.

Flat timing reads both routed netlists and their parasitics, with every tile
by instance, and compares the result with the top's own report after the
ECO:

::

    setup flat WNS 19.1 ps, TNS 0.0 ps; the top alone 24.0 ps (flat less own -4.9 ps)
    hold flat WNS 24.5 ps at SS; the top alone 10.3 ps (flat less own +14.2 ps)
    hold flat WNS 8.0 ps at FF; the top alone 10.3 ps (flat less own -2.3 ps)

The flat design loses 4.9 ps of setup and 2.3 ps of hold at FF against the
top's own view of the tiles, within the margins that both levels keep. The
IR drop of both levels, added per rail, is in the record of the sign-off
runs.

Second pass
===========

The same scripts ran on the routed levels of the second pass (layout of
commit 0b4d3b3, signed off on commit 614b64b). The table gives the figures.

==============================  ==========================  =================
Target                          Measured                    Limit
==============================  ==========================  =================
Tile utilization (routed)       57.8%                       60%, one grid unit
SLVT share, tile and top        6.9%, 16.0%                 at most 35%
RVT share, tile and top         73.1%, 73.8%                at least 30%
Channels between tiles          8.64 um                     at most 12 um
Tile clock, SS                  338.7 to 370.7 ps, skew     none set
                                32.0 ps
Top ``clk``, SS                 843.1 to 883.4 ps, skew     none set
                                40.4 ps
Top ``hclk``, SS                306.8 to 340.6 ps, skew     none set
                                33.8 ps
==============================  ==========================  =================

The top's ``clk`` tree is about 150 ps longer than at freeze (run J of
``top_route.rst``). It reaches the SRAMs at 815.8 to 925.0 ps and the tiles'
flops 3.5 ps after the hub's flops on average. Flat timing reads:

::

    setup flat WNS 9.8 ps, TNS 0.0 ps; the top alone 12.4 ps (flat less own -2.6 ps)
    hold flat WNS 30.2 ps at SS; the top alone 10.6 ps (flat less own +19.6 ps)
    hold flat WNS 8.8 ps at FF; the top alone 10.6 ps (flat less own -1.8 ps)

``make ir-share`` adds the two levels' drops per rail from their sign-off
reports: 1.513% on VDD and 1.812% on VSS, against 3%.

Faults
======

Each script is now made to fail in sign-off. A ``[[fault]]`` entry of the
level's configuration damages a built file in a copy of the project, runs
the script or its make target there and expects its failing line, and the
same command must pass on a clean copy. The entries were run with
``signoff run signoff/wlx_tile.toml --only faults`` and the same for the
top, on commit 9317e11 and the build of commit 0b4d3b3. All eight failed as
expected and passed clean. The table gives each fault and the time of its
damage and its command, from the run's logs.

=========================  ======  ======================================  ==========
Script                     Level   Damage                                  Time (s)
=========================  ======  ======================================  ==========
``vt_mix.py``              tile    every logic cell of the routed DEF      1.6 + 1.3
                                   moved to SLVT
``utilization.py``         tile    every row 320 sites (two grid units)    1.1 + 1.7
                                   wider
``tests/scan/run.sh``      tile    chain 3 cut at its 401st flop, whose    0.5 + 8.9
                                   SI is tied low
``check_floorplan.tcl``    top     tile 5 moved 1.08 um east in the        1.3 + 23.2
                                   placed DEF
``channels.py``            top     tile 5 moved 4.32 um east in the        2.6 + 9.0
                                   routed DEF
``ir_share.py``            top     the top's VDD drop set to 2.95% in its  0.2 + 0.3
                                   report
``flat_timing.tcl``        top     the tile's SPEF tripled                 8.1 + 18.8
``clock_tree.tcl``         top     the tile's SS view without its clock    0.3 + 5.6
                                   tree arcs
=========================  ======  ======================================  ==========

The failing lines were these::

    FAIL  wlx_tile SLVT 84.7% of cells, at most 35%
    FAIL  wlx_tile utilization 52.3%, target 60% within one grid unit of width (57.1% to 62.9%)
    ERROR wlx_tile: scan_in[3] is broken after u_datapath.u_band.right_edge[31]$_DFF_P_: net _005705_ reaches no scan input
    FAIL  tile chains
    FAIL  top   tile grid          1 tile origins off the 8.64 um grid {g_tile\[5\].u_tile 519.480 0.000}
    FAIL  channels between tiles: 6, narrowest 8.64 um (g_tile\[1\].u_tile west), widest 12.96 um (g_tile\[5\].u_tile west), at most 12 um
    FAIL  VDD: tile 0.201% + top 2.950% = 3.151%, at most 3%
    FAIL  setup at slow flat: WNS -844.0 ps, TNS -6655753.0 ps
    FAIL  clk: the tile view gives no clock tree delay on clk

The clock tree script exited with 1 on that fault but still printed
``PASS`` for ``clk``, with figures that left the six tile pins out. It now
prints ``FAIL`` for a clock with a left-out sink (commit f706a02). No fault
took a minute, so none is kept for release runs alone. The sign-off command
runs the faults side by side, so the tile's three took 21 s of wall time
and the top's five 52 s.
``--release`` cannot be combined with ``--only``, and no whole run was made,
so the faults have not run inside a release run.
