=====================================
Tile outline and strap alignment
=====================================

The floorplan check of both levels failed on the tile's straps: 43 of 110 M5
and M6 straps sat off the pattern that the top shares, and 258 tile straps
were off the top's pattern once the tiles were mirrored. The tile's rows stop
0.54 um short of its north and south edges, and the grid generator counts the
horizontal M6 offset from the core's edge, so every M6 strap sat 0.54 um too
high. The M6 offset now has the inset taken off. The check reports 0 of 110
tile straps off the pattern in every orientation.

The same run sized the tile at 60% of its synthesized cells and scan flops,
without the earlier 15% allowance for repair and the tree. The outline went
from 172.80 x 95.04 um to 146.88 x 95.04 um (17 x 11 grid units), and the
placed utilisation from 54% to 61.9%. The worst setup slack after
timing-driven placement and repair rose from +16.6 ps to +43.9 ps, because the
shorter wires more than paid for the denser rows. The tile's twelve chains
hold 767 or 768 flops each.

The placed tile has 38,748 RVT, 14,752 LVT and 2,919 SLVT cells, taps
included, so SLVT is 5.2% and RVT 69%.
