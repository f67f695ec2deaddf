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

The table lists the runs in order.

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
====  =========  ===============================  =========  ========  ========  =====  ========  ===  =============  ============================

The area of the tile is the placed cell area and its utilisation of the core.
The area of the top is its placed cell and macro area, tiles included, over
its L-shaped core of 193,491.8 um2.
