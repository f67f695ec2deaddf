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

The table gives the two routed tiles. Run 2 excludes the clock gates' DC
variants at both levels (see the top's record), and is the one that the top
uses.

==========================  ===============  ===============
Figure                      Run 1            Run 2
==========================  ===============  ===============
Setup after the tree        +14.8 ps         +23.3 ps
Setup after routing         +11.5 ps         +8.7 ps
Hold after routing          +9.7 ps          +10.1 ps
Router markers              0                0
Cell area                   8,934.0 um2      8,920.3 um2
Utilization                 61.1%            61.0%
Cells RVT, LVT, SLVT        74.0, 19.2, 6.8% 70.4, 22.1, 7.5%
==========================  ===============  ===============

Insertion delay in run 2 is 334 to 356 ps by the tree builder's estimate,
with 802 clock buffers. The sign-off figures of each run are in the table of
runs.
