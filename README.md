# Epazote-WLX

Epazote-WLX is the wide-line and point-sprite expander of a GPU geometry
engine. It clips line segments against six guard-band planes in homogeneous
space, divides by w, applies the viewport transform, expands each segment into
an aliased parallelogram or an antialiased rectangle with caps and coverage
ramps, carries the stipple count across strips, expands points into clipped
sprites with texture coordinates, and returns one 384-bit quad per visible
item in API order. It is hardened on ASAP7 at 1.125 GHz as a top partition,
`wlx_top`, holding six copies of one lane tile, `wlx_tile`.

![Routed compact top: four tiles in the south arm, two in the west arm, the hub at the inside corner](runs/wlx_top_compact_route.png)

This is release 1.1 of the block, commit 959dbea. It adds a compact
six-lane top, `wlx_top_compact`, to release 1.0: the same RTL with
`LANES = 6`, the tile exactly as released (its GDS, LEF and Liberty under
`views/`) and every target of the specification, in an L whose bounding box
is 518.40 x 414.72 um, three quarters of the 1.0 top's (specification,
section 14). Release 1.0's top, `wlx_top`, is built and signed off exactly
as before, from the same scripts with its own outline settings.

All three levels are signed off: one `make -j2 signoff` in a new checkout
of commit b89233f, with `build/` linked to an empty folder on a new
machine, rebuilt the tile and both tops from the RTL to GDS, ran each
level's whole sign-off with `--record` and ended `SIGNOFF PASS` at all
three (29 checks passed on the tile, 31 on each top), and every target
script of the project passed after it (runs 32 to 34 of
`runs/README.rst`; `runs/signoff.rst`, section 7). `signoff/pending` is
empty. The sign-off command refuses to record in a run with the release
bars, so the release runs (`signoff run signoff/NAME.toml --release`) are
made on the release commit, which holds the record: on commit 959dbea, all
three end `SIGNOFF PASS` (30 checks passed on the tile and 32 on each top,
the record check among them; runs 36 to 38, `runs/signoff.rst`, section
8).

Release 1.0 is commit 749d540. No release has a tag that a fresh clone of
the repository shows, so each is named by its commit.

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
a failing test, named in its commit. Two have been made since. The tile's
one-hot phase multiplexers became plain case statements (commit c2018e3),
because their unique cases stopped every gate-level run of the top before
reset. The feeder sends the bus word of a point or a segment's start beat
straight from its input register, as it did for a strip's continue beat
(commit 069b03b), because the latency run's sweep over the lane interval
measured 97 cycles against 96.

## Targets and results

The table compares each target of the specification with the measured
figures of the tile, the release 1.0 top and the compact top of release
1.1. Unless the row says otherwise, the figures come from the one
`make signoff` of commit b89233f (runs 32 to 34 of `runs/README.rst`),
whose sign-off figures stand in `runs/signoff.csv` and whose record is
`runs/signoff.rst`, section 7. The tile and the release 1.0 top repeat the
figures of release 1.0's clean checkout (commit df0f1a6, runs 25 and 26)
exactly, and section 4 of that record holds their worst paths.

| Target | Specification | Tile | Release 1.0 top | Compact top (1.1) | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Core clock, SS, setup | 889 ps | +21.5 ps | +9.2 ps | +13.5 ps | sign-off, runs 32 to 34, b89233f |
| Hold, SS and FF | met | +5.5 ps (FF) | +9.7 ps (FF) | +13.0 ps (FF) | sign-off, runs 32 to 34, b89233f |
| Flat timing, tile inside the top | met | \- | setup +5.0 ps at SS, hold +7.6 ps at FF | setup +5.1 ps at SS, hold +7.6 ps at FF | `make targets`, b89233f |
| Fabric clock | 2.5 ns | \- | met | met | sign-off slack, both modes, b89233f |
| Scan shift | 100 MHz | met; 12 chains flushed | met; 80 chains flushed | met; 80 chains flushed | sign-off shift mode and `make scan`, b89233f |
| Throughput | 16 cycles per segment per lane or less | 14.26 | 14.26 | 14.26 | sign-off bench, b89233f |
| Latency, uncontended | 96 cycles or less | 96 | 96 | 96 | sign-off bench, b89233f |
| Size, planned | about 357,000 cells at 6 lanes (specification, section 11; first estimate 222,000) | 56,070 cells | 6 x 56,070 + 20,192 = 356,612 | 6 x 56,070 + 20,192 = 356,612 | synthesis, b89233f |
| Outline | tile 15,602 um2; 1.0 top box 286,655 um2; compact box at most 214,991 um2 | 164.16 x 95.04 um, 15,601.8 um2 | 691.20 x 414.72 um box, 286,654.5 um2; L die 214,990.8 um2 | 518.40 x 414.72 um box, 214,990.8 um2; L die 161,243.1 um2 | sign-off goals, b89233f |
| Used share | reported | 56.9% of the core | 104,379 um2: 37% of the box, 48.6% of the L die | 103,902 um2: 49% of the box, 64.4% of the L die | flow's final report, b89233f |
| Tile utilization | 60% | 56.9% routed (19 x 11 grid units) | \- | \- | `make targets`, b89233f |
| Channels | 12 um or less | \- | 8.64 um | 8.64 um | `make targets`, b89233f |
| Vt mix per partition | SLVT 35% or less, RVT 30% or more | SLVT 2.9%, RVT 88.5% | SLVT 13.5%, RVT 76.0% | SLVT 11.3%, RVT 78.8% | `make targets`, b89233f |
| Leakage at TT, after the Vt swap | reported | 35.39 uW (62.35 before) | own cells 83.80 uW (91.40 before) | own cells 65.37 uW (74.10 before) | `make leakage`, b89233f |
| Static IR drop | 3% per rail (tile 1%, top 2%) | 0.25% VDD, 0.32% VSS | 1.32% VDD, 1.58% VSS; with the tile 1.570% and 1.905% | 1.49% VDD, 1.76% VSS; with the tile 1.740% and 2.083% | sign-off and `make ir-share`, b89233f |
| Clock insertion at the level's flops | reported | 220.3 to 249.9 ps at SS (skew 29.6) | 498.1 to 532.0 ps at SS (skew 33.9); 330.4 to 359.4 ps at FF (skew 29.1) | 439.7 to 462.2 ps at SS (skew 22.5); 283.9 to 303.0 ps at FF (skew 19.1) | `make targets`, b89233f |
| Router markers | none | 0 | 0 | 0 | sign-off, b89233f |
| DRC deck | no marker that sign-off judges | passes (36 of 170 windows) | passes (588 of 2,940 windows) | passes (437 of 2,184 windows) | sign-off, b89233f |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off, b89233f |
| Mutants | 85% caught, 70% in control | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off, b89233f |
| Equivalence with the RTL | proved | final netlist against synthesis, and RTL against the final netlist (sign-off `equiv`, `rtl`); placed tile whole in CI | as the tile | as the tile | sign-off, b89233f; CI |
| Released views | equal to the build | LEF and Liberty (SS, TT, FF) | LEF and Liberty | LEF and Liberty | sign-off `rebuilt`, b89233f |
| Power, TT workload | reported | 27.4 mW | 239.7 mW, tiles included | 237.9 mW, tiles included | sign-off, b89233f |

The measures of the "Used share" row are the same for both tops: the
placed area of cells, SRAMs and tiles, as a share of the core's bounding
box (as the flow reports it) and of the L die.

## Closed and open

Closed: every target in the table at all three levels, the whole sign-off
of the tile and both tops from one clean checkout and their release runs, the project's target
scripts, the scan shift, the four-state test, the reset bypass proof and
the band hold check, the hand-off views of all three levels and the
released abstracts (`views/`), which each whole run finds equal to the
build, and CI within its aim of 20 minutes: all 17 checks in 8 minutes 27
seconds in a fresh clone of commit b89233f on an otherwise idle machine
(`runs/ci_time.rst`, section 6). The compact outline is specified in section 14 of the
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
- Flat setup across the hierarchy is +5.0 ps at SS in the 1.0 top and +5.1
  ps in the compact top, and the tile's utilization is 56.9% against the
  floor of 56.8% that the grid allows.
- The trunk's delay buffers (about 20 ps at SS) balance the tiles against
  the hub to within about half a buffer: in the 1.0 top the tiles' flops
  arrive 6.3 ps before the hub's at SS and 2.4 ps after them at FF, in the
  compact top 4.1 ps and 10.5 ps after them.
- The tops' Vt swap leaves the paths to and from their ports, tiles and
  SRAMs alone, which sign-off read up to 27 ps worse than the flow once
  swapped, so a top's own leakage falls by 8 to 12% where the tile's falls
  by 43%.
- The SRAM views are typical only, so the tops' IR drops and the timing of
  paths through the SRAMs are estimates, as sign-off notes.

The project's own checks have these known limits:

- The scan shift runs without cell delays, so it checks each chain's order,
  length and inversion, and leaves shift timing to sign-off's shift mode.
- The four-state test runs on the RTL, where an `if` on an unknown takes its
  else branch, so it can miss an unknown that a netlist would show.
- The unit split of the tile's equivalence proof rests on a trace of the
  RTL's unknown values by reading, not by a tool.
- The early bus word of the latency change is reached only by the latency
  run, and a speculative reorder read that meets a write to the same bank
  address drops that bank's read data, which assumes the SRAM corrupts only
  that read.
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
builds the three levels from the RTL to GDS and timing views: the tile, the
release 1.0 top (`build/wlx_top`) and the compact six-lane top
(`build/wlx_top_compact`), each through synthesis, floorplan, placement with
scan stitching, clock tree, routing, the top's ECO and the Vt swap. Both
tops run the same scripts under `flow/top/`, each with its outline's
settings file under `flow/top/outlines/`; the compact top takes the tile's
released views under `views/`. `make handoff` writes the views for chip
integration to `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the
routed netlist, SPEF, the SDC of both modes and the pin order of each level.
`scripts/renew_views.sh` copies the LEF and Liberty files to `views/`, the
released abstracts that every whole sign-off run compares with the build.
`make signoff` builds the levels and the hand-off, runs the sign-off command
with `--record` on the tile and then on both tops side by side, writing
their figures to `runs/signoff.csv`, and then the project's own scripts:
`make targets` (Vt mix, utilization, channels, clock trees and flat timing
at SS and FF), `make ir-share`, `make scan`, `make xprop`,
`make reset-bypass`, `make band-hold`, `make leakage`, `make clock-trunk`
and the pictures. Every step reruns when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
the equivalence checker are named and configured in `tools/` alone. OpenROAD
(for pictures), KLayout (for the GDS merge), Yosys (for the reset bypass
proof), Verilator, Python 3 and `jq` are also used.

## Test command

    make ci

CI runs `.ci/run`, which installs what the checks use and then runs this
command. It runs its 17 checks in three lanes side by side: the layout
checks on 8 threads, the top's mutants on 4 jobs and the other sign-off
runs and the band hold check on 3 (`runs/ci_time.rst`).
