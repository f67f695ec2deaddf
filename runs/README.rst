=====================================
Epazote-WLX runs
=====================================

Each row is one run of the layout flow or of the testbench that decided
something. Placement figures are at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, 5% derates and 27 ps setup uncertainty, at 889 ps. Hold,
overflow and DRC are empty until the clock tree and routing exist. The
records beside this file give the cause and fix of each deciding run.

1. Table of runs
================

The table lists the runs in order, but for run 35, which was made before
run 32 and entered later.

====  =========  ===============================  =========  ========  ========  =====  ========  ===  =============  ============================
Run   Level      Stage reached                    Commit     WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)     Record
====  =========  ===============================  =========  ========  ========  =====  ========  ===  =============  ============================
1     wlx_tile   trial synthesis, first lane      3896d12    -148      \-        \-     \-        \-   63,441 cells   ``lane_count.rst``
2     wlx_tile   global placement, first lane     3896d12    -38.0     -649.7    \-     \-        \-   9,850 (55%)    ``tile_rework.rst``
3     wlx_tile   global placement, reworked lane  f00a31a    +16.6     0         \-     \-        \-   8,698 (54%)    ``tile_rework.rst``
4     wlx_tile   global placement, 60% outline    9e4790c    +43.9     0         \-     \-        \-   8,538 (62%)    ``tile_grid.rst``
5     wlx_top    legal placement, 6 lanes         9e4790c    -452.8    -1,722    \-     \-        \-   92,910 (36%)   ``top_ports.rst``
6     wlx_top    testbench, 12 runs               1707fd4    \-        \-        \-     \-        \-   \-             ``latency.rst``
7     wlx_top    legal placement, vertex slot     f7bd77c    -7.3      -7.3      \-     \-        \-   \-             ``top_ports.rst``
8     wlx_tile   routed, 18 units wide            aa715fb    +11.5     0         +9.7   0         0    8,934 (61%)    ``tile_route.rst``
9     wlx_tile   whole sign-off of run 8          aa715fb    +22.5     0         +7.4   0         0    8,883 (61%)    ``signoff.rst``
10    wlx_top    routed and ECO, runs A to F      d16da61    +5.2      0         +10.4  0         0    \-             ``top_route.rst``
11    wlx_tile   whole sign-off, no DC gates      0328c2d    +25.7     0         +3.3   0         0    8,869 (61%)    ``signoff.rst``
12    wlx_top    testbench, latency change        b2c8fc6    \-        \-        \-     \-        \-   \-             ``latency.rst``
13    wlx_tile   routed and whole sign-off, RTL   036dfac    +26.1     0         +1.0   0         0    8,909 (58%)    ``signoff.rst``
                 freeze
14    wlx_top    routed, ECO and whole sign-off,  036dfac    +30.5     0         +10.0  0         0    104,636 (37%)  ``signoff.rst``
                 RTL freeze
15    wlx_tile   routed and whole sign-off,       614b64b    +17.1     0         +8.8   0         0    8,862 (57%)    ``signoff.rst``
                 plain phase cases
16    wlx_top    routed (runs I to K), ECO and    614b64b    +11.3     0         +9.2   0         0    104,580 (37%)  ``signoff.rst``
                 whole sign-off
17    wlx_top    testbench, latency sweep and     ea60794    \-        \-        \-     \-        \-   \-             ``latency.rst``,
                 mutant cases                                                                                         ``top_mutants.rst``
18    wlx_tile   Vt swap of run 15, sign-off      3e6b33c    +6.4      0         +8.8   0         0    8,913 (58%)    ``vt_swap.rst``
                 timing checks
19    wlx_top    from synthesis on run 18's       23be8d1    +3.1      0         +11.2  0         0    104,739 (37%)  ``vt_swap.rst``
                 views, Vt swap, sign-off timing
20    wlx_top    testbench, feeder's early send   069b03b    \-        \-        \-     \-        \-   \-             ``latency.rst``
21    wlx_tile   routed with the SLVT tree,       9d6617c    +26.6     0         +5.5   0         0    8,777 (57%)    ``clock_tree.rst``
                 sign-off timing checks
22    wlx_top    clock trunk, runs L to N, ECO    9d6617c    +35.4     0         +11.0  0         0    \-             ``clock_tree.rst``
23    wlx_tile   make signoff, clean checkout,    c06a368    +21.5     0         +5.5   0         0    8,726 (57%)    ``signoff.rst``
                 whole sign-off: PASS
24    wlx_top    make signoff, clean checkout,    c06a368    +9.2      0         +9.7   0         0    \-             ``signoff.rst``
                 whole sign-off: faults FAIL
25    wlx_tile   make signoff, clean checkout     df0f1a6    +21.5     0         +5.5   0         0    8,726 (57%)    ``signoff.rst``
                 on a new machine: PASS
26    wlx_top    make signoff, clean checkout     df0f1a6    +9.2      0         +9.7   0         0    \-             ``signoff.rst``
                 on a new machine: PASS
27    wlx_tile   release run, whole sign-off      749d540    +21.5     0         +5.5   0         0    8,726 (57%)    ``signoff.rst``
                 with the release bars: PASS
28    wlx_top    release run, whole sign-off      749d540    +9.2      0         +9.7   0         0    \-             ``signoff.rst``
                 with the release bars: PASS
29    wlx_top    rebuilt from its outline         92bdc76    +5.0      0         +10.0  0         0    104,379        ``compact_top.rst``
                 settings, DEF unchanged                                                               (37%, 48.6%)
30    compact    runs A to D, routed, ECO and     92bdc76    +5.1      0         +12.9  0         0    103,902        ``compact_top.rst``
                 Vt swap                                                                               (49%, 64.4%)
31    compact    sign-off power and IR checks     92bdc76    \-        \-        \-     \-        \-   \-             ``compact_top.rst``
                 of run 30
32    wlx_tile   make signoff, clean checkout     b89233f    +21.5     0         +5.5   0         0    8,726 (57%)    ``signoff.rst``
                 on a new machine: PASS
33    wlx_top    make signoff, clean checkout     b89233f    +9.2      0         +9.7   0         0    104,379        ``signoff.rst``
                 on a new machine: PASS                                                                (37%, 48.6%)
34    compact    make signoff, clean checkout     b89233f    +13.5     0         +13.0  0         0    103,902        ``signoff.rst``
                 on a new machine: PASS                                                                (49%, 64.4%)
35    compact    whole sign-off of run 30, made   a74f041    +13.5     0         +13.0  0         0    \-             ``signoff.rst``
                 before run 32: levels FAIL
36    wlx_tile   release 1.1 run, whole sign-off  959dbea    +21.5     0         +5.5   0         0    8,726 (57%)    ``signoff.rst``
                 with the release bars: PASS
37    wlx_top    release 1.1 run, whole sign-off  959dbea    +9.2      0         +9.7   0         0    104,379        ``signoff.rst``
                 with the release bars: PASS                                                           (37%, 48.6%)
38    compact    release 1.1 run, whole sign-off  959dbea    +13.5     0         +13.0  0         0    103,902        ``signoff.rst``
                 with the release bars: PASS                                                           (49%, 64.4%)
39    wlx_tile   release 1.1 layout retimed at    d5cebdc    -40.8     -64,534   +5.4   \-        \-   \-             ``grade_1200.rst``
                 833 ps (``make plan``)
40    compact    release 1.1 layout retimed at    c47685f    -50.9     -7,770    +12.9  \-        \-   \-             ``grade_1200.rst``
                 833 ps, reset clear arcs timed
41    tile_1200  routed, Vt swap, sign-off        d0bacf6    +19.7     0         +6.1   0         0    8,774 (57%)    ``grade_1200.rst``
                 slack, power and IR
42    cpct_1200  routed, ECO, release Vt rule,    d0bacf6    +7.9      0         +11.5  0         0    103,838        ``grade_1200.rst``
                 sign-off slack                                                                        (48%)
43    cpct_1200  clear arcs, swap on sign-off's   c47685f    +5.0      0         +10.8  0         0    103,819        ``grade_1200.rst``
                 extraction, all path cells                                                            (48%)
                 free: flat setup -22.5 ps
44    cpct_1200  port path cells kept, router's   1d04a3e    +5.0      0         +10.9  0         0    103,819        ``grade_1200.rst``
                 final extraction: flat setup                                                          (48%)
                 -11.4 ps
45    cpct_1200  final parasitics as sign-off     142ca91    +4.8      0         +10.8  0         0    103,819        ``grade_1200.rst``
                 extracts them, sign-off slack,                                                        (48%)
                 power and IR
46    wlx_tile   make signoff, clean checkout:    dc461e6    +21.5     0         +5.5   0         0    8,726 (57%)    ``grade_1200.rst``
                 PASS
47    tile_1200  make signoff, clean checkout:    dc461e6    +19.7     0         +6.1   0         0    8,723 (57%)    ``grade_1200.rst``
                 PASS
48    cpct_1200  make signoff, clean checkout:    dc461e6    +4.8      0         +10.8  0         0    \-             ``grade_1200.rst``
                 crossings FAIL, chain 72
49    wlx_top    make signoff, clean checkout:    dc461e6    \-        \-        \-     \-        \-   \-             ``grade_1200.rst``
                 stopped with no verdict
50    wlx_tile   make signoff, second clean       b971344    +21.5     0         +5.5   0         0    8,726 (57%)    ``grade_1200.rst``
                 checkout: PASS
51    tile_1200  make signoff, second clean       b971344    +19.7     0         +6.1   0         0    8,723 (57%)    ``grade_1200.rst``
                 checkout: PASS
52    cpct_1200  make signoff, second clean       b971344    +5.0      0         +10.9  0         0    103,926        ``grade_1200.rst``
                 checkout: PASS                                                                        (49%, 64.5%)
53    wlx_top    make signoff, second clean       b971344    +9.2      0         +9.7   0         0    104,379        ``grade_1200.rst``
                 checkout: PASS                                                                        (37%, 48.6%)
54    compact    make signoff, second clean       b971344    +13.5     0         +13.0  0         0    103,902        ``grade_1200.rst``
                 checkout: PASS                                                                        (49%, 64.4%)
55    wlx_tile   release run on the release       5d70a36    +21.5     0         +5.5   0         0    8,726 (57%)    ``grade_1200.rst``
                 commit: PASS
56    tile_1200  release run on the release       5d70a36    +19.7     0         +6.1   0         0    8,723 (57%)    ``grade_1200.rst``
                 commit: PASS
57    cpct_1200  release run on the release       5d70a36    +5.0      0         +10.9  0         0    103,926        ``grade_1200.rst``
                 commit: PASS                                                                          (49%, 64.5%)
58    wlx_top    release run on the release       5d70a36    +9.2      0         +9.7   0         0    104,379        ``grade_1200.rst``
                 commit: PASS                                                                          (37%, 48.6%)
59    compact    release run on the release       5d70a36    +13.5     0         +13.0  0         0    103,902        ``grade_1200.rst``
                 commit: PASS                                                                          (49%, 64.4%)
60    wlx_top    testbench of 09313ce on the RTL  09313ce    \-        \-        \-     \-        \-   \-             ``rtl_repair.rst``
                 of release 1.2: latency 98,
                 commits FAIL
61    wlx_top    testbench, repaired feeder: 12   09313ce    \-        \-        \-     \-        \-   \-             ``rtl_repair.rst``
                 runs PASS, latency 96
62    wlx_tile   make signoff, repaired RTL:      09313ce    +21.5     0         +5.5   0         0    8,726 (57%)    ``rtl_repair.rst``
                 PASS
63    tile_1200  make signoff, repaired RTL:      09313ce    +19.7     0         +6.1   0         0    8,723 (57%)    ``rtl_repair.rst``
                 PASS
64    cpct_1200  make signoff, repaired RTL:      09313ce    +5.0      0         +10.9  0         0    103,949 (49%,  ``rtl_repair.rst``
                 PASS                                                                                  64.5%)
65    wlx_top    make signoff, repaired RTL:      09313ce    +4.3      0         +11.4  0         0    104,314 (37%,  ``rtl_repair.rst``
                 PASS                                                                                  48.5%)
66    compact    whole sign-off, chains by the    52d1537    +12.5     0         +10.2  0         0    103,993 (49%,  ``rtl_repair.rst``
                 newer rule: PASS                                                                      64.5%)
67    wlx_top    lock, design and bench after     fa1b7d1    \-        \-        \-     \-        \-   \-             ``rtl_repair.rst``
                 the text corrections: PASS,
                 latency 96
====  =========  ===============================  =========  ========  ========  =====  ========  ===  =============  ============================

The level ``compact`` is the compact six-lane top, ``wlx_top_compact``, and
``tile_1200`` and ``cpct_1200`` are the 1.2 GHz grade's levels,
``wlx_tile_1200`` and ``wlx_top_compact_1200``, timed at 833 ps. Runs 40 to
45 ran on the working tree ahead of the commit named, whose changes landed
in the commits that follow it. Run 44 was judged by flat timing alone, and
its sign-off figures are the flow's.

The area of the tile is the placed cell area and its utilisation of the core.
The area of the top is its placed cell and macro area, tiles included. Its
share is the one that the flow reports, of the core's bounding box, and from
run 29 on the share of the L die follows it, for both tops alike (214,990.8
um2 for release 1.0 and 161,243.1 um2 for the compact top). Up to run 28 the
share was wrongly called one of the L-shaped core: 104,739 um2 at 37% is a
share of the bounding box, about 283,000 um2. From run 8 on, figures of a routed
level come from its own reports after routing, and those of a sign-off run
from the sign-off command, whose slack is the worst of both modes and all
corners, with hold at FF.
