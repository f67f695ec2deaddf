=====================================
Planned clock trunk and tile tree
=====================================

Until commit 614b64b one call of the tree builder over the whole top decided
the core clock's trunk. The builder gave the tiles' clock pins the latency of
the tile's timing view and balanced everything to the latest sink, so the
top's flops saw 843.1 to 883.4 ps of insertion at SS, 97% of the period. The
trunk moved with unrelated changes: the quad-pin change between runs I and J
(section 3 of the top's routing record) moved the tiles' clock pins from 412
to 562 ps and the vertex input paths from -5.0 to -97.5 ps after the tree,
because their budget counts from the mean arrival and the 5% derates act on
the whole insertion.

The trunk is now built by the top's clock tree script from the floorplan,
and the tile's own tree takes SLVT buffers. The specification, section 13.1,
describes the structure and derives its budget.

1. Tile tree
============

The tile's tree had RVT buffers in clusters of 24 sinks within 40 um, under
two levels of clock gates, and reached its flops through nine or ten cells.
Three settings were tried on the same placement (commit fb8bf15), judged at
the clock tree stage on estimates from the placement.

=======================================================  =========  =========  ========  =====
Tree                                                     Mean (ps)  Skew (ps)  Buffers   WNS
=======================================================  =========  =========  ========  =====
RVT, BUFx4 to BUFx12f, clusters of 24 within 40 um       387.0      12.4       747       +25.9
RVT, BUFx6f to BUFx16f, clusters of 32 within 60 um      375.9      12.1       732       +23.2
SLVT, BUFx6f to BUFx16f, clusters of 32 within 60 um     258.0      18.8       449       +26.1
=======================================================  =========  =========  ========  =====

The SLVT tree was kept. Routed and extracted, its flops arrive at 220.3 to
249.9 ps at SS (mean 232.4, skew 29.6), against 338.7 to 370.7 ps (mean
351.5, skew 32.0) for the layout of commit 0b4d3b3. The routed tile's sign-off
slack, electrical and clocks checks pass at +26.6 ps setup and +5.5 ps hold,
with every register clock pin within the 60 ps slew limit at TT.

2. Top trunk
============

Run L built the trunk as now, but ended the hub's chain at the centroid of
the hub's sinks and let the tree builder build only the nets listed to it,
the hub's net and the 131 nets behind its clock gates. The builder does not
balance gated branches against each other in such a tree, and the hub's
flops spread over 371.9 to 545.1 ps (173.3 ps of skew).

Run M has the builder build the hub's tree from the clk port, with the tile
pins off the clock, and then replaces the builder's chain of single buffers
between the port and the tree's first branching buffer by the trunk. The
hub's flops came within 32.8 ps of each other. The balance, made on
estimates from the placement, left the tiles' flops 35.4 ps after the hub's
once routed, and flat timing at FF read -2.1 ps of output hold at the quad
pins, whose budget counts from the mean arrival of all registers in a flat
run.

Run N balances the trunk a second time in the ECO stage, on the extracted
wires, and compares arrivals without the late derate, as the clock tree
script of the targets does. The ECO added one delay buffer each to the
chains of the hub and of tiles 3, 4 and 5, to the 13 of the clock tree
stage, and the tiles' flops came within 2 ps of the hub's mean at both
corners.

The table gives the routed and extracted figures at SS. Insertion is midway
between early and late arrival, from the clock tree script of the targets.
Runs L to N ran on the tile of section 1.

=====  ================  ==============  ===========  ===========  ==========  ========  ==========
Run    Commit            Hub flops (ps)  Hub skew     Tiles less   ECO setup   ECO hold  Flat hold
                                                      hub (ps)     (ps)        (ps)      FF (ps)
=====  ================  ==============  ===========  ===========  ==========  ========  ==========
K      0b4d3b3           843.1 to 883.4  40.4         +3.5         +12.4       +10.6     +8.8
L      scratch           371.9 to 545.1  173.3        +16.9        +47.0       +12.1     +4.5
M      scratch           430.8 to 463.6  32.8         +35.4        +27.0       +10.9     -2.1
N      9d6617c           474.0 to 509.6  35.6         +1.9         +35.4       +11.0     +7.6
O      d9818cc           498.1 to 532.0  33.9         -6.3         +21.0       +10.7     +7.6
=====  ================  ==============  ===========  ===========  ==========  ========  ==========

Run M's layout passed sign-off's slack, electrical and clocks checks at
+31.6 ps setup and +10.8 ps hold. Runs L and M were made from scripts that
were not committed.

Run O is the layout of the whole sign-off. Beside the trunk it has the Vt
swap of both levels, the feeder's early send for first segments and points,
and the parasitics read ahead of the constraints in the ECO. A first build
of it left the hub 8.3 ps early at SS and 12.2 ps at FF, within half a
delay buffer of the tiles, and flat timing at FF then read -3.0 ps of output
hold at the quad pins. The hub's chain now keeps a delay buffer that
overshoots, so that the hub is never early, and run O's hub is 6.3 ps late
at SS and 2.4 ps early at FF.

3. Spread between runs
======================

No two of these runs differ only in a change away from the clock, so the
spread is read over runs N and O, whose trunk and balance rules are the
same apart from the hub's delay buffer, and whose other differences (the Vt
swap, the feeder's RTL and the ECO's reading order) do not touch the clock.
The table gives the late arrival at the tiles' clock pins at SS
(``make clock-trunk``) and the mean of the hub's flops.

=====================================  =================  =================
Figure                                 Before (I, J)      After (N, O)
=====================================  =================  =================
Tile clock pins, late at SS            412 and 562 ps     286.1 to 298.1 and
                                                          294.5 to 308.7 ps
Move of each tile pin between runs     150 ps             1.4 to 22.6 ps
Hub flops, mean at SS                  \-                 494.3 and 509.9 ps
=====================================  =================  =================

The trunk's buffers stand at the same computed points in every run, so the
pins move only by their delay buffers and by the hub tree's root, which the
tree builder places. Five tile pins moved by 1.4 to 7.4 ps. Tile 0's moved
by 22.6 ps, because its chain took one delay buffer more in run O's ECO to
follow the hub, which came out 15.6 ps later than in run N.
