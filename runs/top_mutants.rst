=====================================
Testbench against the top's survivors
=====================================

The whole sign-off run of the top on commit 614b64b (run 16) caught 27 of
the 30 mutants of its first draw and 17 of the 20 of its control draw, with
the default seed. The six survivors are given in the table below.

======  ========  ===================================  ==========================================
Number  Draw      Place                                Change
======  ========  ===================================  ==========================================
7       all       ``wlx_tile_band.sv`` line 61         reset stuck at 1 in the enable of band
                                                       gate 2 of tile 2, so the gate is always on
12      all       ``wlx_clock_gate.sv`` line 13        clock inverted at the ICG of band gate 3
                                                       of tile 1
27      all       ``wlx_rsqrt_seed.sv`` line 48        mantissa test stuck at 0 in the NaN flag
                                                       of tile 0's root seed
91      control   ``wlx_tile_stipple.sv`` line 131     carry remainder of tile 4 steps in every
                                                       phase, phase 8 included
98      control   ``wlx_result_collect.sv`` line 137   cull beat of lane 5 not counted as the
                                                       completion of a watched slot
107     control   ``wlx_tile_datapath.sv`` line 85     ``any_valid`` of tile 0 stuck at 1, so the
                                                       datapath clock runs while the lane is idle
======  ========  ===================================  ==========================================

1. Band register hold check
===========================

Mutants 7 and 12 change only when band registers load, so they are answered
by a check of the band registers rather than of the outputs. The checker
``tb/wlx_tb_band_hold.sv`` is bound into the band unit of every tile and
follows its ten register groups. A group must keep its value across every
rising edge whose gate enable was low before the edge, and across every
falling edge. The load phases are the band unit's own, and the enables
include reset as the specification, section 13, requires of every clock
gate. A failure goes to the testbench's verdict.

Sign-off's design check refuses a bench that binds into the design::

    FAIL  design       13 of 14 items passed, 13 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/wlx_tb.sv:1717 bind wlx_tile_band

The checker is therefore listed in ``tb/wlx_tb.f`` alone. It runs in
``tb/run.sh`` and in the simulator, and not in the sign-off bench, so it
cannot catch either mutant in sign-off's count. Sign-off's mutant check also
simulates a flattened netlist, in which no band unit is left to bind to.

The check was seen to fail on a scratch copy of the RTL, not committed, in
which band gate 2 of every tile was held on (as in mutant 7) or the clock of
band gate 3 was inverted (as in mutant 12). Each change failed all twelve
runs in Verilator, and the first change failed the ``ahb`` run in the
simulator as well. These are the first errors of the ``points`` run::

    BENCH ERROR at 173801 ps, cycle 196: band register corner_bottom of wlx_tb.dut.g_tile[0].u_tile.u_datapath.u_band.u_band_hold.unnamedblk1 changed outside its load phase
    BENCH ERROR at 8002 ps, cycle 9: band register corner_top of wlx_tb.dut.g_tile[0].u_tile.u_datapath.u_band.u_band_hold.unnamedblk2 changed on a falling clock edge

Without a change, every run passes the check in Verilator, and the
``ahb`` and ``latency`` runs pass it in the simulator.

2. Targeted cases
=================

Two cases were added. Lane choice is round robin while all lanes are
idle, so each case repeats its item once for every lane, and the tile that a
mutant names is reached whatever the previous choice was.

- Resting strips, in the ``lines`` run, for mutants 91 and 107. Six strips of
  three segments of about 7,000 pixels, antialiased and aliased with round
  caps and stipple repeats of 1 and 3, one on each lane, with 150 cycles
  between segments. Each lane then holds a strip's previous vertex and
  stipple carry while its datapath clock is stopped.
- Trains led by a culled point, in the ``latency`` run, for mutant 98. A
  point with w below zero takes each place of a six-point train in turn, in
  two series one lane apart, so a culled slot on every lane is released just
  ahead of a visible point, which must leave at the train's one latency.
- No case was added for mutant 27. The ``degenerate`` run already puts NaN,
  infinities and denormals into every component of segments and points on
  every lane.

The six changes were also made by hand in the scratch copy of the RTL, in
every tile rather than the one named, and the table gives the runs that
each failed in Verilator. The latency run fails on its figure of 97 cycles
without any change (``latency.rst``).

======  ===============================================  ===================
Change  Runs failed                                      Caught by
======  ===============================================  ===================
7       all twelve                                       band hold check
12      all twelve                                       band hold check
27      ``latency`` alone, on its figure                 none
91      ``latency`` alone, on its figure                 none
98      ``latency`` alone, on its figure                 none
107     ``latency`` alone, on its figure                 none
======  ===============================================  ===================

3. Why four survive
===================

These readings come from the RTL. No tool proved any of them.

- Mutant 27. The root seed reads unit 6 at offset 49, the sum of the squares
  of the snapped differences. These are 24-bit fixed-point numbers, so the sum
  is finite and its exponent never reaches 255, whatever the vertices, and
  the NaN flag is never asked.
- Mutant 91. The carry remainder rests only in phase 8, and the carry
  register takes it at the end of phase 8 from the value before that edge.
  The extra step at the same edge is cleared by the start of the next
  remainder in phase 9, which always follows phase 8.
- Mutant 98. A cull beat leaves as beat 0, five cycles ahead of the last
  beat of a visible item started at the same time, so on an uncontended path
  the next slot is never complete when a culled slot is released. The
  release one cycle late shows only when a quad already waits behind the
  culled slot. Section 10.2 counts that quad as contended, and section 8
  gives only the earliest cycle of a release.
- Mutant 107. With the datapath clock running while idle, the lane rests at
  phase 13, so only registers loaded in phase 13 or on every edge reload.
  Each takes a value that the next item writes again before it reads it, or
  the value it already holds (the carried vertices copy the dispatch
  registers, which change only on a dispatch). The tile's own mutant check
  proved a band gate enable held on (its mutant 5) to change no output.

4. Sign-off's mutant check
==========================

The committed testbench fails its latency run, and sign-off's coverage and
mutant checks stop at their first step, which runs every run without a
change (``signoff run signoff/wlx_top.toml --only mutants,coverage -j 6
--out build/signoff/tb-mut-top``, commit cb8ecc4)::

    ERROR coverage     1 of 2 items passed, 145 s
    ERROR mutants      0 of 1 items passed, 346 s
            error run: with no mutant on, run test=latency of wlx_tb does not pass on the RTL as Yosys reads it: BENCH FAIL with 1 errors ...

With the rows of ``signoff/pending``, the same commands on commit 80cff92
report both checks of both levels as open and exit with 0, the tile's with
``--out build/signoff/tb-mut-tile``.

The counts were therefore taken on an uncommitted copy of commit c666fb0 in
which the latency run prints its figure against 96 instead of failing. The
commands were the same for both levels, with ``--out`` in a scratch folder.
The sweep had 28 offsets then. Commits a7b538a and ea60794, which only
shortened the sweep and renamed its messages, came after. The table compares the counts with the whole runs of commit
614b64b.

==============================  ======================  ======================
Figure                          614b64b (runs 15, 16)   c666fb0, bound printed
==============================  ======================  ======================
Top, first draw                 27 of 30                27 of 30
Top, control draw               17 of 20                17 of 20
Top, survivors                  7, 12, 27, 91, 98, 107  7, 12, 27, 91, 98, 107
Top, coverage                   PASS                    PASS (3 of 3 items)
Tile, first draw                28 of 30                28 of 30
Tile, control draw              18 of 20                18 of 20
Tile, survivors                 7, 10, 90, 92           7, 10, 90, 92
==============================  ======================  ======================

The tile's survivors are its own draw's numbers, none of them in the band
unit. The twelve runs of the sign-off bench, which leaves the checker out,
took 32.5 s together on commit ea60794 at a machine load of about 14. The
same sum was 30.3 s in the whole run of commit 614b64b, and it moves by
several seconds with the load.

5. Open
=======

- The latency run fails at 97 cycles, and while it does, sign-off's
  coverage, mutant and gate-level checks cannot run. ``signoff/pending``
  lists them.
- The six survivors stand in sign-off's count. The band hold check catches
  7 and 12 in the project's own runs only. Since release 1.1 it runs in
  CI, in ``make signoff`` and as ``make band-hold`` (``ci_time.rst``).
- The specification gives no rule that a gated register holds outside its
  load phases. The check rests on section 13 and on the band unit's
  schedule.
