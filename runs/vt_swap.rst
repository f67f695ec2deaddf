=====================================
Vt swap of both levels
=====================================

Both levels were closed with cells of all three Vts. Synthesis and repair
pick LVT and SLVT cells wherever they are faster, and many stay on paths
that end with far more slack than they need. A stage on each level's routed
database now moves such cells toward RVT, after the level's last timing
repair (the tile's routing, the top's ECO) and before its timing views. The
stage writes the final database, DEF, netlist and SPEF, which the views,
the GDS merge, the target scripts and sign-off read. A swap keeps each
cell's footprint and pins, so the wires stand as routed.

1. Method
=========

The stage reads the routed database with its extracted parasitics at both
corners and times setup at SS and hold at SS and FF. A candidate is an LVT
or SLVT logic cell that touches no clock net, so flops, clock gates and
clock-tree buffers keep their Vt. A cell without a timed output is left
alone as well, because case analysis hides its slew from the timer. This
keeps the top's ``scan_en`` and ``test_mode`` trees out. Each move is one
step (SLVT to LVT, LVT to RVT).

Candidates go in batches of 200, in order of falling setup slack. After each
batch the design is timed again, and a member goes back to its Vt when the
worst setup slack through it falls under the margin or its hold slack under
the floor. The whole batch goes back when the level's worst slack or its
count of slew, capacitance or fanout misses has become worse. Members taken
back are tried again in batches of 25, then one at a time, and a cell that
fails alone keeps its Vt. A second pass moves the cells that reached LVT on
to RVT. Both levels started above the margin, so no cell was moved toward
SLVT.

At the top, every cell on a path from an input port, to an output port, or
to or from a pin of a tile or SRAM keeps its Vt (27,820 of 44,354 cells),
and the parasitics are read before the constraints. Sign-off read such paths
up to 27 ps worse than the flow, as section 4 shows.

2. Margins
==========

Every swapped cell keeps 5 ps of setup at SS on each path through it, the
setup margin of the top's ECO. The stage times the extracted parasitics
themselves, so nothing is kept for extraction. The 5 ps cover the
difference between the flow's timer and sign-off's. On the top that
difference was 1.1 ps against the flow (run 16) and is 2.0 ps after the
swap, and on the swapped tile sign-off reads 1.4 ps more than the flow. The hold floor is 10 ps, the
margin of both levels' repair, or the level's own worst hold slack where
that is lower. The tile started at 8.8 ps at FF, which stays its floor.

3. Results
==========

The tile's stage ran on commit 3e6b33c and the top's on commit 23be8d1. The
leakage script is that of commit 663311c. The tile's input is the routed
tile of run 15. The top was built again from synthesis on the swapped
tile's views, since its synthesis and floorplan read them. Its netlist has
19,859 cells (20,204 before), and its ECO ended at +31.8 ps of setup by its
own report. The top's input is that new ECO database.

The table gives leakage at TT and the cells of each Vt before and after the
swap (``make leakage``). Leakage is that of the level's own standard cells
from ``report_power`` with the typical libraries of all three Vts. The
top's figure holds neither the tiles nor the SRAMs, whose views carry no
leakage.

=========  ======  ============  ==============  ==============  ==============
Level      Stage   Leakage (uW)  RVT             LVT             SLVT
=========  ======  ============  ==============  ==============  ==============
wlx_tile   before  52.55         44,067 (73.1%)  12,048 (20.0%)  4,183 (6.9%)
wlx_tile   after   21.01         54,288 (90.0%)  4,816 (8.0%)    1,194 (2.0%)
wlx_top    before  94.90         31,897 (71.9%)  4,866 (11.0%)   7,591 (17.1%)
wlx_top    after   84.79         33,705 (76.0%)  3,853 (8.7%)    6,796 (15.3%)
=========  ======  ============  ==============  ==============  ==============

The tile's leakage falls by 60.0% and the top's by 10.7%, since most of the
top's cells lie on the paths of its ports and macros. With six tiles the
block's standard cells leak 210.9 uW after the swap, against 410.2 uW before.
Both levels keep the Vt mix of the specification (``vt_mix.py`` reads SLVT
2.0% and RVT 90.0% on the tile, SLVT 15.3% and RVT 76.0% on the top).

The stage's log shows the passes. These lines are from the tile:

::

    vt: start  setup 9.8 ps, hold 8.8 ps, slew/cap/fanout misses 0/0/0, R 44067 L 12048 SL 4183
    vt: pass 1, batches of 200: 16142 tried, 5401 undone
    vt: pass 1, batches of 25: 5401 tried, 4769 undone
    vt: pass 1, batches of 1: 4769 tried, 4072 undone
    vt: pass 2, batches of 200: 2989 tried, 2929 undone
    vt: pass 2, batches of 25: 2929 tried, 2075 undone
    vt: pass 2, batches of 1: 2075 tried, 1849 undone
    vt: end    setup 5.0 ps, hold 8.8 ps, slew/cap/fanout misses 0/0/0, R 54288 L 4816 SL 1194

The next table gives the worst slack before and after. Sign-off figures
come from ``signoff run LEVEL.toml --only slack,electrical,clocks`` after
the swap, and from the whole runs 15 and 16 before it. The flow's figures
are those of the stage's log, the worst of both corners.

==========================  ================  ================  ================
Figure                      Tile before       Tile after        Top after
==========================  ================  ================  ================
Flow, setup                 +9.8 ps           +5.0 ps           +5.1 ps
Flow, hold                  +8.8 ps           +8.8 ps           +11.2 ps
Sign-off, setup at SS       +17.1 ps          +6.4 ps           +3.1 ps
Sign-off, setup at FF       +198.1 ps         +184.4 ps         +209.4 ps
Sign-off, hold at SS        +28.1 ps          +28.1 ps          +32.6 ps
Sign-off, hold at FF        +8.8 ps           +8.8 ps           +11.2 ps
==========================  ================  ================  ================

The top's flow read +9.2 ps of setup and +11.2 ps of hold before the swap.
Its sign-off figures before the swap belong to the earlier layout of run 16
(+11.3 ps of setup at SS, +9.2 ps of hold at FF) and are not comparable.
The top's worst setup path at SS ends at ``u_broadcast.bus_inverted[9]``,
and sign-off's worst setup is 2.0 ps under the flow's. No slew or capacitance limit is broken at either level. The worst slew on
the tile at SS is 257.2 ps against 320 ps (232.3 ps before).

4. Earlier swaps of the top
===========================

The first swap of the top read the constraints before the parasitics and
swapped every path (commit 3e6b33c). Its flow ended at +5.0 ps of setup and
its leakage at 15.47 uW, and sign-off failed it in functional mode at SS:

::

    FAIL  slack        38 of 39 items passed, 362 s
          fail setup/func/SS: -0.036258 ns (at least 0), scan_in[44] to
          u_collect.g_lane[3].u_buffer.g_entry[1].entry_inverted[50]$_DFF_P_/SI;
          174 of 16028 endpoints miss, by 1.508 ns in all

The flow had read that path at +11.1 ps. With the constraints read before
the parasitics, ``at_mean_arrival`` chose a register that the extracted tree
reaches at 790.1 ps, where sign-off's reaches 815.6 ps, and sign-off also
times the port's own wire 17 ps slower (58.6 ps against 41.3 ps). Read in
the right order, the flow gives -9.7 ps on the swapped path and +95.5 ps on
the same path before the swap, whose ten buffers were all LVT or SLVT. The
top's whole flow read +9.2 ps instead of +30.1 ps before the swap.

The second swap (commit b5d901d) read the parasitics first and kept the
6,807 cells on the ports' paths. Its leakage was 33.94 uW, and sign-off
failed it by 6.5 ps on three paths into the tiles:

::

    FAIL  slack        38 of 39 items passed, 427 s
          fail setup/func/SS: -0.006537 ns (at least 0),
          u_broadcast.bus_inverted[80]$_DFF_P_/QN to g_tile[5].u_tile/vin_data[80];
          3 of 16028 endpoints miss, by 0.008981 ns in all

The flow had kept 5 ps on those paths, so sign-off reads paths into a tile
about 12 ps worse than the flow. The cause was not found in the time given.
The third swap keeps the paths of the tiles and SRAMs too. The electrical
check passed on both earlier swaps, and their clocks checks were stopped
when the next swap was ready.

5. Commands and run times
=========================

On 8 threads, with other jobs on the machine:

::

    make vt-tile views-tile                  # tile swap 8.4 min, whole command 9.6 min with routing
    make gds-tile vt-top views-top gds-top   # top from synthesis 9.5 min, its first swap 3.8 min
    make THREADS=4 vt-top views-top gds-top  # second top swap 5.0 min, third 0.9 min
    make THREADS=4 leakage
    signoff run signoff/wlx_tile.toml --only slack,electrical,clocks --out build/signoff/vt-tile
    signoff run signoff/wlx_top.toml  --only slack,electrical,clocks --out build/signoff/vt-top3

The tile's sign-off run took 26 minutes, most of it in the clocks check.
The top's run passed its slack check (39 of 39 items) and its electrical
check (13 of 13) after 6 minutes. Its clocks check passed
(16 of 16 items), and the whole run took 24 minutes.

6. Not checked
==============

The whole sign-off was not run on either level, so DRC, LVS, equivalence,
power, IR drop and the gate-level runs have not seen the swapped layouts.
The flat timing of both levels (``make targets``) was not run either. Port
paths of the tile were swapped, and its sign-off passed, but the tile was
not rerun with the parasitics read first. The paths of the top's ports and
macros could be swapped under a larger margin of their own (30 ps would
cover the gaps above), which was not tried.

``make leakage`` was first started with ``THREADS=4``, which changed the
command in every stamp, so both levels were built again at 4 threads while
the tile's sign-off run was under way. The tile's final DEF came out
identical (SHA-256 55dfcee3...), and the top's first swap gave the same
log and reports, so the runs at 8 and 4 threads agree. The later top swaps
and the leakage figures were made at 4 threads to match those stamps. The
next plain ``make`` rebuilds both levels at 8 threads.
