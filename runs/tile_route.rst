=====================================
Tile clock tree, routing and views
=====================================

The tile was taken from placement through its clock tree, routing, fill,
extraction, its LEF and timing views and a GDS merge, on the outline that the
routed utilization target gives (155.52 x 95.04 um). The first routed tile
grew 6.7% from the synthesized cells and scan flops to the routed cells, and
that growth now sizes the outline. The tile flow takes about four minutes
from synthesis to GDS on 8 threads.

The tree is rooted at the clock pin with a BUFx12f and built from BUFx4 to
BUFx12f cells, with a skew bound of 30 ps. Port budgets count from the mean
arrival once the tree exists, and timing is repaired behind it with 10 ps of
hold margin. Routing stays on M2 to M6, with M2 and M3 given less capacity at
global route, because the cells' pins take many of their tracks. The DEF and
netlist are written before extraction, since extraction drops the router's
patches and sign-off then saw end-of-line markers on the DEF.

The latency change of the result packer (see the record of the latency runs)
added 537 cells, and the sizing then gave 18.01 grid units of width, so the
tile of run 3 is 19 units wide (164.16 x 95.04 um) and routes at 58.1%. Run 2
excludes the clock gates' DC variants at both levels (see the top's record).
The table gives the three routed tiles. Run 3 is the tile at RTL freeze.

==========================  ===============  ===============  ===============
Figure                      Run 1            Run 2            Run 3
==========================  ===============  ===============  ===============
Width                       155.52 um        155.52 um        164.16 um
Setup after the tree        +14.8 ps         +23.3 ps         +2.8 ps
Setup after routing         +11.5 ps         +8.7 ps          +11.8 ps
Hold after routing          +9.7 ps          +10.1 ps         +10.0 ps
Router markers              0                0                0
Cell area                   8,934.0 um2      8,920.3 um2      8,960.0 um2
Utilization                 61.1%            61.0%            58.1%
RVT                         74.0%            70.4%            72.4%
SLVT                        6.8%             7.5%             7.3%
==========================  ===============  ===============  ===============

In run 3 the tree builder estimates 345 to 356 ps of insertion delay with 740
clock buffers. The sign-off figures of each run are in the table of runs.
