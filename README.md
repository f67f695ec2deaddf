# Epazote-WLX

Epazote-WLX is the wide-line and point-sprite expander of a GPU geometry
engine. It clips line segments against six guard-band planes in homogeneous
space, divides by w, applies the viewport transform, expands each segment into
an aliased parallelogram or an antialiased rectangle with caps and coverage
ramps, carries the stipple count across strips, expands points into clipped
sprites with texture coordinates, and returns one 384-bit quad per visible
item in API order. It is hardened on ASAP7 at 1.125 GHz as a top partition,
`wlx_top`, holding six copies of one lane tile, `wlx_tile`, and in the
compact outline also as a 1.2 GHz speed grade.

![Routed compact top: four tiles in the south arm, two in the west arm, the hub at the inside corner](runs/wlx_top_compact_route.png)

The block is at release 1.2 with a repair of its feeder. Release 1.2
added a 1.2 GHz speed grade of the compact six-lane top: `wlx_tile_1200`
and `wlx_top_compact_1200`, which run the core clock at 833 ps with every
other target of the specification unchanged (specification, section 15).
The grade's tile keeps the released tile's outline, pins and strap grid,
and its compact top the released compact top's outline and pins. In
release 1.2 the released levels, the tile, the release 1.0 top and the
compact top of release 1.1, were built and signed off exactly as before,
with the routed DEFs and netlists of release 1.1 (`runs/grade_1200.rst`,
sections 1 and 5).

![Routed compact top of the 1.2 GHz grade](runs/wlx_top_compact_1200_route.png)

After release 1.2 two defects of the feeder were repaired (commit
3ceb496), each found by a run that the testbench gained for it: segments
whose last vertex is a reference left up to 98 cycles after it, against
the limit of 96, and a commit made while a strip stayed open waited for
more geometry. Every level was laid out again from the repaired RTL and
signed off whole (`runs/rtl_repair.rst`). One `make -j3 signoff` of commit
09313ce, in a new clone with `build/` linked to an empty folder, ended
`SIGNOFF PASS` on both tiles (29 checks passed each), the release 1.0 top
and the grade's compact top (31 each), and its compact top failed
crossings alone: chain 72 ended on a synchroniser's first stage. With the
compact outline's chains stitched by the rule that finds such a stage
(commits 3600ab5 and 3149cdf), the compact top's whole sign-off on commit
52d1537 ended `SIGNOFF PASS` with 31 checks passed, and every target
script passed (runs 62 to 66 of `runs/README.rst`). The tiles' routed DEFs
keep the SHA-256 of release 1.2, and the stitching change left the release
1.0 top's and the grade's compact top's routed DEFs as that make run built
them. `signoff/pending` is empty.

Release 1.2 is commit 5d70a36, which holds the record of the `make -j3
signoff` of commit b971344 (runs 50 to 54). On it, in a
checkout whose `build/` began empty, the five levels were rebuilt with the
same routed DEFs, and the whole sign-off with the release bars
(`signoff run signoff/NAME.toml --release`) ended `SIGNOFF PASS` at all
five: 30 checks passed on each tile and 32 on each top, every figure within
the record (runs 55 to 59 of `runs/README.rst`; `runs/grade_1200.rst`,
section 7). Release 1.1 is commit 959dbea and release 1.0 is commit
749d540. No release has a tag that a fresh clone of the repository shows,
so each is named by its commit.

## RTL freeze

The RTL is frozen at commit b2c8fc6, with the outline that the tile
utilization target gives (specification, section 12.4):

| Item | Size | Area |
| --- | --- | --- |
| Tile | 164.16 x 95.04 um (19 x 11 grid units) | 15,601.8 um2 |
| Top bounding box | 691.20 x 414.72 um | 286,654.5 um2 |
| Notch (northeast quarter) | 345.60 x 207.36 um | 71,663.6 um2 |
| Top die (L) | | 214,990.8 um2 |

From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. Three have been made since. The tile's
one-hot phase multiplexers became plain case statements (commit c2018e3),
because their unique cases stopped every gate-level run of the top before
reset. The feeder sends the bus word of a point or a segment's start beat
straight from its input register, as it did for a strip's continue beat
(commit 069b03b), because the latency run's sweep over the lane interval
measured 97 cycles against 96. After release 1.2 the feeder reads a
reference's cache bank as the port accepts the beat, so that its word takes
the same early path, and captures a commit while only the open strip holds
its lane's state packet (commit 3ceb496), because the latency run measured
98 cycles for segments whose last vertex is a reference and the commits
run found a commit that waited for more geometry (`runs/rtl_repair.rst`).

## Targets and results

The table compares each target of the specification with the measured
figures of the tile, the release 1.0 top and the compact top, and of the
1.2 GHz grade's tile and compact top, all built from the repaired RTL.
The tiles, the release 1.0 top and the grade's compact top come from the
`make signoff` of commit 09313ce (runs 62 to 65 of `runs/README.rst`) and
the target scripts after it, and the compact top from its sign-off on
commit 52d1537 (run 66), whose scan chains follow the newer stitching rule.
The tiles' routed DEFs are those of release 1.2. Clock insertion of the
tops is the range over the hub's flops. The sign-off figures stand in
`runs/signoff.csv`, and the record is `runs/rtl_repair.rst`, section 3.

| Target | Specification | Tile | Release 1.0 top | Compact top | 1.2 GHz grade: tile; compact top | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock, SS, setup | 889 ps; grade 833 ps | +21.5 ps | +4.3 ps | +12.5 ps | +19.7 ps; +5.0 ps | sign-off |
| Hold, SS and FF | met | +5.5 ps (FF) | +11.4 ps (FF) | +10.2 ps (FF) | +6.1 ps (FF); +10.9 ps (FF) | sign-off |
| Flat timing, tile inside the top | met | \- | setup +5.2 ps at SS, hold +7.6 ps at FF | setup +5.1 ps at SS, hold +7.6 ps at FF | \-; setup +0.8 ps at SS, hold +5.9 ps at FF | `make targets` |
| Fabric clock | 2.5 ns | \- | met | met | \-; met | sign-off slack, both modes |
| Scan shift | 100 MHz | met; 12 chains flushed | met; 80 chains flushed | met; 80 chains flushed | met; 12 chains flushed; met; 80 chains flushed | sign-off shift mode and `make scan` |
| Throughput | 16 cycles per segment per lane or less | 14.21 | 14.21 | 14.21 | 14.21; 14.21 | sign-off bench |
| Latency, uncontended | 96 cycles or less | 96 | 96 | 96 | 96; 96 | sign-off bench, over carried and referenced vertices |
| Size, planned | about 357,000 cells at 6 lanes (specification, section 11; first estimate 222,000) | 56,070 cells | 6 x 56,070 + 20,097 = 356,517 | 6 x 56,070 + 20,097 = 356,517 | 56,305 cells; 6 x 56,305 + 19,994 = 357,824 | synthesis |
| Outline | tile 15,602 um2; 1.0 top box 286,655 um2; compact box at most 214,991 um2 | 164.16 x 95.04 um, 15,601.8 um2 | 691.20 x 414.72 um box, 286,654.5 um2; L die 214,990.8 um2 | 518.40 x 414.72 um box, 214,990.8 um2; L die 161,243.1 um2 | 164.16 x 95.04 um as released; 518.40 x 414.72 um box as released, pins equal | sign-off goals |
| Used share | reported | 56.9% of the core | 104,314 um2: 37% of the box, 48.5% of the L die | 103,993 um2: 49% of the box, 64.5% of the L die | 56.9% of the core; 103,949 um2: 49% of the box, 64.5% of the L die | flow's final report |
| Tile utilization | 60% | 56.9% routed (19 x 11 grid units) | \- | \- | 56.9% routed; \- | `make targets` |
| Channels | 12 um or less | \- | 8.64 um | 8.64 um | \-; 8.64 um | `make targets` |
| Vt mix per partition | SLVT 35% or less, RVT 30% or more | SLVT 2.9%, RVT 88.5% | SLVT 14.5%, RVT 76.0% | SLVT 13.5%, RVT 76.9% | SLVT 4.1%, RVT 84.3%; SLVT 5.3%, RVT 86.9% | `make targets` |
| Leakage at TT, after the Vt swap | reported | 35.39 uW (62.35 before) | own cells 84.58 uW (101.07 before) | own cells 74.75 uW (85.01 before) | 42.58 uW (71.67 before); own cells 43.01 uW (102.31 before) | `make leakage` |
| Static IR drop | 3% per rail (tile 1%, top 2%; grade 0.5% and 2.5%) | 0.26% VDD, 0.33% VSS | 1.31% VDD, 1.58% VSS; with the tile 1.563% and 1.904% | 1.49% VDD, 1.76% VSS; with the tile 1.742% and 2.084% | 0.24% VDD, 0.28% VSS; 1.58% VDD, 1.88% VSS; with the tile 1.826% and 2.154% | sign-off and `make ir-share` |
| Clock insertion at the hub's flops | reported | 220.3 to 249.9 ps at SS (skew 29.6) | 472.0 to 501.7 ps at SS; 311.8 to 336.5 ps at FF | 447.0 to 479.8 ps at SS; 287.0 to 316.8 ps at FF | 214.2 to 243.2 ps at SS (skew 29.0); 419.1 to 443.2 ps at SS, 275.6 to 291.1 ps at FF | `make targets` |
| Router markers | none | 0 | 0 | 0 | 0; 0 | sign-off |
| DRC deck | no marker that sign-off judges | passes (36 of 170 windows) | passes (588 of 2,940 windows) | passes (437 of 2,184 windows) | passes (36 of 170 windows); passes (437 of 2,184 windows) | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100%; 100% and 100% | sign-off |
| Mutants | 85% caught, 70% in control | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 18 of 20; 27 of 30, 17 of 20 | sign-off |
| Equivalence with the RTL | proved | final netlist against synthesis, and RTL against the final netlist (sign-off `equiv`, `rtl`); placed tile whole in CI | as the tile | as the tile | as the tile; as the tile | sign-off; CI |
| Released views | equal to the build | LEF and Liberty (SS, TT, FF) | LEF and Liberty | LEF and Liberty | LEF and Liberty; LEF and Liberty | sign-off `rebuilt` |
| Power, TT workload | reported | 27.7 mW | 240.7 mW, tiles included | 239.7 mW, tiles included | 29.7 mW; 256.3 mW, tiles included | sign-off |

The measures of the "Used share" row are the same for both tops: the
placed area of cells, SRAMs and tiles, as a share of the core's bounding
box (as the flow reports it) and of the L die.

## Closed and open

Closed after release 1.2: the latency of 96 cycles over every arrival
phase with carried and referenced vertices, and commits that complete
beside an open strip with no more geometry, both by runs that fail on the
RTL of release 1.2 (`runs/rtl_repair.rst`, sections 1 and 2); the
specification and the interface description corrected where tests at the
ports found them false or silent (section 10.1's bound N(s) and its
stream length, the slot taken at the issue stage, a refused `COMMIT`'s
response, a stopped `hclk`, `ahb_hreadyout` in a fabric reset and the
clipped point's comparison); and every level laid out again from the
repaired RTL and signed off whole (runs 62 to 66).

Closed in release 1.2: the 1.2 GHz grade at both levels at every target
of the table, by the whole sign-off of all five levels from one clean
checkout and every target script after it, and by the release runs of
all five levels on the release commit; the released levels rebuilt
unchanged from the grade's scripts, shown by the SHA-256 of their routed
DEFs and netlists (`runs/grade_1200.rst`, sections 1 and 5); the grade's
plan in the specification, section 15, and its review, rows G1 to G6 of
`doc/design_review.rst`; the grade's views under `views/`, rebuilt-checked
by sign-off; and the two findings of release 1.1's review (rows V1 and
V2): the flow now times the grade's top Vt recovery on sign-off's
extraction, where the router's read top paths up to 14.2 ps better than
sign-off (`runs/flow_timing_gap.rst`), and the target scripts print each
level's name.

The grade's price, against release 1.1 (`runs/grade_1200.rst`, section
6): 7.9% more power at the workload (256.7 against 237.9 mW), 20% more
leakage in each tile (42.58 against 35.39 uW) and 235 more cells a tile,
with no outline area. Its top leaks 37% less (41.31 against 65.37 uW),
because its recovery also moves the cells on the tile and SRAM paths.
Integration changes only the clock, the views and the grid's share
(`doc/integration.rst`, section 9).

Closed in release 1.1 and kept: every target in the table at the three
released levels, their whole sign-off from one clean checkout and their
release runs, the project's target scripts, the scan shift, the four-state
test, the reset bypass proof and the band hold check, the hand-off views
and the released abstracts (`views/`), which each whole run finds equal to
the build. The compact outline is specified in section 14 of the
specification, and its review's faults, with release 1.0's review
findings, stand in `doc/design_review.rst`, each with the run that covers
it.

These stay open:

- Slot (0,3) of the release 1.0 top is unused with six lanes; the compact
  top is the outline that leaves no slot empty.
- The compact top's bounding box, 214,990.8 um2, meets its goal of at most
  214,991 um2 with 0.2 um2 to spare: any growth of the outline fails it.
- Four mutants of the tile's draw survive (7, 10, 90 and 92, two in each
  draw), within the target; none was proved harmless by a tool.
- The tile's locked limits give `cells = 52000` as twice a first estimate of
  26,000 cells, while the corrected plan is about 56,000 (specification,
  section 11). Sign-off's size check passes at 56,070 cells, so no pending
  row stands for it.
- Flat setup across the hierarchy is +5.2 ps at SS in the 1.0 top, +5.1 ps
  in the compact top and +0.8 ps in the grade's compact top, which had
  +5.0 ps on the RTL of release 1.2 (`make targets` after runs 62 to 66).
  The tile's utilization is 56.9% against the floor of 56.8% that the grid
  allows.
- The trunk's delay buffers (about 20 ps at SS) balance the tiles against
  the hub to within about half a buffer. That balance was last measured on
  the layouts of release 1.2 and earlier: in the 1.0 top the tiles' flops
  arrived 6.3 ps before the hub's at SS and 2.4 ps after them at FF, and
  in the compact top 4.1 ps and 10.5 ps after them.
- The release 1.0 top's and compact top's Vt swap still leaves the paths to
  and from their ports, tiles and SRAMs alone, so their own leakage falls
  by 16% and 12% where the tile's falls by 43%. The grade's swap frees the tile and SRAM
  paths, but its port paths keep their Vt, because flat timing counts the
  port budgets from another reference register and read a freed
  `scan_out` path 27.5 ps under the top's figure. Output paths still read
  up to 30 ps worse in the flow than at sign-off (safe), which constraints
  common to both grades leave as it is.
- The grade's compact top closes with +5.0 ps of setup at SS, on the 5 ps
  margin of its Vt recovery. On release 1.2's layout its tiles' flops
  arrived 8.3 ps after the hub's at SS, under half a delay buffer. Its reset drop to `quad_valid`
  is timed at the grade only: release 1.0 and 1.1 keep their signed-off
  constraints, under which that path is untimed (it keeps +53.1 ps at 889
  ps, design review row G3).
- Both compact tops stitch their chains by the rule that finds a
  synchroniser's first stage behind an inverter. The release 1.0 top keeps
  the older rule, which sees no such stage, and none of its chains ends on
  one (sign-off `crossings`, run 65).
- The SRAM views are typical only, so the tops' IR drops and the timing of
  paths through the SRAMs are estimates, as sign-off notes.
- CI's time against the aim of 20 minutes depends on the machine. A fresh
  clone of commit 7362042 passed all 19 checks in 13 min 33 s
  (`runs/ci_time.rst`, section 10); one of commit 415276a, with the same
  lanes and checks, took 22 min 56 s on another machine (section 9), where
  the three lanes held about 1,300 s of work each. What made the two runs
  differ was not measured.

The project's own checks have these known limits:

- The scan shift runs without cell delays, so it checks each chain's order,
  length and inversion, and leaves shift timing to sign-off's shift mode.
- The four-state test runs on the RTL, where an `if` on an unknown takes its
  else branch, so it can miss an unknown that a netlist would show.
- The unit split of the tile's equivalence proof rests on a trace of the
  RTL's unknown values by reading, not by a tool.
- The latency run measures one strip or train at a time on an idle block.
  A reference whose cache bank is taken in its acceptance cycle by another
  lane's queued word or a cache write misses the early path, which the
  specification counts as contention, and no run measures that latency.
- The commits run captures commits beside strips of one lane on an idle
  bus. A commit made while a point or line start beat waits in the feeder
  waits for that beat to close the strip, which no run measures.
- A speculative reorder read that meets a write to the same bank address
  drops that bank's read data, which assumes the SRAM corrupts only that
  read.
- Six mutants of the top's draw survive the testbench (three in each draw).
  By reading of the RTL, five change no output: a band clock-gate enable
  held on and a band gate's clock inverted reload registers whose readers
  sample them only in a later phase, the rsqrt seed's NaN test sees only the
  square of a fixed-point length, the stipple step is overwritten at the
  next reload, and the datapath's clock-gate enable held on clocks an empty
  datapath. The sixth moves the release of a culled item by one cycle,
  which the specification allows. None was proved by a tool. The band hold
  check (`tb/wlx_tb_band_hold.sv`) catches the first two, but only in
  `tb/run.sh` and the simulator, because sign-off refuses a bench that binds
  into the design (`runs/top_mutants.rst`). CI, `make signoff` and
  `make band-hold` run it.
- Flat timing reads a tile's inner paths with the top's clock tree, and read
  them 11.4 ps under the tile's own figure after a swap to 5 ps; the tile's
  Vt swap therefore keeps 20 ps of setup (`runs/vt_swap.rst`).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and Vt plan.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: the hand-off views, clocks, port budgets, power, test and estimates.
- `views/README.rst`: the released abstracts and timing views, and their renewal.
- `doc/design_review.rst`: the review record and the test that covers each case.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which runs each step.

## Building and hand-off

`make gds-tile views-tile gds-top views-top gds-compact views-compact`
builds the three released levels from the RTL to GDS and timing views: the
tile, the release 1.0 top (`build/wlx_top`) and the compact six-lane top
(`build/wlx_top_compact`), each through synthesis, floorplan, placement with
scan stitching, clock tree, routing, the top's ECO and the Vt swap.
`make gds-tile-1200 views-tile-1200 gds-compact-1200 views-compact-1200`
builds the 1.2 GHz grade's levels (`build/wlx_tile_1200`,
`build/wlx_top_compact_1200`) from the same scripts. Both tops run the
scripts under `flow/top/`, each with its outline's settings file under
`flow/top/outlines/`, and every level reads its speed grade's settings
under `grades/` (period, repair and Vt recovery margins, the tile's width
and pins); the compact tops take the tile's released views under `views/`.
`make plan` times the released tile and compact top at the grade's period.
`make handoff` writes the views for chip integration to `build/handoff/`:
GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of
both modes and the pin order of each of the five levels.
`scripts/renew_views.sh` copies the LEF and Liberty files to `views/`, the
released abstracts that every whole sign-off run compares with the build.
`make signoff` builds the levels and the hand-off, runs the sign-off command
with `--record` on both tiles side by side, then on the grade's compact top
beside the release 1.0 top, then on the compact top, writing their figures
to `runs/signoff.csv`, and then the project's own scripts: `make plan`,
`make targets` (Vt mix, utilization, channels, tile pins, clock trees and
flat timing at SS and FF), `make ir-share`, `make scan`, `make xprop`,
`make reset-bypass`, `make band-hold`, `make leakage`, `make clock-trunk`
and the pictures. `make review` reruns the timing cases of the grade's
review. Every step reruns when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
the equivalence checker are named and configured in `tools/` alone. OpenROAD
(for pictures), KLayout (for the GDS merge), Yosys (for the reset bypass
proof), Verilator, Python 3 and `jq` are also used.

## Test command

    make ci

CI runs `.ci/run`, which installs what the checks use and then runs this
command. It runs its 19 checks in three lanes side by side: the layout
checks of the released levels on 8 threads, the top's mutants on 4 jobs
followed by the grade's early and floorplan checks on 8 threads, and the
other sign-off runs, the band hold check and the unit tests on 3
(`runs/ci_time.rst`). A fresh clone of commit 7362042 passed all 19 in
13 min 33 s on an otherwise idle machine, within the aim of 20 minutes
(`runs/ci_time.rst`, section 10). On another machine, a fresh clone of
commit 415276a took 22 min 56 s, 2 min 56 s over the aim, and one of
commit 5d70a36 with the earlier lanes 28 min 45 s (section 9).
