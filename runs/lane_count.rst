=====================================
Lane count from the first synthesis
=====================================

The first lane RTL was synthesized alone at the slow corner with RVT, LVT and
SLVT cells. It gave 63,441 cells (9,971 flops) and missed 889 ps by 148 ps,
against the plan's estimate of 26,000 cells per tile. The top's own logic gave
19,063 cells with the tiles and SRAMs as black boxes.

Seven fused multiply-add units took 29,925 of the tile's cells. The lane needs
about 85 binary32 operations per item (plane distances, clip parameters with
their reciprocals, clipped points, four projections, and the antialiased
expansion with its reciprocal square root), and one item every 14 cycles needs
seven units of about 4,000 cells. The datapath's own registers and operand
multiplexers took most of the rest.

The table gives the block's total for each lane count that the specification
allows.

=====  ============
LANES  Cells
=====  ============
6      399,700
7      463,100
8      526,600
=====  ============

``LANES`` was set to 6, the value nearest to 222,000. After the lane's rework
(``tile_rework.rst``) the tile is 55,217 cells and the top 18,711, which gives
350,013 for six lanes, still about 1.6 times the planned figure. The
difference is listed as open.
