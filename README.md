# Epazote-WLX

Epazote-WLX is the wide-line and point-sprite expander of a GPU geometry
engine. It clips line segments against six guard-band planes in homogeneous
space, divides by w, applies the viewport transform, expands each segment into
an aliased parallelogram or an antialiased rectangle with caps and coverage
ramps, carries the stipple count across strips, expands points into clipped
sprites with texture coordinates, and returns one 384-bit quad per visible
item in API order. It is hardened on ASAP7 at 1.125 GHz as a top partition,
`wlx_top`, holding six copies of one lane tile, `wlx_tile`.

![Routed top: six tiles in the L, the hub with its SRAMs at the inside corner](runs/wlx_top_route.png)

This is release 1.0 of the block, commit 749d540. Both levels are signed
off: one `make signoff` in a fresh clone of commit df0f1a6, with `build/`
linked to an empty folder, rebuilt both levels from the RTL to GDS, ran each
level's whole sign-off with `--record` and ended `SIGNOFF PASS` at both (29
checks passed on the tile, 31 on the top), and every target script of the
project passed after it (runs 25 and 26 of `runs/README.rst`,
`runs/signoff.rst`, section 5). `signoff/pending` is empty. The sign-off
command refuses to record in a run with the release bars, so the release
runs (`signoff run signoff/NAME.toml --release`) are made on the release
commit, which holds the record: on commit 749d540, both end
`SIGNOFF PASS` (30 checks passed on the tile and 32 on the top, the record
check among them; `runs/signoff.rst`, section 6).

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
figure, the run that gave it and the commit of that run. Unless the row
says otherwise, the figures come from one `make signoff` in a clean
checkout of commit df0f1a6 (runs 25 and 26 of `runs/README.rst`), whose
sign-off figures stand in `runs/signoff.csv` and whose record is
`runs/signoff.rst`, section 5. The same layout, built from commit c06a368
(runs 23 and 24), gave every figure equal, and section 4 of that record
holds its worst paths.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, SS, setup | 889 ps | tile +21.5 ps, top +9.2 ps (sign-off) | runs 25, 26 |
| Hold, SS and FF | met | tile +5.5 ps, top +9.7 ps (sign-off, FF) | runs 25, 26 |
| Flat timing, both levels | met | setup +5.0 ps at SS, hold +7.6 ps at FF | `make targets` |
| Fabric clock | 2.5 ns | met (sign-off slack, both modes) | run 26 |
| Scan shift | 100 MHz | met (sign-off shift mode, both levels); 12 tile chains and 80 top chains flushed | runs 25, 26, `make scan` |
| Throughput | 16 cycles per segment per lane or less | 14.26 | sign-off bench, runs 25, 26 |
| Latency, uncontended | 96 cycles or less | 96, every phase of the lane interval | sign-off bench, runs 25, 26 |
| Size, planned | about 357,000 cells at 6 lanes (specification, section 11; first estimate 222,000) | 6 x 56,070 + 20,192 = 356,612 cells | synthesis |
| Outline | tile 15,602 um2, top box 286,655 um2 | 15,601.8 um2; 286,654.5 um2 | sign-off goals, runs 25, 26 |
| Tile utilization | 60% | 56.9% routed (19 x 11 grid units) | `make targets` |
| Channels | 12 um or less | 8.64 um | `make targets` |
| Vt mix per partition | SLVT 35% or less, RVT 30% or more | tile SLVT 2.9%, RVT 88.5%; top SLVT 13.5%, RVT 76.0% | `make targets` |
| Leakage at TT, after the Vt swap | reported | tile 35.39 uW (62.35 before); top's own cells 83.80 uW (91.40 before) | `make leakage` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.25% VDD, 0.32% VSS; top 1.32% VDD, 1.58% VSS; sum 1.570% VDD, 1.905% VSS | runs 25, 26, `make ir-share` |
| Clock insertion, SS | reported | top's flops 498.1 to 532.0 ps (mean 509.9, skew 33.9); tile's flops 220.3 to 249.9 ps (mean 232.4) | `make targets` |
| Router markers | none | 0 at both levels | runs 25, 26 |
| DRC deck | no marker that sign-off judges | tile passes; top passes (588 of 2,940 windows, as the command draws them) | runs 25, 26 |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% | runs 25, 26 |
| Mutants | 85% caught, 70% in control | tile 28 of 30, 18 of 20; top 27 of 30, 17 of 20 | runs 25, 26 |
| Equivalence with the RTL | proved | final netlist against synthesis, and RTL against the final netlist (sign-off `equiv`, `rtl`); placed tile whole in CI | runs 25, 26, CI |
| Released views | equal to the build | LEF and Liberty (SS, TT, FF) of both levels | sign-off `rebuilt`, runs 25, 26 |
| Power, TT workload | reported | tile 27.4 mW; top 239.7 mW, tiles included | runs 25, 26 |

## Closed and open

Closed: every target in the table, the whole sign-off of both levels from
one clean checkout, the project's target scripts, the scan shift, the
four-state test and the reset bypass proof, the hand-off views and the
released abstracts (`views/`), which each whole run finds equal to the
build.

These stay open:

- Slot (0,3) of the top is unused with six lanes.
- Four mutants of the tile's draw survive (7, 10, 90 and 92, two in each
  draw), within the target; none was proved harmless by a tool.
- The tile's locked limits give `cells = 52000` as twice a first estimate of
  26,000 cells, while the corrected plan is about 56,000 (specification,
  section 11). Sign-off's size check passes at 56,070 cells, so no pending
  row stands for it.
- Flat setup across the hierarchy is +5.0 ps at SS, and the tile's
  utilization is 56.9% against the floor of 56.8% that the grid allows.
- The trunk's delay buffers (about 20 ps at SS) balance the tiles against
  the hub to within about half a buffer: the tiles' flops arrive 6.3 ps
  before the hub's at SS and 2.4 ps after them at FF.
- The top's Vt swap leaves the paths to and from its ports, tiles and SRAMs
  alone, which sign-off read up to 27 ps worse than the flow once swapped,
  so the top's own leakage falls by 8% where the tile's falls by 43%.
- CI misses its aim of 20 minutes: in a fresh clone of commit 749d540, run
  through `.ci/run` with an empty HOME on an otherwise idle machine, it
  passed all 14 checks in three lanes in 26 minutes 25 seconds. The top's
  mutant check alone takes 13 minutes 23 seconds of it.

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

`make gds-tile views-tile gds-top views-top` builds both levels from the RTL
to GDS and timing views: synthesis, floorplan, placement with scan
stitching, clock tree, routing, the top's ECO and the Vt swap of each level,
about 30 minutes on 8 threads. `make handoff` writes the views
for chip integration to `build/handoff/`: GDS, LEF, Liberty at SS, TT and
FF, the routed netlist, SPEF, the SDC of both modes and the pin order of
both levels. `scripts/renew_views.sh` copies the LEF and Liberty files to
`views/`, the released abstracts that every whole sign-off run compares with
the build. `make signoff` builds the levels and the hand-off, runs the
sign-off command on each level in turn with `--record`, writing its
figures to `runs/signoff.csv`, and then the project's own scripts: `make targets` (Vt mix,
utilization, channels, clock trees and flat timing at SS and FF),
`make ir-share`, `make scan`, `make xprop`, `make reset-bypass`,
`make leakage`, `make clock-trunk` and the pictures. Every step reruns
when the content of its inputs changes.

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
