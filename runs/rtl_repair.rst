======================================
Latency of references and held commits
======================================

Two runs added to the testbench failed on the RTL of release 1.2, and both
pass after one change to the feeder (commit 3ceb496). Every level was then
laid out again from the changed RTL and signed off whole (section 3).

1. Latency with referenced vertices
===================================

The latency run's sweep sent every vertex with its position (``ref`` = 0),
so its 96 cycles held only for carried vertices. The sweep now also takes
each combination of carried and referenced vertices at the same 16 offsets
over the lane interval: a strip segment's start, previous and last vertex,
a first segment's start and last vertex, and a band point. Each referenced
entry is written by a beat of kind 3 before the case starts (commit
a962c28).

Run 60 took the testbench of commit 09313ce with the RTL of release 1.2,
built by Verilator outside sign-off. Every case whose last vertex is a
reference missed the limit::

    latency: the slowest is the strip segments (ref start 0, previous 0, last 1) 27 cycles after the earlier item
    FIGURE segment_latency_cycles 98
    BENCH ERROR at 36952619 ps, cycle 41566: segment_latency_cycles 98 is above 96, from the strip segments (ref start 0, previous 0, last 1) 27 cycles after the earlier item

A reference read its cache bank at the issue stage and was sent by the send
stage, so its word reached the bus three cycles after acceptance, two after
a carried beat's early word. A busy lane starts an item only at phase 13 of
its 14-cycle rotation, and a word that arrives just after that point waits
13 cycles, so 83 + 13 = 96 holds only for the early word. A carried beat
also missed the early path behind a cache write (kind 3) at the issue
stage, which has no word to send.

Commit 3ceb496 reads a reference's bank in the cycle in which the port
accepts the beat, when no queued word, bypassed reference or cache write at
the issue stage may use that bank, and sends the word from the input
register a cycle later like a carried one. The position may also come from
the beat at the issue stage that writes the entry, or from the forward
register. A beat at the issue stage with no word left to send no longer
keeps the next beat off the early path. The new path runs from the vertex
port to the cache SRAMs' address and enable pins (section 3).

The table gives each combination's least and largest latency in cycles,
before (run 60) and after (run 61, ``tb/run.sh`` on commit 09313ce).

==================================  ==========  ==========
Case                                Before      After
==================================  ==========  ==========
Strip, none                         83 to 96    83 to 96
Strip, start                        83 to 96    83 to 96
Strip, previous                     83 to 96    83 to 96
Strip, start and previous           83 to 96    83 to 96
Strip, last                         85 to 98    83 to 96
Strip, start and last               85 to 98    83 to 96
Strip, previous and last            85 to 98    83 to 96
Strip, all three                    84 to 97    83 to 96
First, none                         83 to 96    83 to 96
First, start                        85 to 98    83 to 96
First, last                         85 to 98    83 to 96
First, both                         85 to 98    83 to 96
Band point, carried                 83 to 96    83 to 96
Band point, referenced              85 to 98    83 to 96
Earlier item on an idle lane, most  85          83
==================================  ==========  ==========

The figure is 96 after the change, and the workload run's figure is 14.21
cycles per segment per lane against 14.26. The latency run takes about
3.9 s in Verilator against 1.8 s.

The sweep measures one strip or train at a time on an idle block. A
reference whose bank is taken in its acceptance cycle by another lane's
queued word or by a cache write still reaches the bus at the third cycle.
Specification section 10.2 counts that item as contended, and no run
measures it.

2. A commit beside an open strip
================================

The commits run now ends with commits beside an open strip (commits 97964b6
and 09313ce). It commits a configuration, leaves a strip of one segment
open, and 200 cycles later commits twice. ``STATUS[0]`` must read 0 within
200 ``hclk`` cycles of each ``COMMIT`` write, ten times what the handshake
and six state packets take. Variants open the strip before the
configuration's commit, before the first commit and between the two, and
send continue beats after the second. These cases first stood as a run of
their own, which made 13 bench runs where sign-off's design check takes at
most 12, so the first whole sign-off of the repaired RTL failed that check
on both tiles and was stopped. In run 60 three commits stayed pending::

    BENCH ERROR at 6430317 ps, cycle 7233: STATUS[0] still 1 200 hclk cycles after the second commit, above the bound of 200 hclk cycles
    BENCH ERROR at 7345317 ps, cycle 8262: STATUS[0] still 1 200 hclk cycles after the second commit, above the bound of 200 hclk cycles
    BENCH ERROR at 8277817 ps, cycle 9311: STATUS[0] still 1 200 hclk cycles after the first commit, above the bound of 200 hclk cycles

Each completed 213 ``hclk`` cycles after its write, once the run's point
closed the strip. The open strip's lane holds its state packet, and the
core captured a commit only when no packet was pending.

Commit 3ceb496 also captures a commit when the only pending packets are
held by the open strip and no point or line start beat waits in the input
register, its skid entry or the issue register. Any primitive accepted
since the previous capture would have closed the strip, so no primitive of
that lane needs the held configuration, and the held packet carries the
new one. A beat taken in the capture's own cycle now belongs to the new
configuration, since it could otherwise reach the held lane with the
lane's old bank. In run 61 every commit of the run read ``STATUS[0]`` = 0
8 to 12 ``hclk`` cycles after its write, and the scoreboard found every
quad of the strips and of the primitives after them with the configuration
that the interface description, section 5.1, gives.

The run checks the capture with strips of one lane and an idle bus. A
commit made while a point or line start beat waits in the feeder still
waits for that beat to close the strip, which the run does not measure.

3. Layout and sign-off
======================

The change is in the top's feeder alone, so the tiles' netlists and routed
DEFs are those of release 1.2, and the three tops were laid out again by
their unchanged scripts. The flow's scripts were not changed, and no ECO or
metal patch was made for the new netlist, so none stays in the tree.

The first ``make -j3 signoff`` of the repaired RTL (commit 11710f3, in a new
clone with ``build/`` linked to an empty folder) failed the design check on
both tiles, whose limit is 12 bench runs, and was stopped in the tops'
group. Both tiles of the second attempt (commit 09313ce, same clone) then
failed ``rebuilt``, because the hand-off folder held only the grade's
compact top when their runs started. The likely cause is a second writer
of the folder: the recipe shell of a stopped make ran on after its make
was stopped. That was not confirmed. The attempt was stopped with no
process of either left, ``make handoff`` rebuilt the folder, whose views
equal every committed one, and the third attempt ran with the sign-off
folders and target logs removed (runs 62 to 66).

In the third attempt both tiles, the release 1.0 top and the grade's
compact top ended ``SIGNOFF PASS``, and the compact top failed crossings
alone::

    SIGNOFF PASS wlx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS wlx_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS wlx_top: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS wlx_top_compact_1200: 31 passed; not applicable: frozen, antenna, record
    FAIL  crossings    7 of 8 items passed, 62 s
            fail synchroniser/u_ahb.commit_request*: u_ahb.commit_request to u_commit.u_request_sync.first_stage: stage 1 of 2 (u_commit.u_request_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[72], u_commit.u_request_sync.second_stage

Chain 72 of the compact top ended on the commit request's first stage,
which synthesis drives through an inverter. The release grade stitched
with the rule that sees no such stage. Commit 3600ab5 set the newer rule
in the compact outline's settings, but the rebuilt DEF was unchanged: the
functional constraints source the grade's settings again and reset the
choice before stitching. Commit 3149cdf takes the value before the
constraints are read. The rebuilt compact top has a new DEF (SHA-256
1e1f0750...ffe4), and the release 1.0 top and the grade's compact top,
rebuilt by the same make call, kept theirs (88eb2842...9323 and
aec3cfea...c420). The compact top's views were renewed (commit 52d1537).

Commit 3600ab5 also changed a comment in the release grade's settings,
which every level of that grade reads, so the tile was rebuilt too. Its
DEF kept its SHA-256 (cfd74b85...71f7), but its GDS differs in the time
stamps of its structures, and the compact top's first sign-off on commit
52d1537 failed ``levels`` (``wlx_tile: no run of its own has judged this
GDS``), with the tiles' power left out of its figure (73.4 mW). The GDS
that the tile's run 62 judged was still in ``build/handoff/wlx_tile.gds``,
and was copied back to ``build/wlx_tile/final.gds`` before the compact
top's whole sign-off ran again (run 66, ``signoff run
signoff/wlx_top_compact.toml --record -j 14``).

``runs/signoff.csv`` of the clean clone was reset by a ``git checkout``
between the runs, which dropped the rows that runs 62 to 65 had written.
Those rows were written again from the ``report.json`` of each run, each
figure that the run records in the format that the command writes, and
the compact top's rows are those of run 66.

The table gives the sign-off figures of the five levels, with those of
release 1.2 (runs 50 to 54) for comparison.

==========================  =============  =============  =============  =============  =============
Figure                      wlx_tile       wlx_tile_1200  wlx_top        compact        compact_1200
==========================  =============  =============  =============  =============  =============
Setup at SS (ps)            +21.5          +19.7          +4.3           +12.5          +5.0
Setup, release 1.2          +21.5          +19.7          +9.2           +13.5          +5.0
Hold at FF (ps)             +5.5           +6.1           +11.4          +10.2          +10.9
Hold, release 1.2           +5.5           +6.1           +9.7           +13.0          +10.9
Top cells (synthesis)       56,070         56,305         20,097         20,097         19,994
Power at TT (mW)            27.7           29.7           240.7          239.7          256.3
Power, release 1.2          27.4           29.7           239.7          237.9          256.7
lane_segment_cycles         14.21          14.21          14.21          14.21          14.21
segment_latency_cycles      96             96             96             96             96
==========================  =============  =============  =============  =============  =============

The release 1.0 top keeps 4.3 ps of setup at SS, against the 9.2 ps of
release 1.2, and the grade's compact top's flat setup at SS is +0.8 ps
against +5.0 ps (``make targets``). The tiles' power rises with the
workload's activity at 14.21 cycles per item. The new path from the
vertex port to the cache SRAMs' address and enable pins is timed with the
port's input delay of 400 ps in both modes, and no sign-off slack item
failed on it. Which path sets each top's worst slack was not read.

4. Statements corrected after the repair
========================================

Three statements still described the feeder before the repair, and were
corrected in commit fa1b7d1, text only. Specification section 15 named
release 1.1's RTL for the grade's levels, whose outputs now differ from
it by cycles, and says instead that the RTL is that of the other levels.
Interface description section 5.1 gained the condition of specification
section 7.5 that no point or line start beat waits in the feeder for a
commit to be captured beside the open strip's held packet. The comment
above the latency run's sweeps with referenced vertices said that their
words reach the bus two cycles after their beats at the earliest, and
now says what the sweeps cover and that a reference takes the early path
when its position is at hand.

Run 67 checked the comment change: ``signoff run signoff/wlx_top.toml
--only lock,design,bench -j 4`` on commit fa1b7d1, in a folder of its own,
gave PASS on lock (2 of 2), design (14 of 14) and bench (16 of 16), with
``bench_lane_segment_cycles`` 14.21 and ``bench_segment_latency_cycles``
96, as in run 61. No layout input changed, so no level was laid out or
signed off again.
