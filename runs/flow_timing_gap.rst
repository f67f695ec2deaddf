=====================================
Flow and sign-off timing of the top
=====================================

The top's Vt swap kept every cell on a path from an input port, to an output
port, or to or from a pin of a tile or SRAM, because sign-off had read such
paths up to 27 ps worse than the flow (``vt_swap.rst``, section 4). The gap
was measured here endpoint by endpoint on the compact top of release 1.1, on
the release 1.0 top and on the compact top at the 833 ps grade, and traced
to the parasitics that the flow times. The 833 ps grade now times its swap on
sign-off's own extraction and frees those cells.

1. Cause
========

Both timers read the same slack once they read the same parasitics. With
sign-off's SPEF of the layout loaded in the flow, every endpoint into or out
of a tile or SRAM, and every endpoint inside the hub, lies within 0.6 ps of
sign-off on all three tops. The Liberty views of the tiles and SRAMs, the
tiles' clock-tree arcs, the driving cells and loads of the ports, and a
second read of the parasitics after the constraints, as sign-off does it,
made no difference that could be measured.

The router's own extraction is the cause. Sign-off extracts the final layout
afresh with OpenROAD and the kit's ``rcx_patterns.rules``, with the via
resistances of the platform's ``setRC.tcl``. The router's extractor gives
the nets more capacitance (on the compact top the median net has 0.898 times
the router's figure at sign-off, and resistance agrees within 2%), but not
evenly, so most paths read slower in the flow and a few read faster. The
long nets at ports and macro pins spread most. On the release tops the flow read single paths up to 14.2 ps
faster than sign-off, and a path that the swap takes down to its 5 ps margin
then fails. The paths into a tile that sign-off read 12 ps worse, and the
port wire that it timed 17 ps slower, in ``vt_swap.rst`` fit this cause,
though those layouts were not timed again.

The ports add a smaller part. The constraints count port budgets from a
register near the mean clock arrival, which ``at_mean_arrival`` picks. Its
branch for the router picks another register than its branch for sign-off,
and with both corners loaded it also weighs the fast corner. On identical
parasitics, input paths read up to 2.5 ps better in the flow with the slow
corner alone and up to 1.1 ps with both. The router also times an output
against the early clock arrival of that register and credits only the tree
that it shares with the launching register, while sign-off takes the
register's late arrival. Output paths therefore read a median 22 to 30 ps
worse in the flow and none more than 0.7 ps better, which is safe, and this
gap stays. Closing it would take constraints
that differ between the timers, and the constraints are common to both
grades.

The lines below come from the reports of ``scan_out[0]`` on the compact top,
with sign-off's parasitics in both timers. The first is OpenROAD loaded as
sign-off loads it, whose slack equals sign-off's 163.2 ps.

::

    sign-off   u_collect.g_lane[3].u_buffer.input_beat[16]$_DFF_P_/CLK   1373.24
               clock reconvergence pessimism      0.00   output external delay  -266.70
               slack 163.19
    flow       u_collect.g_lane[4].u_buffer.read_pointer[0]$_SDFFE_PP0P_/CLK   1307.97
               clock reconvergence pessimism     41.82   output external delay  -266.70
               slack 139.79

2. Fix
======

At a grade that sets ``top_vt_parasitics`` to ``signoff``, ``flow/top/vt_swap.tcl``
writes the ECO's layout as a DEF, and OpenROAD extracts it with the kit's
rules and the via resistances that the router's database holds. The swap
times that SPEF in place of ``eco.spef``. The swap changes no wire, so the
file serves the whole swap, and on the trial below it equals sign-off's
``SS.spef`` of the final layout net for net (only the names of swapped cells
differ). Extraction takes a few seconds. The final SPEF, the views and the
flat timing are unchanged.

The table lists the settings, which stand at the end of each grade's file.

======================  =========  ==========  =================================
Setting                 1125       1200        Meaning
======================  =========  ==========  =================================
``top_vt_parasitics``   router     signoff     parasitics that the swap times
``top_vt_port_paths``   kept       free        cells on the paths of ports,
                                               tiles and SRAMs
======================  =========  ==========  =================================

The 1125 grade keeps the swap of release 1.1. Its swap was run again on a
copy of the compact top's ``eco.odb`` and gave a ``final.def`` identical to
the released build (SHA-256 0e3b7e8a...). The stage refuses ``free``
without sign-off's parasitics.

3. Gap by class
===============

Each endpoint at SS in functional mode is put in the class of its worst path
by sign-off's report, and its gap is the flow's setup slack less sign-off's.
A positive gap is a path that the flow reads better than sign-off. The table
gives the largest gap of each class in ps, with the median in brackets.
Columns G1 to G3 are the flow as released (router parasitics, both corners),
and G4 to G7 the flow on sign-off's parasitics.

==============  =============  ============  ============  ============  =============  ============  ============
Class           G1             G2            G3            G4            G5             G6            G7
==============  =============  ============  ============  ============  =============  ============  ============
Ports in        +5.1 (-5.1)    +12.5 (-5.5)  +9.0 (-2.2)   -0.0 (-0.8)   +1.1 (+0.4)    +0.7 (-0.1)   +0.3 (-0.1)
Ports out       -14.5 (-25.4)  -4.4 (-25.6)  -6.5 (-27.6)  +0.7 (-23.7)  -12.9 (-30.0)  -5.8 (-27.0)  +0.5 (-22.2)
Into tiles      +3.5 (-5.3)    +8.8 (-4.0)   +6.1 (-3.0)   +0.2 (0.0)    +0.3 (0.0)     +0.2 (0.0)    +0.3 (+0.1)
Out of tiles    +7.9 (+0.6)    +14.2 (+0.9)  +7.0 (+0.7)   +0.1 (-0.1)   +0.2 (-0.1)    +0.1 (-0.2)   +0.1 (-0.1)
Into SRAMs      +5.5 (-4.9)    +5.6 (-5.7)   +0.4 (-3.6)   +0.2 (-0.1)   +0.2 (-0.1)    +0.2 (0.0)    +0.3 (0.0)
Out of SRAMs    +1.6 (-0.4)    +2.0 (+0.5)   +1.3 (-0.1)   +0.1 (0.0)    +0.1 (0.0)     +0.1 (0.0)    +0.1 (0.0)
Inside the hub  +13.0 (-1.8)   +11.0 (-1.7)  +7.0 (-1.8)   +0.2 (0.0)    +0.6 (0.0)     +0.2 (0.0)    +0.3 (0.0)
==============  =============  ============  ============  ============  =============  ============  ============

The next table names the runs. Every flow figure comes from
``scripts/plan/timing_gap.tcl`` and every comparison from
``scripts/plan/timing_gap.py``. Sign-off figures come from
``signoff run ... --only slack`` into the folder named, under ``build/gap/``.
The last column gives the worst setup slack at SS of the flow and of
sign-off. G7 is a rebuild of the grade's compact top through make, from a
newer route of the grade's tile, made while the change stood in the work
tree.

===  ==========================================  ===================  ========================  ================
Run  Layout                                      Flow parasitics      Sign-off run              Worst setup (ps)
===  ==========================================  ===================  ========================  ================
G1   compact top, release 1.1 rebuild, 889 ps    router, final.spef   signoff-compact           +5.1, +13.5
G2   release 1.0 top, same rebuild, 889 ps       router, final.spef   signoff-top               +5.0, +9.2
G3   compact top, 833 ps, swap as released       router, final.spef   signoff-compact-1200      +5.0, +7.9
G4   as G1                                       sign-off's SS.spef   signoff-compact           +12.0, +13.5
G5   as G2                                       sign-off's SS.spef   signoff-top               +8.3, +9.2
G6   compact top, 833 ps, new swap on a copy     vt_extract/eco.spef  signoff-vt-1200           +5.0, +4.6
G7   compact top, 833 ps, new swap through make  vt_extract/eco.spef  signoff-compact-1200-new  +5.0, +5.0
===  ==========================================  ===================  ========================  ================

With the slow corner alone on sign-off's parasitics, the largest input gap
was +0.4 ps on the compact top and +2.5 ps on the release 1.0 top, the
largest output gap -16.6 and -11.8 ps, and the classes of the tiles, SRAMs
and hub stayed as in G4 and G5.

4. Vt recovery rule
===================

Once the swap times sign-off's parasitics, no class reads more than 2.5 ps
better in the flow than at sign-off, and with both corners loaded, as in the
swap, no more than 1.1 ps. The setup margin of 5 ps that every swapped cell
keeps covers that. The 833 ps grade therefore lets the swap move the cells
of every class, as it moves those of the hub. Flops, clock gates, clock-tree
cells and the cells of the ``scan_en`` and ``test_mode`` trees stay as
before.

The trial (G6) ran the grade's swap on a copy of the grade's ``eco.odb``, the
database of G3. It freed 20,881 cells that lie on port and macro paths and
moved 9,589 cells in all, against 1,937 under the rule of release 1.1 on the
same database. Its log ends as follows:

::

    vt: 20881 cells on the paths of ports and macros free
    vt: start  setup 40.5 ps, hold 11.5 ps, slew/cap/fanout misses 0/0/0, R 24665 L 4568 SL 6506
    vt: end    setup 5.0 ps, hold 11.5 ps, slew/cap/fanout misses 0/0/0, R 32235 L 2618 SL 886

The table compares the rules. G7 starts from another ECO database, whose
swap freed 20,610 cells. Leakage is at TT from ``scripts/targets/leakage.tcl``
and the mix from ``scripts/targets/vt_mix.py``. The database of G3 and G6
leaks 93.10 uW before the swap.

=====================  ==================  ================  ================
Figure                 Release 1.1 rule    New rule (G6)     New rule (G7)
                       (G3)
=====================  ==================  ================  ================
RVT cells              26,400 (73.9%)      32,235 (90.2%)    31,929 (90.1%)
LVT cells              3,703 (10.4%)       2,618 (7.3%)      2,638 (7.4%)
SLVT cells             5,636 (15.8%)       886 (2.5%)        877 (2.5%)
Leakage                not measured        32.20 uW          30.99 uW
Sign-off setup at SS   +7.9 ps             +4.6 ps           +5.0 ps
Sign-off hold          +11.5 ps            +11.5 ps          +10.8 ps
=====================  ==================  ================  ================

Sign-off passed the slack check (39 of 39 items) of all three layouts, and
the electrical check (13 of 13 items) of G6.

5. Commands
===========

From the project's root, where ``$ROUTER`` is the router's command of
``tools/tools.mk`` with ``-threads 4``, and every tool ran on 4 threads:

::

    signoff run signoff/wlx_top_compact.toml --only slack --out build/gap/signoff-compact -j 4
    signoff run signoff/wlx_top.toml --only slack --out build/gap/signoff-top -j 4
    signoff run signoff/wlx_top_compact_1200.toml --only slack --out build/gap/signoff-compact-1200 -j 4
    TOP_OUTLINE=wlx_top_compact GAP_TSV=build/gap/flow-compact-r11.tsv \
      $ROUTER -log build/gap/flow-compact-r11.log scripts/plan/timing_gap.tcl
    TOP_OUTLINE=wlx_top_compact GAP_SPEF=build/gap/signoff-compact/parasitics/SS.spef \
      GAP_TSV=build/gap/flow-compact-sospef-both.tsv \
      $ROUTER -log build/gap/flow-compact-sospef-both.log scripts/plan/timing_gap.tcl
    python3 scripts/plan/timing_gap.py build/gap/flow-compact-r11.tsv \
      build/gap/signoff-compact/timing/func/SS/sta.tsv --def build/wlx_top_compact/final.def
    TOP_OUTLINE=wlx_top_compact WLX_GRADE=1200 TOP_RESULTS=$PWD/build/gap/vt-1200 \
      $ROUTER -log build/gap/vt-1200/final.log flow/top/vt_swap.tcl
    signoff run build/gap/vt-1200.toml --only slack --out build/gap/signoff-vt-1200 -j 4
    signoff run build/gap/vt-1200.toml --only electrical --out build/gap/signoff-vt-1200-electrical -j 4
    signoff run signoff/wlx_top_compact_1200.toml --only slack --out build/gap/signoff-compact-1200-new -j 4
    TOP_OUTLINE=wlx_top_compact WLX_GRADE=1200 GAP_DB=build/gap/make-1200/final.odb \
      GAP_TSV=build/gap/flow-make-1200.tsv $ROUTER -log build/gap/flow-make-1200.log scripts/plan/timing_gap.tcl

The other runs differ in the level (no ``TOP_OUTLINE`` for the release 1.0
top, ``WLX_GRADE=1200``), in ``GAP_SPEF`` and in ``GAP_CORNERS=slow``. The
configuration ``build/gap/vt-1200.toml`` is the grade's own with its DEF and
GDS set to the trial's files. The final DEF of G3 and the final database of
G7, with its SPEF, were copied to ``build/gap/`` before the next rebuild.
``make vt-compact-1200`` runs the new swap in place.

6. Not checked
==============

Sign-off ran its slack check on G6 and G7 and its electrical check on G6
alone. DRC, LVS, equivalence, power, IR drop, clocks and the gate-level runs
saw neither layout, nor did the flat timing targets. The release 1.0 top
and the compact top at 889 ps were not swapped with the new rule, so G4 and
G5 show the corrected reading on their released layouts only. The ECO before
the swap still repairs on the router's parasitics, and output paths still
read worse in the flow than at sign-off. The 1125 grade's
unchanged DEF was shown on the compact top's swap alone, not on the release
1.0 top or from synthesis.

The stage stopped with its error when a stand-in for OpenROAD wrote no
SPEF, and ``timing_gap.tcl`` and ``timing_gap.py`` failed on a missing
database and an empty table. The refusal of ``free`` without sign-off's
parasitics was not run.
