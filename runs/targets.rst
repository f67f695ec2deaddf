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
