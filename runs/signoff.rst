=====================================
Whole sign-off runs of both levels
=====================================

Each level was run through the whole sign-off, in both modes, once its
routed database, GDS and views existed. The tile ran four times: on its
first routed layout, after the clock gates' DC variants were excluded, on
the RTL at freeze, and after its phase multiplexers became plain case
statements. The top ran twice: on the RTL at freeze, when the run was
stopped before its DRC deck had finished, and on the layout of run K
(``top_route.rst``). Two earlier attempts on the layout of run F were stopped
by the machine's memory limit (the kernel ended the sign-off process after 9
and 24 minutes, while other jobs held 13 GB); later top runs had the machine
to themselves.

1. Tile
=======

The table gives the main figures of the three tile runs. Slack is the worst
of both modes and all corners, hold at FF.

==========================  ================  ================  ================
Figure                      Run 1 (aa715fb)   Run 2 (0328c2d)   Run 3 (036dfac)
==========================  ================  ================  ================
Setup slack, SS             +22.5 ps          +25.7 ps          +26.1 ps
Hold slack, FF              +7.4 ps           +3.3 ps           +1.0 ps
Clock skew                  37.8 ps           37.0 ps           33.3 ps
Static IR drop              0.29%             0.33%             0.31%
Power (TT, workload)        29.4 mW           29.0 mW           28.4 mW
Logic cells                 55,103            55,103            55,595
Utilization                 61.1%             61.0%             58.1%
Router and deck markers     0, 0              0, 0              0, 0
Verdict                     FAIL              FAIL              FAIL
==========================  ================  ================  ================

Runs 1 and 2 failed only where the bench runs: the latency run (100 cycles
against 96) stopped coverage, mutants and the gate-level runs, and the
figures were not yet recorded. Run 3, on the RTL at freeze, ends as below::

    PASS  slack        30 of 30 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  bench        15 of 16 items passed
          fail pending/run/test=latency: nothing fails under the pending row
          wlx_tile:bench:run/test=latency: remove the row
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved
          equivalent)
    SIGNOFF FAIL wlx_tile (not signed off): 24 passed; failed: bench, mutants

The bench item failed because the open row of the latency run was still
listed when the run started; the row is gone, and every bench run passes.
Seven mutants survived: a bit of the band compare, the stipple step, the
point dispatch of the sequencer, a carry of the partial y sum, a count of the
float converter and two special-value terms of the multiply-add units. The
testbench now reaches five of them (commit f799e74), and a rerun of the
bench, coverage, gate-level and mutants checks with ``--record`` passes all
four, at 93.3% of mutants (28 of 30). The two left cannot reach an output:
the stipple step's extra count is overwritten at the next item's start, and
the sequencer sees a point followed by a segment end only if the feeder
sent a continue beat after a point, which it never does. The whole run of
the tile has not been repeated since.

2. Top
======

The top ran on the routed layout of run H (``top_route.rst``), with the
tiles as hardened blocks by their LEF, GDS and timing views. Timing, layout,
LVS, equivalence with both the synthesis netlist and the RTL, crossings,
coverage and the testbench all pass. The worst slack is +30.5 ps for setup
at SS and +10.0 ps for hold at FF, both in functional mode. These lines are
from its log::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0276 % (at most 2), 21.2 mV at u_reorder.g_bank[2].u_ram.u_ram
          fail drop/VSS: 3.2109 % (at most 2), 22.5 mV at u_reorder.g_bank[4].u_ram.u_ram
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: ... wlx_tile_screen.sv:83: Assertion failed in
          wlx_tb.dut.u_g_tile[0].u_tile.u_datapath.u_screen: unique case, but
          multiple matches found for '1'h1'

The drop is gathered at the inside corner, where the hub's logic and the
reorder banks sit and the bump array stops at the notch: half of the cells'
supply pins see less than 2.3 mV, and the worst 1% more than 13.5 mV. A trial
layout of the same RTL with the M8 and M9 straps every 8.64 um instead of
17.28 um, which puts two straps of each net under most bumps, read 1.47% on
VDD and 2.07% on VSS in the ir check alone; the flow has not taken that
change yet. ``make ir-share``, which adds the drops of both levels per rail
from their reports, has not run, because the top's run has no report yet
(below). Added by hand from the two runs' logs, the tile's 0.31% and the
top's 3.03% and 3.21% exceed the 3% limit on both rails.

In the gate-level runs the tiles run as their RTL. From a random start
state the screen unit's one-hot phase select holds several ones before
reset, and a unique case there stops the simulation at time 0. The tile's
own gate-level runs, on its netlist, pass 24 of 24.

The top's run did not end within the session. Every check but ``drc`` had
reported when it was stopped, and the deck had run 195 of the 588 windows
that it cut from the top's GDS, so the ``drc`` verdict, the run's report
and its recorded figures are missing. The top's figures above are read from
its log and from the timing reports in its folder.

3. Second pass
==============

The second pass answered the misses above. The tile's phase multiplexers
became plain case statements (commit c2018e3), the top's supply grid and
quad pins changed, its ECO raised the scan-enable buffers, and the testbench
caught three more of the top's mutants (``top_route.rst``, runs I to K).
Both levels were rebuilt from synthesis and run whole on commit 614b64b with
``--record``, the tile first, since the top's ``levels`` check needs the
tile's whole run to have passed. The table gives the main figures.

==========================  ==================  ==================
Figure                      Tile, run 4         Top, run 2
==========================  ==================  ==================
Setup slack, SS             +17.1 ps            +11.3 ps
Hold slack, FF              +8.8 ps             +9.2 ps
Static IR drop, VDD / VSS   0.20% / 0.23%       1.31% / 1.58%
Power (TT, workload)        28.5 mW             246.6 mW
Logic cells (synthesis)     56,070              20,204
Mutants caught              28 of 30, 18 of 20  27 of 30, 17 of 20
Router and deck markers     0, 0                0, 0
Verdict                     PASS                PASS
==========================  ==================  ==================

The tile's run ends::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS wlx_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The top's run ends::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS wlx_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Its DRC deck ran on 588 of the die's 2,940 windows of 10 um, in 66 minutes on
13 parallel checks, and found no marker that it judges. ``make ir-share``
adds the drops of both runs per rail: 0.201% + 1.312% = 1.513% on VDD and
0.230% + 1.582% = 1.812% on VSS, within 3%. The top's power includes the
tiles' own, by their views and the workload's activity.

Six mutants of the top's draw survive, three in each draw: a band clock-gate
enable held on and a band gate's clock pin inverted (their registers are
read only in a later phase), the rsqrt seed's NaN test (its input is the
square of a fixed-point length), the stipple step (overwritten at the next
reload), the datapath's clock-gate enable held on (it clocks an empty
datapath) and one term of the culled-item release, which moves the release
by one cycle where the specification says only "at the earliest". These are
readings of the RTL, not proofs. The same work found that the guard-edge
set of the clip run had sent three of its four vertices as zeros, because
the simulator keeps only the first element of an assignment pattern of
function results; each vertex is now assigned on its own.


4. Clean checkout
=================

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty
folder. The first attempt, on commit 6458a08, built both levels from the
RTL to GDS, views and hand-off in 27 minutes and stopped at the sign-off
command, which refuses ``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its target scripts, scan shift, four-state test and reset bypass proof all
passed on that layout. The clone was moved to commit c06a368, which records
without the release bars and changes nothing that the layout reads, and
``make signoff`` ran again: it rebuilt nothing but the hand-off and ran both
levels' whole sign-off with ``--record``, the tile first, then the scripts.
This layout has the top's planned clock trunk and the tile's SLVT tree
(``clock_tree.rst``), the Vt swap of both levels (``vt_swap.rst``) and the
feeder's early send (``latency.rst``). The table gives the main figures.

==========================  ==================  ==================
Figure                      Tile, run 23        Top, run 24
==========================  ==================  ==================
Setup slack, SS             +21.5 ps            +9.2 ps
Hold slack, FF              +5.5 ps             +9.7 ps
Static IR drop, VDD / VSS   0.25% / 0.32%       1.32% / 1.58%
Power (TT, workload)        27.4 mW             239.7 mW
Clock insertion, SS mean    233.3 ps            512.9 ps
Logic cells (synthesis)     56,070              20,192
Mutants caught              28 of 30, 18 of 20  27 of 30, 17 of 20
Coverage, lines/branches    100% / 100%         100% / 100%
Router and deck markers     0, 0                0, 0
Verdict                     PASS                FAIL (faults)
==========================  ==================  ==================

The tile's run took 28 minutes and ends::

    PASS  rebuilt      4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS wlx_tile: 29 passed; not applicable: frozen, macros, antenna,
    levels, record

The tile's worst setup path at SS runs from ``u_datapath.guard_y_bank`` to
``u_datapath.units[4].u_fma.product_infinite_s1`` (+21.5 ps), and its worst
hold path at FF from the port ``vin_data[22]`` to ``in_data[22]`` (+5.5 ps),
both in functional mode. The tile's drop is worst at the first buffer
behind its datapath clock gate, 0.32% on VSS, against 0.23% with the RVT
tree.

The top's run took 72 minutes, 4,319 s of them in the DRC deck on 588 of
the die's 2,940 windows, and ends::

    PASS  rebuilt      4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    ERROR faults       4 of 5 items passed
            error ir_share_top_drop: the command fails without the fault: FAIL  VSS: no drop from the top
    SIGNOFF FAIL wlx_top (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, record

Every check of the design passed. The one failure is the fault of the IR
share script, which planted a higher drop in the top's own report.json and
ran the script on it. A whole run writes that report only at its end, so in
a clean checkout the script found no report even without the fault, and the
fault check counts that as a fault that cannot be told apart. The fault now
reads fixed copies of both levels' IR items in ``tests/cases/ir_share/``, and
``signoff run signoff/wlx_top.toml --only faults`` passes all five faults on
commit f4efe01. The whole run of the top has not been made again with
it, so the top is not signed off by a whole run of this layout.

The top's worst setup path at SS runs from
``u_feeder.u_input.main_beat[128]`` to ``u_feeder.u_choice.chosen_q[0]``
(+9.2 ps), the lane choice that reads the chosen lane's queue flags since the
feeder's early send. Its worst hold path at FF, +9.7 ps, runs from
``u_ahb.g_register[0].value_q[5]`` to ``u_ahb.held_inverted[154]`` on the
fabric clock. The top's drop is worst at the east reorder banks' supply
pins. After both runs, ``make targets``, ``make ir-share`` (1.570% on VDD,
1.905% on VSS), ``make scan``, ``make xprop``, ``make reset-bypass``,
``make leakage`` and ``make clock-trunk`` all passed or reported on this
layout.

The tile's release run followed on commit e3ec499, which holds the record,
in the same clone (``signoff run signoff/wlx_tile.toml --release --out
build/signoff/wlx_tile-release``, 27 minutes). It ends
``SIGNOFF PASS wlx_tile: 30 passed; not applicable: frozen, macros, antenna,
levels``, its ``record`` check finding every figure within 2% of
``runs/signoff.csv``. The top's release run waits for its whole run with
the mended fault.

5. Clean checkout on a new machine
==================================

``make signoff`` ran again in a fresh clone of commit df0f1a6, with
``build/`` linked to an empty folder, on a machine of the same kind that
held no earlier build. It rebuilt both levels from the RTL to GDS, views and
hand-off, ran the tile's and then the top's whole sign-off with
``--record``, and then the target scripts, the scan shift, the four-state
test, the reset bypass proof, the leakage and clock trunk reports and the
pictures. It took 113 minutes and exited 0: every step passed. The tile's
routed DEF is byte for byte the one of the earlier clean checkout (the
build repeats at 8 threads), and the record it wrote, ``runs/signoff.csv``,
is equal to the committed one, so every figure of section 4 stands for this
run too (runs 25 and 26).

The tile's run took 14 minutes and ends::

    PASS  faults       3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wlx_tile: 29 passed; not applicable: frozen, macros, antenna,
    levels, record

The top's run took 59 minutes, 3,377 s to the end of the DRC deck on 588 of
the die's 2,940 windows, and ends::

    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wlx_top: 31 passed; not applicable: frozen, antenna, record

The fault of the IR share script, which failed run 24, passes with its
fixed inputs. Both levels are signed off by one ``make signoff`` on one
commit. The worst paths are those of section 4: the tile's setup +21.5 ps at
SS (``u_datapath.guard_y_bank`` to
``u_datapath.units[4].u_fma.product_infinite_s1``) and hold +5.5 ps at FF
(``vin_data[22]`` to ``in_data[22]``); the top's setup +9.2 ps at SS
(``u_feeder.u_input.main_beat[128]`` to ``u_feeder.u_choice.chosen_q[0]``)
and hold +9.7 ps at FF on the fabric clock (``u_ahb``). The scripts after
the runs printed::

    PASS  wlx_tile SLVT 2.9% of cells, at most 35%
    PASS  wlx_tile RVT  88.5% of cells, at least 30%
    PASS  wlx_top SLVT 13.5% of cells, at most 35%
    PASS  wlx_top RVT  76.0% of cells, at least 30%
    PASS  wlx_tile utilization 56.9%, target 60% within one grid unit of width (56.8% to 63.2%)
    PASS  channels between tiles: 6, narrowest 8.64 um (g_tile\[1\].u_tile east), widest 8.64 um (g_tile\[5\].u_tile west), at most 12 um
    PASS  setup at slow flat: WNS 5.0 ps, TNS 0.0 ps
    PASS  hold at slow flat: WNS 27.9 ps, TNS 0.0 ps
    PASS  hold at fast flat: WNS 7.6 ps, TNS 0.0 ps
    PASS  VDD: tile 0.254% + top 1.316% = 1.570%, at most 3%
    PASS  VSS: tile 0.323% + top 1.582% = 1.905%, at most 3%
      SCAN PASS: 12 chains, longest 764, 1592 bits a chain
      SCAN PASS: 80 chains, longest 781, 1626 bits a chain
    XPROP PASS
    PASS  test_mode 1: reset_out_n equals rst_n for every state of the synchroniser

6. Release runs
===============

The release runs followed in the same clone, on commit 749d540, which holds
the record of section 5 and the README's statement of release 1.0. That
commit is release 1.0. A tag ``v1.0`` was made in that clone only, and a
fresh clone of the repository holds no tag, so release 1.0 is named by its
commit. Each ran the whole sign-off with the release bars
into a folder of its own (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME-release``), the tile first.

The tile's run took 24 minutes and ends::

    PASS  faults       3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS wlx_tile: 30 passed; not applicable: frozen, macros, antenna, levels

The top's run took 63 minutes, 3,740 s to the end of the DRC deck, and ends::

    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS wlx_top: 32 passed; not applicable: frozen, antenna

Both ``record`` checks found every figure of the runs within the bounds of
``runs/signoff.csv``, and every figure was equal to that of section 5.

7. Release 1.1: clean checkout
==============================

``make -j2 signoff`` ran in a new checkout of commit b89233f, with
``build/`` linked to an empty folder, on a new machine of the same kind that
held no earlier build. It rebuilt the tile, the release 1.0 top and the
compact top from the RTL to GDS, views and hand-off, ran the tile's whole
sign-off with ``--record``, then both tops' whole sign-offs side by side
with ``--record``, each on 7 cores, and then the target scripts, the scan
shift of all three levels, the four-state test, the reset bypass proof, the
band hold check, the leakage and clock trunk reports and the pictures. It
took 61 minutes and exited 0: every step passed (runs 32 to 34).

Before it, on an earlier machine, the compact top's first whole run (commit
a74f041, ``--record``, 6 cores) passed 30 checks and failed only
``levels``, since it started before the tile's own whole run had written its
report; ``--only levels`` passed once that report stood (run 35). Its rows
were not kept. A second whole run of the compact top and one of the release
1.0 top, started on commit db88374, were ended by that machine's shutdown
with no verdict.

Two attempts on this machine ended before it, within a minute, each on a
fault of the Makefile that a parallel make from an empty folder meets:
the tile's view constraints were written before their folder existed
(mended in commit b89233f). No sign-off ran in either.

The layouts repeat: the release 1.0 top's routed DEF has the SHA-256 of
the build before the outline settings (``6b7e054b...583a``, the compact
top's record, section 1), and the tile's and 1.0 top's figures that the
runs wrote to ``runs/signoff.csv`` are equal to the committed ones. The
compact top's figures are new rows.

The tile's run took 9 minutes on 14 cores and ends::

    PASS  faults       3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wlx_tile: 29 passed; not applicable: frozen, macros, antenna,
    levels, record

The release 1.0 top's run took 44 minutes, 2,642 s to the end of the DRC
deck on 588 of the die's 2,940 windows, and ends::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wlx_top: 31 passed; not applicable: frozen, antenna, record

The compact top's run took 35 minutes, 2,088 s to the end of the DRC deck
on 437 of the die's 2,184 windows, and ends::

    PASS  rebuilt      4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       7 of 7 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wlx_top_compact: 31 passed; not applicable: frozen, antenna, record

The compact top's figures, with the 1.0 top's from the same make run:

==============================  ==================================  ==================================
Figure                          Release 1.0 top                     Compact top
==============================  ==================================  ==================================
Setup, SS                       +9.2 ps, ``u_feeder.u_input.        +13.5 ps, ``u_collect.g_lane[0].
                                main_beat[128]`` to                 u_buffer.read_pointer[0]`` to
                                ``u_feeder.u_choice.chosen_q[0]``   ``u_reorder.quad_inverted[382]``
Hold, FF                        +9.7 ps, fabric clock, ``u_ahb``    +13.0 ps, fabric clock, ``u_ahb``
Bounding box (goal)             286,654 um2 (at most 286,655)       214,991 um2 (at most 214,991)
Power, TT workload              239.7 mW                            237.9 mW
Static IR drop                  1.316% VDD, 1.582% VSS              1.485% VDD (reorder bank 4),
                                                                    1.760% VSS (reorder bank 2)
Mutants                         27 of 30, 17 of 20 in control       27 of 30, 17 of 20 in control
Coverage                        100% of 1,659 lines, 812 branches   100% of 1,659 lines, 812 branches
Wire length                     610,913 um                          494,794 um
==============================  ==================================  ==================================

The compact top's bounding box is 214,990.8 um2, which the command rounds
to 214,991 against its goal of at most 214,991. Both tops leave the same
six mutants alive (7, 12 and 27 of the whole draw, 91, 98 and 107 of the
control draw), the six that the README names.
The scripts after the runs printed, for the compact top::

    PASS  wlx_top SLVT 11.3% of cells, at most 35%
    PASS  wlx_top RVT  78.8% of cells, at least 30%
    PASS  channels between tiles: 8, narrowest 8.64 um (g_tile\[0\].u_tile east), widest 8.64 um (g_tile\[5\].u_tile east), at most 12 um
    PASS  channels tile to outline: 4, narrowest 8.64 um (g_tile\[1\].u_tile east), widest 8.64 um (g_tile\[4\].u_tile north), at most 12 um
    PASS  setup at slow flat: WNS 5.1 ps, TNS 0.0 ps
    PASS  hold at slow flat: WNS 27.9 ps, TNS 0.0 ps
    PASS  hold at fast flat: WNS 7.6 ps, TNS 0.0 ps
    PASS  VDD: tile 0.254% + top 1.485% = 1.740%, at most 3%
    PASS  VSS: tile 0.323% + top 1.760% = 2.083%, at most 3%
      SCAN PASS: 80 chains, longest 781, 1626 bits a chain
    leakage: wlx_top  eco.odb       74.10 uW   RVT  27790 (75.3%)  LVT   4254 (11.5%)  SLVT   4862 (13.2%)
    leakage: wlx_top  final.odb     65.37 uW   RVT  29088 (78.8%)  LVT   3664 ( 9.9%)  SLVT   4154 (11.3%)

and for the tile and the release 1.0 top the lines of section 5, equal to
them. The clock tree targets read the compact top's flops at 439.7 to 462.2
ps at SS (mean 452.4, skew 22.5) and 283.9 to 303.0 ps at FF (mean 293.3,
skew 19.1); the band hold check passed all 12 runs of the testbench.

8. Release 1.1: release runs
============================

The release runs followed in the same checkout, on commit 959dbea, which
holds the record of section 7 and the README's statement of release 1.1.
That commit is release 1.1. Each ran the whole sign-off with the release
bars into a folder of its own (``signoff run signoff/NAME.toml --release
--out build/signoff/NAME-release``): the tile first on 14 cores, then both
tops side by side on 6 cores each. While they ran, this record and the
table of runs held the uncommitted paragraph and row of run 35, which no
check reads; every other file was that of commit 959dbea.

The tile's run took 10 minutes and ends::

    PASS  faults       3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS wlx_tile: 30 passed; not applicable: frozen, macros, antenna, levels

The release 1.0 top's run took 50 minutes, 2,974 s to the end of the DRC
deck, and ends::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS wlx_top: 32 passed; not applicable: frozen, antenna

The compact top's run took 40 minutes, 2,392 s to the end of the DRC deck,
and ends::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS wlx_top_compact: 32 passed; not applicable: frozen, antenna

Each ``record`` check found every figure of its run within the bounds of
``runs/signoff.csv`` (runs 36 to 38).
