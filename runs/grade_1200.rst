=====================================
Epazote-WLX 1.2 GHz speed grade
=====================================

The 1.2 GHz grade runs the core clock at 833 ps on the compact six-lane
outline, with the RTL of release 1.1 and every other target unchanged
(specification, section 15). This record gives the runs that planned and
closed it: the release 1.1 layouts timed at the grade's period, the grade's
tile and compact top, and their sign-off.

1. Release 1.1 layouts at 833 ps
================================

Before any layout of the grade, the scripts of the grade were shown to
leave the released levels as they were. On commit d5cebdc, with ``build/``
linked to an empty folder on a new machine, ``make gds-tile views-tile``
and ``make gds-compact views-compact`` rebuilt the tile and the compact top
from the RTL. Their routed DEFs and netlists have the SHA-256 of the
release 1.1 builds, which a build of release 1.1's own scripts gave on the
earlier machine:

===========================================  ====================================================================
File                                         SHA-256 of both builds
===========================================  ====================================================================
``build/wlx_tile/final.def``                 cfd74b85e3cf80e44233b92baea6951fe743b5a8035ead28cde6f1161df771f7
``build/wlx_tile/final.v``                   07893bbe96458c7efbc15dcf18f78b2f768618dcce43795dfe958e28685aeb16
``build/wlx_top_compact/final.def``          0e3b7e8a14cffe1d8b010e6074134203afc8d41610f50be15b9db1a3940c2c66
``build/wlx_top_compact/final.v``            a625f399214f5d6e5118aa34b04533b8936334b0758b889c1fc3ff3c2067e93f
===========================================  ====================================================================

``make plan`` (``scripts/plan/retime.tcl``) then timed both routed layouts
on their own extracted wires with the grade's constraints, one corner a
session, and sorted every endpoint within 100 ps of failing by the class of
its path. The tile misses setup at SS on 2,804 endpoints, all inside its
units:

::

    retime: wlx_tile setup at slow, 2804 failing endpoints
      unit u_datapath                        402       -35.7  u_datapath.units[3].u_fma.y[2] -> u_datapath.extend_x[19]
      unit u_datapath.u_clip                 163       -35.9  u_datapath.units[0].u_fma.y[29] -> u_datapath.u_clip.start_parameter[9]
      unit u_datapath.u_screen               180       -35.8  u_datapath.units[4].u_fma.y[4] -> u_datapath.u_screen.to[16]
      unit u_datapath.units[5]               274       -40.8  u_datapath.units[5].u_fma.product_sum_s2[1] -> u_datapath.units[5].u_fma.magnitude_s3[61]
      worst slack -40.8 ps, total over the failing endpoints -64534.1 ps

The compact top misses setup at SS on 294 endpoints, 293 of them inside the
hub's units:

::

    retime: wlx_top_compact setup at slow, 294 failing endpoints
      SRAM write                               0        20.6  u_collect.g_lane[3].u_buffer.read_pointer[1] -> u_reorder.g_bank[4].u_ram.u_ram/wdata_in[21]
      async and scan                           1        -2.9  rst_n -> quad_valid
      ports in                                 0         4.6  quad_ready -> u_reorder.u_skid_gate.u_icg/ENA
      unit u_broadcast                        27       -50.9  u_feeder.send_valid -> u_broadcast.bus_inverted[47]
      unit u_collect                          13       -49.1  u_collect.g_lane[1].u_buffer.read_pointer[0] -> u_collect.g_lane[0].u_buffer.stored[1]
      unit u_feeder                          162       -50.4  u_feeder.head_valid -> u_feeder.u_choice.chosen_q[0]
      unit u_reorder                          91       -50.2  u_collect.g_lane[0].u_buffer.read_pointer[0] -> u_reorder.quad_inverted[344]
      worst slack -50.9 ps, total over the failing endpoints -7769.8 ps

The one miss outside the units is the asynchronous drop of ``quad_valid``
by ``rst_n`` through the port synchroniser's clear, which the timer leaves
out unless its clear arcs are turned on (design review, row G3). The first
retime, with them off, found 293 misses and no such path. The grade's
constraints now turn them on, and ``make plan`` above was run with them on
commit d0bacf6 and the grade's settings of the working tree. No path to or
from a tile or an SRAM fails, and no crossing or scan path does. The SRAM
reads, the tiles' pins and the outputs keep more than 99 ps. Hold does not
change with the period: the tile keeps +5.4 ps at FF (``vin_data[22]``) and
+27.9 ps at SS, and the compact top +12.9 ps at FF (``u_ahb``) and +43.3 ps
at SS. Every register miss lies within 51 ps, on registers of one clock
inside one unit, so the grade's plan (specification, section 15) closes them
with Vt, sizing and buffering in the grade's own synthesis and repair, and
plans no placement bound, useful skew or logic change.

2. The grade's tile
===================

The grade's tile, ``wlx_tile_1200``, is built by the tile's scripts with
the grade's settings: synthesis and every repair at 833 ps, the released
width of 19 grid units, and each signal pin copied from the released
tile's abstract. Its first build copied the supply pins too, over the
strap grid's own, so its abstract carried every supply shape twice and
``tile_pins.py`` failed it on VDD and VSS. The floorplan now copies signal
pins only. The table gives the stages of the build on commit d0bacf6 with
the pin change (``make gds-tile-1200 views-tile-1200``), beside the
released tile's, at SS with OCV and uncertainty.

==============================  ========================  ========================
Figure                          Release 1.1 tile, 889 ps  Grade's tile, 833 ps
==============================  ========================  ========================
Synthesis                       56,070 cells,             56,305 cells,
                                7,677.4 um2               7,692.6 um2
Placement, setup                \-                        +12.9 ps
Clock tree, setup and hold      \-                        +22.9 ps, +7.8 ps
Routing, setup and hold         \-                        +9.6 ps, +10.4 ps
After Vt recovery, flow         +20.0 ps, +7.6 ps         +10.7 ps, +5.9 ps
Sign-off, setup at SS           +21.5 ps                  +19.7 ps
Sign-off, hold at FF            +5.5 ps                   +6.1 ps
Utilization, routed             56.9%                     56.9%
Vt mix, routed                  RVT 88.5%, SLVT 2.9%      RVT 84.3%, SLVT 4.1%
Leakage at TT, before recovery  62.35 uW                  71.67 uW
Leakage at TT, after recovery   35.39 uW                  42.58 uW
Clock at the flops, SS          220.3 to 249.9 ps         214.2 to 243.2 ps
                                (skew 29.6)               (skew 29.0)
Clock at the flops, FF          136.9 to 158.5 ps         131.7 to 152.9 ps
                                (skew 21.6)               (skew 21.1)
==============================  ========================  ========================

The sign-off figures are from ``signoff run signoff/wlx_tile_1200.toml
--only slack,electrical`` (both checks pass): setup at SS from
``u_datapath.guard_y_bank`` to ``u_datapath.units[5].u_fma.any_nan_s1``,
hold at FF on a scan input (``u_datapath.reciprocal_b[1]``). The grade's
tile closes at 833 ps in its first build, with 235 more cells, 0.2% more
cell area, 1.2 points more SLVT and 20% more leakage than the released
tile. ``tile_pins.py`` finds its abstract's size and 246 pins, supply pins
and strap shapes included (1,769 shapes), equal to the released tile's.

3. The grade's compact top
==========================

The grade's compact top, ``wlx_top_compact_1200``, is built by the top's
scripts with the compact outline's settings and the grade's, on six
``wlx_tile_1200`` tiles taken by their committed views. Its floorplan,
pins, SRAMs, power grid and trunk are those of release 1.1, and its
abstract has the released compact top's size and all 798 pins. Four
builds decided it (runs 42 to 45 of the table of runs), each judged on the
flow's reports, flat timing across the tiles and sign-off's slack check.

==============================  ==========  ==========  ==========  ==========
Figure                          Run 42      Run 43      Run 44      Run 45
==============================  ==========  ==========  ==========  ==========
Reset clear arcs timed          no          yes         yes         yes
Vt swap's parasitics            router      sign-off    sign-off    sign-off
Port and macro path cells       kept        free        ports kept  ports kept
Final parasitics                router      router      router      sign-off
Flow setup after the swap       +5.0 ps     +5.0 ps     +5.0 ps     +5.0 ps
Sign-off setup at SS            +7.9 ps     +5.0 ps     \-          +4.8 ps
Sign-off hold at FF             +11.5 ps    +10.8 ps    \-          +10.8 ps
Flat setup at SS                +5.0 ps     -22.5 ps    -11.4 ps    +5.0 ps
Flat hold at FF                 +5.9 ps     +5.9 ps     +5.9 ps     +5.9 ps
SLVT, RVT                       15.8%,      2.5%,       5.0%,       5.0%,
                                73.9%       90.1%       86.7%       86.7%
Leakage at TT, after the swap   81.89 uW    30.99 uW    40.92 uW    40.92 uW
==============================  ==========  ==========  ==========  ==========

Run 42 closed the grade at its first build, on the release 1.1 rules:
synthesis at 833 ps gave 19,826 cells (FLOW-040 estimated the clock missed
by 21 ps), placement read -21.2 ps, the tree +2.5 ps, routing +29.6 ps and
the ECO +38.4 ps. Its Vt swap, which keeps every cell on a path of a port,
tile or SRAM, left 15.8% of the cells in SLVT. The review then found the
reset drop to ``quad_valid`` untimed (design review, row G3), and the
review finding on the swap's parasitics (row V1) showed that the router's
extraction, not the paths, had made sign-off read those paths worse than
the flow (``flow_timing_gap.rst``).

Run 43 timed the clear arcs and swapped on sign-off's extraction with every
path cell free. Sign-off agreed with the flow to 0.03 ps, but flat timing
across the tiles failed on ``scan_out[37]`` in functional mode::

     474.1  474.1   clock network delay (propagated)
    1010.9          data arrival time
     414.4 1247.4   clock network delay (propagated)  g_tile[0].u_tile/...magnitude_s3[50]
    -249.9  988.4   output external delay
             -22.5   slack (VIOLATED)

The flat run counts the port budget from a register inside a tile, where
the top alone counts it from one of its own, 27.5 ps apart. Run 44 kept the
cells of the port paths and failed flat timing again, now inside the hub
on a path into reorder bank 0 (-11.4 ps), because the final parasitics
were still the router's while the swap had used sign-off's. Run 45 writes
the final parasitics from the same extraction as the swap, and every
figure then agrees: flow +5.0 ps, flat +5.0 ps, sign-off +4.8 ps.

The layout of run 45 is the grade's compact top. Its stages read at SS
-70.9 ps at legal placement (the recovery check of ``rst_n`` at the reset
synchroniser, before the tree), +3.5 ps after the tree, +31.5 ps at global
route, +32.1 ps routed and +35.8 ps after the ECO, with hold at +10.1 ps or
more from the tree on. Its sign-off power and IR checks read 1.571% of
drop on VDD and 1.875% on VSS, within the top's 2.5%. Their power, 78.3
mW, counts each tile only by its view, since no whole run of the grade's
tile stood yet. The whole runs of section 5 give the figures with the
tiles' own power.

4. Clock trunk
==============

The trunk script balanced the grade's top to the ``wlx_tile_1200`` view's
mean tree, 6.2 ps shorter at SS than the released tile's (226.2 against
232.4 ps). The difference is under half a delay buffer, so the trunk keeps
the same 34 cells, stages and delay buffers, and only the arrivals move.
The table gives the clock targets of run 45 and of the release 1.1 compact
top, at the flops of the hub and at the tiles' flops through their views.

==========================  ===========================  ===========================
Figure                      Release 1.1 compact top      Grade's compact top
==========================  ===========================  ===========================
Hub flops, SS               439.7 to 462.2 ps            429.5 to 450.5 ps
                            (skew 22.5)                  (skew 21.0)
Hub flops, FF               283.9 to 303.0 ps            278.4 to 294.1 ps
                            (skew 19.1)                  (skew 15.7)
Tiles' flops, mean, SS      456.5 ps (+4.1 on the hub)   453.5 ps (+10.1 on the hub)
Tiles' flops, mean, FF      303.8 ps (+10.5 on the hub)  300.5 ps (+13.7 on the hub)
Tile's own tree, SS         220.3 to 249.9 ps            214.2 to 243.2 ps
Tile's own tree, FF         136.9 to 158.5 ps            131.7 to 152.9 ps
==========================  ===========================  ===========================

The tiles' flops arrive 10.1 ps after the hub's at SS, about half a delay
buffer, against 4.1 ps in release 1.1. Paths between tile and hub kept at
least +110.6 ps of setup and +44.7 ps of hold on the grade's first layout
(design review, row G5), and flat timing of run 45 passes at +5.0 ps of
setup and +5.9 ps of hold, so the balance costs no path its slack.

5. Sign-off of the five levels
==============================

The first ``make -j2 signoff`` from a clean checkout ran on commit dc461e6
(runs 46 to 49). Both tiles passed the whole sign-off. The grade's compact
top passed 30 checks and failed ``crossings`` alone::

    FAIL  crossings    7 of 8 items passed, 152 s
          fail synchroniser/u_ahb.commit_request*: u_ahb.commit_request to
          u_commit.u_request_sync.first_stage: stage 1 of 2
          (u_commit.u_request_sync.first_stage) must feed one flip-flop of its
          own clock and nothing else, and feeds scan_out[72],
          u_commit.u_request_sync.second_stage

Synthesis drives the first stage's data input through an inverter, so the
stitching rule that keeps synchronisers' first stages off a chain's end did
not see it, and the grade's placement put it last in chain 72. The released
tops have the same inverter, and their chains end elsewhere. At the grade
the rule now follows the input back through inverters and buffers (commit
b971344). The release 1.0 top's run was stopped with that make run, before
its verdict, and the compact top's had not started.

The second ``make -j3 signoff`` ran in a new clean checkout of commit
b971344, with ``build/`` linked to an empty folder (runs 50 to 54). It
rebuilt the five levels from the RTL, and the routed DEFs are these:

==========================================  ====================================================================
File                                        SHA-256
==========================================  ====================================================================
``build/wlx_tile/final.def``                cfd74b85e3cf80e44233b92baea6951fe743b5a8035ead28cde6f1161df771f7
``build/wlx_top/final.def``                 6b7e054bb3cf8de0292a41e5dcb56aa17fcc1b8ab7186864a0e4f7c61da7583a
``build/wlx_top_compact/final.def``         0e3b7e8a14cffe1d8b010e6074134203afc8d41610f50be15b9db1a3940c2c66
``build/wlx_tile_1200/final.def``           8c42b5c676a78359245034511fac914c38c5f5ce76eb73ea8f23166c313f3309
``build/wlx_top_compact_1200/final.def``    a36d5b875a06ad605493a033a0c6d3947cfd564ec13ea67262c4747810a103f0
==========================================  ====================================================================

The three released levels' DEFs and netlists have the SHA-256 of release
1.1's builds (section 1, and the compact top's record for the release 1.0
top), so the grade's script changes leave them as they were, and every
committed view under ``views/`` equals its hand-off file. The grade's DEFs
equal those of the builds in the working checkout. The runs end::

    SIGNOFF PASS wlx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS wlx_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS wlx_top_compact_1200: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS wlx_top: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS wlx_top_compact: 31 passed; not applicable: frozen, antenna, record

The grade's compact top's worst setup path at SS runs from
``u_collect.g_lane[1].u_buffer.stored[0]`` into reorder bank 0's write data
(+5.0 ps), and its worst hold path at FF (+10.9 ps) lies in ``u_ahb`` on
the fabric clock. The reset drop to ``quad_valid`` is timed and keeps
+93.4 ps. Its DRC deck ran on 437 of the die's 2,184 windows and found no
marker that it judges. Its faults, seven, each fail on their bad input,
and its levels check reads the grade tile's run.

The released levels' figures equal release 1.1's: the tile +21.5 ps and
+5.5 ps, the release 1.0 top +9.2 ps and +9.7 ps, the compact top +13.5 ps
and +13.0 ps, at 27.42, 239.7 and 237.9 mW. Every target script passed
after the runs, as ``make -k plan targets ir-share scan xprop reset-bypass
band-hold leakage clock-trunk pictures`` printed them, among them::

    tile_1200/tile_pins.log:PASS  tile pins: size 164.16 x 95.04 um and 246 pins (1769 shapes) equal to views/wlx_tile.lef
    compact_1200/vt_mix.log:PASS  wlx_top_compact_1200 SLVT 5.1% of cells, at most 35%
    compact_1200/flat_slow.log:PASS  setup at slow flat: WNS 5.0 ps, TNS 0.0 ps
    compact_1200/flat_fast.log:PASS  hold at fast flat: WNS 5.9 ps, TNS 0.0 ps
    compact_1200/ir_share.log:PASS  VDD: tile 0.244% + top 1.587% = 1.831%, at most 3%
    compact_1200/ir_share.log:PASS  VSS: tile 0.293% + top 1.891% = 2.184%, at most 3%
      SCAN PASS: 80 chains, longest 781, 1626 bits a chain

The scan shift passed on all five routed netlists, the band hold check on
12 of 12 runs, the four-state test and the reset bypass proof. The grade's
compact top of this build, with its stitching rule, has its hub's flops at
431.1 to 464.9 ps at SS (skew 33.8 ps) and 282.3 to 307.7 ps at FF (skew
25.4 ps), with the tiles' flops 8.3 ps after the hub's mean at SS and 11.4
ps after it at FF. The stitching change moved the placement, so these
differ from run 45's (section 4).

6. Price of the grade
=====================

The table sets the grade's figures from runs 50 to 54 beside release 1.1's,
which the same make run repeated. Leakage is at TT for the level's own
cells (``make leakage``), before and after its Vt recovery. Power is
sign-off's at TT on the workload, each top with its tiles and SRAMs.

================================  =======================  =======================
Figure                            Release 1.1, 889 ps      Grade, 833 ps
================================  =======================  =======================
Tile cells, synthesis             56,070, 7,677.4 um2      56,305, 7,692.6 um2
Tile cell area, routed            8,725.8 um2              8,723.1 um2
Tile Vt before recovery           R 42,650, L 12,092,      R 39,844, L 14,038,
                                  SL 4,234                 SL 5,246
Tile Vt after recovery            R 52,201, L 5,060,       R 49,869, L 6,839,
                                  SL 1,715 (2.9%)          SL 2,420 (4.1%)
Tile leakage, before and after    62.35 and 35.39 uW       71.67 and 42.58 uW
Tile power, workload              27.42 mW                 29.69 mW
Top cells, synthesis              20,192                   19,798
Top Vt before recovery            R 27,790, L 4,254,       R 26,036, L 4,316,
                                  SL 4,862                 SL 6,422
Top Vt after recovery             R 29,088, L 3,664,       R 32,092, L 2,815,
                                  SL 4,154 (11.3%)         SL 1,867 (5.1%)
Top leakage, before and after     74.10 and 65.37 uW       91.47 and 41.31 uW
Compact top power, workload       237.9 mW                 256.7 mW
Static IR drop, tile and top      0.254% + 1.485% VDD,     0.244% + 1.587% VDD,
                                  0.323% + 1.760% VSS      0.293% + 1.891% VSS
================================  =======================  =======================

The grade costs 7.9% more power at the workload (18.8 mW, against the 6.7%
that the clock's ratio alone gives), 20% more leakage in each tile (7.19
uW, 43 uW for six) and 235 more cells a tile, with no outline area. Its top
leaks 37% less than release 1.1's, because its recovery times sign-off's
extraction and moves the cells on the tile and SRAM paths, which release
1.1 kept; with release 1.1's rule it ended at 81.89 uW (run 42). The block's
own leakage at TT, six tiles and the top, is 296.8 uW against 277.7 uW.

7. Release 1.2: release runs
============================

The release runs ran on commit 5d70a36, which holds the record of
sections 5 and 6 and the README's statement of release 1.2. That commit is
release 1.2. Its checkout started with ``build/`` linked to an empty
folder, so ``make -j3`` rebuilt the five levels and the hand-off from the
RTL first (the prerequisites of ``make signoff``, 17 minutes on this
machine). Their routed DEFs have the SHA-256 of section 5, all five. Each
level then ran the whole sign-off with the release bars (``signoff run
signoff/NAME.toml --release``) into its own default folder,
``build/signoff/NAME``, where the tops' ``levels`` check reads the tile's
report: both tiles side by side on 7 cores each, then the grade's compact
top and the release 1.0 top on 7 cores each as each tile ended, then the
compact top. The compact top's run first started on 7 cores beside the
release 1.0 top; it was stopped after 24 minutes, before any verdict, and
started again on 14 cores once the release 1.0 top had ended. While the
runs went on, this section and rows 55 to 59 of the table of runs were
uncommitted; no check reads them, and every other file was that of commit
5d70a36.

==========================  =======  ==========  ===========  ==========  ============  ==========================
Level                       Cores    Time        Setup, SS    Hold, FF    Record        Verdict
==========================  =======  ==========  ===========  ==========  ============  ==========================
``wlx_tile``                7        2,499 s     +21.5 ps     +5.5 ps     16 of 16      SIGNOFF PASS, 30 passed
``wlx_tile_1200``           7        2,303 s     +19.7 ps     +6.1 ps     16 of 16      SIGNOFF PASS, 30 passed
``wlx_top_compact_1200``    7        5,592 s     +5.0 ps      +10.9 ps    17 of 17      SIGNOFF PASS, 32 passed
``wlx_top``                 7        7,138 s     +9.2 ps      +9.7 ps     17 of 17      SIGNOFF PASS, 32 passed
``wlx_top_compact``         14       3,090 s     +13.5 ps     +13.0 ps    17 of 17      SIGNOFF PASS, 32 passed
==========================  =======  ==========  ===========  ==========  ============  ==========================

Each ``record`` check found every figure of its run within the bounds of
``runs/signoff.csv`` (runs 50 to 54). The figures that each run prints
equal those of the record to the digits printed, which are five for areas,
power and wire length; slacks, cell counts, endpoints and the benches'
throughput of 14.26 cycles and latency of 96 are the same. ``rebuilt``
found the views under ``views/`` equal to the hand-off, and the faults
passed (3 and 4 on the tiles, 5 on the release 1.0 top, 7 on each compact
top). The DRC deck takes most of a top's run:
5,529 s of the grade's compact top's, 7,079 s of the release 1.0 top's and
3,033 s of the compact top's on 14 cores. The runs end::

    SIGNOFF PASS wlx_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS wlx_tile_1200: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS wlx_top_compact_1200: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS wlx_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS wlx_top_compact: 32 passed; not applicable: frozen, antenna
