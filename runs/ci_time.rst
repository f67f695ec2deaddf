=====================================
CI lanes and run time
=====================================

CI runs its checks in three lanes side by side: the layout lane on the 8
threads that the layout tools are pinned to, the mutants lane on 4 and the
sources lane on 3. Release 1.0 ran 14 checks this way, and a fresh clone of
commit 749d540 took 26 min 25 s through ``.ci/run`` on an idle machine,
13 min 23 s of it in the top's mutant check. The aim is 20 minutes.

1. Time of each check
=====================

Each check was run alone or beside one other, on an otherwise idle machine,
on commit 3d78b9e at the lowest priority. The layout tools ran on 6 threads
instead of 8, and sign-off on the job counts that CI gives it. The table
splits ``make early`` into the steps that it builds.

==================  =======  ==========================================  =======
Check               Lane     Step                                        Seconds
==================  =======  ==========================================  =======
flow-tile           layout   synthesis and placement of the tile         52
equivalence         layout   placed tile against the RTL                 15
early               layout   tile clock tree                             26
                             tile routing                                30
                             tile Vt swap                                213
                             tile views, three corners                   10
                             top synthesis on the tile's slow view       17
                             sign-off early runs, tile then top          101, 31
flow-top            layout   top floorplan, pins, grid and placement     25
floorplan           layout   floorplan and scan targets                  10
unit-fp             mutants  arithmetic unit tests                       48
mutants-top         mutants  sign-off mutants, 4 jobs                    548
xprop               mutants  four-state reset test                       1
reset-bypass        mutants  reset bypass proof                          0
unit-model          sources  model self-test                             19
signoff-tile        sources  sign-off lock, design and bench, 3 jobs     94
coverage-tile       sources  sign-off coverage, 3 jobs                   113
signoff-top         sources  sign-off lock, design and bench, 3 jobs     87
coverage-top        sources  sign-off coverage, 3 jobs                   125
band-hold           (new)    testbench with the band hold check          172
==================  =======  ==========================================  =======

The layout lane holds 8 threads but uses few of them for most of its
length. A repeat of the tile's Vt swap took 386 s of processor time in
259 s, about 1.5 threads, and the top's early run 116 s in 40 s, about 3. The mutant check
took 221 s to reach its first mutant (mutation, the model build and the runs
without a mutant) and 309 s in mutant runs on its 4 jobs. The early runs had
no job count, so the command chose how many of their twelve timing sessions
(two for each mode and corner) run at once.

2. Cause
========

Three causes were examined.

- The tile is routed in the layout lane so that ``make early`` can
  synthesize the top on the tile's slow view. This stays. The top's
  placement (``flow-top``) needs the tile's routed netlist and its built
  views, and the compact top's placement needs the routed netlist too. The
  top's early run reads the tile's Liberty from the build, as
  ``signoff/wlx_top.toml`` names it, so a top synthesized on ``views/``
  would still leave the routing in CI and would need another sign-off
  configuration.
- The layout lane waits for the tile's sign-off runs. This wait is needed,
  since a sign-off run of the tile that finds ``build/wlx_tile/final.def``
  exports that layout and lists it among its inputs, and the Vt swap writes
  that file. In release 1.0 the sources lane ran the model's self-test
  ahead of the tile's runs, and by the times of section 1 the layout lane
  sat idle for 159 s after the tile's equivalence.
- The lane widths do not follow where the time goes, as section 1 shows for
  the layout lane. They stay at 8, 4 and 3, because the layout tools are
  pinned to 8 threads so that their results repeat, and the mutants lane
  cannot grow without passing 15.

The order of the lanes explains less than two minutes of the run. With the
per-check times of section 4, the 14 checks of release 1.0 take 764 s in its
lane order and 680 s in the new one, against 26 min 25 s measured. The rest
of that run's time was in its checks, whose own times were not kept (its
mutant check took 803 s, against 548 s and 567 s here), and the difference
was not found.

3. Lanes
========

The new order is given in the table below. Every make call that builds a
layout target still runs in the layout lane, so that no two build the same
target at once.

=======  =======  ===============================================================
Lane     Threads  Order
=======  =======  ===============================================================
layout   8        flow-tile, equivalence, tile clock tree and routing as a step,
                  early-compact, wait for signoff-tile and coverage-tile, early,
                  flow-top, floorplan, floorplan-compact
mutants  4        mutants-top, xprop, reset-bypass, unit-fp
sources  3        signoff-tile, coverage-tile, signoff-top, coverage-top,
                  unit-model, band-hold
=======  =======  ===============================================================

The tile's clock tree and routing do not write the file that the tile's
sign-off runs read, so they move ahead of the wait. A failure in that step
is built again, and reported, by ``early``. The mutant check starts at once.
The early runs take ``-j $(THREADS)``, the layout lane's 8.

The compact top's checks are ``make early-compact`` and ``make
check-floorplan-compact``. The first synthesizes the top on the tile's
released views and needs no routed tile, so it fills the layout lane before
the wait. The second places the compact top, which reads the tile's routed
netlist.

4. Whole run
============

One fresh clone of commit 1fa98c4 ran ``CI=true bash .ci/run`` with an empty
HOME at the lowest priority. Two whole sign-off runs of another checkout ran
beside it at normal priority, with a load average of 12 to 16. The run took
719 s, 11 min 59 s, for 17 checks. The table gives each check's own time
from ``build/ci/*.result``, with its start and end in the run.

==================  =======  ======  =====  =====  ========
Check               Lane     Result  Start  End    Seconds
==================  =======  ======  =====  =====  ========
flow-tile           layout   PASS    0      60     60
equivalence         layout   PASS    60     76     16
(tile routing)      layout   step    76     141    65
early-compact       layout   FAIL    141    159    18
(wait)              layout           159    189    30
early               layout   PASS    189    639    448
flow-top            layout   PASS    639    672    33
floorplan           layout   FAIL    672    682    10
floorplan-compact   layout   FAIL    682    717    35
mutants-top         mutants  PASS    0      567    567
xprop               mutants  PASS    567    568    1
reset-bypass        mutants  PASS    568    568    0
unit-fp             mutants  PASS    568    627    59
signoff-tile        sources  PASS    0      82     82
coverage-tile       sources  PASS    82     189    107
signoff-top         sources  PASS    189    278    89
coverage-top        sources  PASS    278    405    127
unit-model          sources  PASS    405    424    19
band-hold           sources  PASS    424    618    194
==================  =======  ======  =====  =====  ========

The run ended ``14 passed, 3 failed`` with exit status 2. Inside ``early``,
the Vt swap took 231 s, the views and the top's synthesis 40 s, and the
early runs 136 s and 41 s. The clone had no lock file beside it, so sign-off
judged its lock check not applicable.

A sample of the run's processes every 5 s counted 8.5 running threads on
average. Four of the 145 samples counted more than 15 (19 to 27), all
between 105 s and 175 s, while the sign-off command built its models for
``coverage-tile`` and ``mutants-top``. At 170 s and 175 s the layout lane
was waiting, so those threads came from the sign-off runs of
``coverage-tile`` and ``mutants-top``, which at times run more threads than
their job counts.

5. Band hold check
==================

``make band-hold`` runs ``tb/run.sh``, the testbench's twelve runs with
``tb/wlx_tb_band_hold.sv`` bound into every tile. ``make signoff`` runs it
beside the other simulations, and CI in the sources lane. It passed all
twelve runs in 172 s alone and 194 s in the whole run, most of it the
Verilator build on 2 jobs.

The check was seen to fail on a scratch copy of the repository, outside the
work tree, in which the enable of the band unit's second gate
(``u_second_gate``, which loads ``band_second``) was tied to 1. ``make
band-hold`` failed all twelve runs and exited with status 2. Each run logged
41 errors, the first of the ``points`` run being::

    BENCH ERROR at 133796 ps, cycle 151: band register band_second of wlx_tb.dut.g_tile[0].u_tile.u_datapath.u_band.u_band_hold.unnamedblk1 changed outside its load phase

6. Whole run on an idle machine
===============================

A fresh clone of commit b89233f ran ``.ci/run`` with ``CI=true`` and an
empty HOME, on a machine that ran nothing else but an editor. It passed
all 17 checks in 8 min 27 s (``real`` of ``time``), against the aim of 20
minutes and the 26 min 25 s of release 1.0. Its summary::

    PASS  unit-fp                   38 s
    PASS  unit-model                17 s
    PASS  signoff-top               63 s
    PASS  signoff-tile              62 s
    PASS  flow-tile                 37 s
    PASS  equivalence               11 s
    PASS  early                    286 s
    PASS  flow-top                  19 s
    PASS  floorplan                  7 s
    PASS  early-compact             37 s
    PASS  floorplan-compact         22 s
    PASS  xprop                      0 s
    PASS  reset-bypass               0 s
    PASS  band-hold                127 s
    PASS  coverage-top              97 s
    PASS  coverage-tile             80 s
    PASS  mutants-top              467 s
    0 open
    17 passed, 0 failed

A second run in the same way, in a fresh clone of commit a3db8b4, which
records the release runs, passed all 17 checks in 8 min 21 s.

The top's mutant check, 467 s, is the longest, and starts at once in its
own lane, so the run ends shortly after it. The floorplan checks of both
outlines pass since commit 4f68320 mended the outline name in
``scripts/check_floorplan.tcl``.

7. Open
=======

- The 26 min 25 s of release 1.0 was not repeated, and the per-check times
  of that run are not known.
- The per-check times of section 1 were taken with the layout tools on 6
  threads. ``floorplan-compact`` was not timed alone.
- The early runs of the tile (136 s) and the top (41 s) use about 3 of the
  layout lane's 8 threads, and the tile's needs only the placed tile. The
  next saving is to run the tile's early run during the wait, which needs
  ``early`` to be split in two.

8. Release 1.2
==============

Release 1.2 adds two checks to the layout lane: the sign-off early checks
of the grade's tile and compact top (``early-1200``) and the floorplan
check of the grade's compact top (``floorplan-1200``). A fresh clone of
commit 142ca91, run as CI runs it (``.ci/run`` with an empty ``HOME``, on
an otherwise idle machine), passed all 19 checks in 21 min 40 s::

    PASS  early                    467 s
    PASS  early-1200               216 s
    PASS  floorplan-1200           327 s
    PASS  mutants-top              590 s
    0 open
    19 passed, 0 failed

The machine is slower than release 1.1's: the same checks took about 1.3
to 1.6 times as long (``early`` 467 s against 286 s, ``mutants-top`` 590 s
against 467 s). The layout lane ended last, 543 s after its last released
check, because the grade's floorplan check built and routed the grade's
tile for the count of its scan flops. Commit 4edde68 takes that count from
the placed tile, which saves the routing and the Vt swap of the grade's
tile there. CI has not been timed again since that change, so the aim of
20 minutes is not shown to be met.


9. Release 1.2, after the release runs
======================================

A fresh clone of commit 5d70a36, run as CI runs it (``.ci/run`` with an
empty ``HOME``, on an otherwise idle machine), passed all 19 checks in 28
min 45 s (1,725 s), the first time that CI ran with commit 4edde68's
change. The lanes' checks took, in seconds, in the order that each lane
runs them::

    layout    flow-tile 101, equivalence 29, route-tile 116 (a step),
              early-compact 110, early 758, flow-top 53, floorplan 16,
              floorplan-compact 48, early-1200 419, floorplan-1200 63
    mutants   mutants-top 734, xprop 1, reset-bypass 0, unit-fp 102
    sources   signoff-tile 156, coverage-tile 211, signoff-top 137,
              coverage-top 229, unit-model 40, band-hold 301

The layout lane ended last, at 1,725 s; the sources lane ended at 1,074 s
and the mutants lane at 837 s. ``early``, which runs the tile's Vt swap, writes
its three timing views and synthesises the release 1.0 top before its two
sign-off runs, took 758 s against 467 s on commit 142ca91, and
``early-1200`` 419 s against 216 s, for the same work; what made them
slower on this run was not measured. The grade's two checks build only
``build/wlx_tile_1200`` and ``build/wlx_top_compact_1200``, which no other
check of the layout lane builds, so commit 415276a runs them in the mutants
lane once the top's mutants end, and the unit tests of the floating-point
units at the end of the sources lane. The mutants lane then holds 734 +
482 + 1 s and the layout lane 1,243 s, as this run measured them.

A fresh clone of commit 415276a, run the same way on the same otherwise
idle machine, passed all 19 checks in 22 min 56 s (1,376 s)::

    layout    flow-tile 114, equivalence 30, route-tile (a step),
              early-compact 117, early 864, flow-top 57, floorplan 21,
              floorplan-compact 56
    mutants   mutants-top 734, early-1200 443, floorplan-1200 73, xprop 2,
              reset-bypass 0
    sources   signoff-tile 166, coverage-tile 209, signoff-top 159,
              coverage-top 251, unit-model 49, band-hold 317, unit-fp 118

The change saved 5 min 49 s. The layout lane still ends last, and
``early`` took 864 s, 106 s more than before, because the grade's early
check ran beside it on another 8 threads, so that the lanes asked for up
to 19 threads on the 15 cores. CI therefore stays 2 min 56 s over the aim
of 20 minutes on this machine; the lanes now hold about 1,300 s each
(layout 1,376 s, mutants 1,252 s, sources 1,269 s), so a further cut needs
less work in a check, not another order.

10. After the feeder repair
===========================

A fresh clone of commit 7362042, run as CI runs it (``.ci/run`` with an
empty ``HOME``, on a machine of 15 cores and 47 GB that ran nothing else),
passed all 19 checks in 13 min 33 s (813 s)::

    layout    flow-tile 54, equivalence 18, route-tile 61 (a step),
              early-compact 51, early 406, flow-top 26, floorplan 10,
              floorplan-compact 32
    mutants   mutants-top 559, early-1200 219, floorplan-1200 31, xprop 1,
              reset-bypass 0
    sources   signoff-tile 94, coverage-tile 115, signoff-top 97,
              coverage-top 151, unit-model 24, band-hold 207, unit-fp 59

The layout lane ended at 684 s, the sources lane at 747 s and the mutants
lane, last, at 810 s. The lanes and the checks are those of commit
415276a, which took 22 min 56 s in section 9 with every check slower (for
example ``early`` 864 s and ``mutants-top`` 734 s); the two runs were on
different machines of this kind, and what made them differ was not
measured. The aim of 20 minutes was met on this run, with 6 min 27 s to
spare, and was missed by 2 min 56 s on the machine of section 9.
