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
