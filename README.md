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

Both levels are routed, merged to GDS and run through the whole sign-off.
The tile is signed off: its whole run ends `SIGNOFF PASS` (commit 614b64b).
The top is signed off too: its whole run on the same commit ends
`SIGNOFF PASS`, its `levels` check reading the tile's pass. Since then the
latency run covers every phase of the lane interval, and it measures 97
cycles against 96 (commit 77b7bdc, `runs/latency.rst`). While it fails,
sign-off's bench item of both levels fails and their coverage, mutant and
gate-level checks cannot run, and `signoff/pending` lists them.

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
a failing test, named in its commit. One has been made since: the tile's
one-hot phase multiplexers became plain case statements (commit c2018e3),
because their unique cases stopped every gate-level run of the top before
reset.

## Targets and results

The table compares each target of the specification with the latest
measured figure, the run that gave it and the commit of that run. The run
records in `runs/` give the details; sign-off figures are from the whole
runs of `runs/README.rst`, rows 15 and 16, whose figures stand in
`runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, SS, setup | 889 ps | tile +17.1 ps, top +11.3 ps (sign-off) | runs 15, 16, 614b64b |
| Hold, SS and FF | met | tile +8.8 ps, top +9.2 ps (sign-off, FF) | runs 15, 16, 614b64b |
| Flat timing, both levels | met | setup +9.8 ps at SS, hold +8.8 ps at FF | `make targets`, 0b4d3b3 |
| Fabric clock | 2.5 ns | met (sign-off slack, both modes) | run 16, 614b64b |
| Scan shift | 100 MHz | met (sign-off shift mode, both levels); every chain flushed | runs 15, 16, `make scan`, 0b4d3b3 |
| Throughput | 16 cycles per segment per lane or less | 14.17 | sign-off bench, run 15, 614b64b |
| Latency | 96 cycles or less | 97, a first segment or a point one cycle after its lane's start point (strip segments 96); fails | sign-off bench, ea60794 |
| Size | about 222,000 cells, 6 to 8 lanes | 6 x 56,070 + 20,204 = 356,624 cells (1.6 times) | synthesis, c2018e3 |
| Tile utilization | 60% | 57.8% routed (19 x 11 grid units) | `make targets`, 0b4d3b3 |
| Channels | 12 um or less | 8.64 um | `make targets`, 0b4d3b3 |
| Vt mix per partition | SLVT 35% or less, RVT 30% or more | tile SLVT 6.9%, RVT 73.1%; top SLVT 16.0%, RVT 73.8% | `make targets`, 0b4d3b3 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.20% VDD, 0.23% VSS; top 1.31% VDD, 1.58% VSS; sum 1.51% VDD, 1.81% VSS | runs 15, 16, `make ir-share`, 614b64b |
| Router markers | none | 0 at both levels | runs 15, 16, 614b64b |
| DRC deck | no marker that sign-off judges | tile passes; top passes (588 of 2,940 windows, as the command draws them) | runs 15, 16, 614b64b |
| Coverage | 90% of lines and branches | tile 99.8% of lines, 99.8% of branches; top 99.9% of lines, 99.9% of branches; cannot run while the latency run fails | runs 15, 16, 614b64b |
| Mutants | 85% caught | tile 93.3% (28 of 30); top 90.0% (27 of 30); cannot run while the latency run fails, and gives the same counts with its bound printed instead | runs 15, 16, 614b64b; c666fb0 (`runs/top_mutants.rst`) |
| Equivalence with the RTL | proved | placed tile whole (35 s); routed tile in ten register groups | CI and `make equivalence-routed`, 614b64b |
| Power, TT workload | reported | tile 28.5 mW; top 246.6 mW, tiles included | runs 15, 16, 614b64b |

## Open items

The latency item is open, with the checks that it stops. These stay:

- The latency run measures 97 cycles against 96. A first segment or a
  point that reaches a lane one cycle after its start point, while the lane
  still runs an earlier item, waits 13 cycles for the next one and then
  takes 84 (`runs/latency.rst`). The RTL is unchanged.
- The block is about 1.6 times the planned cell count at six lanes
  (356,624 cells), and slot (0,3) of the top is unused.
- CI took 27 minutes in a fresh clone with an empty HOME (commit 9c5b131,
  14 checks passed, machine otherwise idle), against an aim of 20; the
  top's mutants (about 7 minutes) and the early checks (about 4) take the
  most.
- `make signoff` has not been run end to end from a clean checkout; its
  parts were run one by one on this machine (both levels' flows, both whole
  sign-off runs, `make targets`, `make ir-share`, `make scan`, `make xprop`,
  `make reset-bypass`).
- The top's setup slack is +11.3 ps, and its vertex input paths depend on
  the clock tree's depth, since their budget counts from the mean arrival
  (`runs/top_route.rst`, run J).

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
  into the design (`runs/top_mutants.rst`). CI does not run `tb/run.sh`.

`signoff/pending` lists each open sign-off item with its figure.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: the hand-off views, clocks, power and test.
- `doc/design_review.rst`: the review record and the test that covers each case.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which runs each step.

## Building

`make gds-tile views-tile gds-top views-top` builds both levels from the RTL
to GDS and timing views, about 15 minutes on 8 threads. `make signoff` does
that, runs the sign-off command on each level in turn and then the project's
own target scripts (`make targets`, `make ir-share`). `make handoff` writes
the views for chip integration to `build/handoff/`. `make scan`, `make xprop`
and `make reset-bypass` run the scan shift through every chain, the
four-state reset test and the proof of the reset bypass. Every step reruns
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
command.
