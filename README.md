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
Neither level is signed off yet. The tile passes every sign-off check on the
RTL at freeze: its last whole run failed only on a stale open row and on the
mutants bar, and a rerun of the bench, coverage, gate-level and mutants
checks with the extended testbench passes all four. The top passes timing, routing, LVS and
equivalence, and misses its share of the IR drop limit, its gate-level runs
and its mutants bar; its run was stopped before the DRC deck had finished,
as the open items below state.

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
a failing test, named in its commit.

## Targets and results

The table compares each target of the specification with the latest
measured figure, the run that gave it and the commit of that run. The run
records in `runs/` give the details; sign-off figures are from the runs of
`runs/README.rst`, rows 13 and 14.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, SS, setup | 889 ps | tile +26.1 ps, top +30.5 ps (sign-off) | runs 13, 14, 036dfac |
| Hold, SS and FF | met | tile +1.0 ps, top +10.0 ps (sign-off, FF) | runs 13, 14, 036dfac |
| Flat timing, both levels | met | setup +19.1 ps at SS, hold +8.0 ps at FF | `make targets`, 036dfac |
| Fabric clock | 2.5 ns | met (sign-off slack, both modes) | run 14, 036dfac |
| Scan shift | 100 MHz | setup +3.7 ns at 10 ns (tile); every chain flushed | run 13, `make scan`, 036dfac |
| Throughput | 16 cycles per segment per lane or less | 14.17 | testbench `workload`, b2c8fc6 |
| Latency | 96 cycles or less | 95 | testbench `latency`, b2c8fc6 |
| Size | about 222,000 cells, 6 to 8 lanes | 6 x 55,595 + 20,035 = 353,605 cells (1.6 times) | sign-off size, synthesis, 036dfac |
| Tile utilization | 60% | 58.1% routed (19 x 11 grid units) | `make targets`, 036dfac |
| Channels | 12 um or less | 8.64 um | `make targets`, 036dfac |
| Vt mix per partition | SLVT 35% or less, RVT 30% or more | tile SLVT 7.3%, RVT 72.4%; top SLVT 15.0%, RVT 72.2% | `make targets`, 036dfac |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.31%; top 3.03% VDD, 3.21% VSS (open) | runs 13, 14, 036dfac |
| Router markers | none | 0 at both levels | runs 13, 14, 036dfac |
| DRC deck | no marker that sign-off judges | tile passes; top not finished (195 of 588 windows) | runs 13, 14, 036dfac |
| Coverage | 90% of lines and branches | met at both levels | runs 13, 14, 036dfac |
| Mutants | 85% caught | tile 93.3% (28 of 30); top 83.3% (25 of 30, open) | tile: sign-off rerun of the bench checks, f799e74; top: run 14 |
| Power, TT workload | reported | tile 28.4 mW | run 13, 036dfac |

## Open items

- The top's static IR drop is 3.03% on VDD and 3.21% on VSS against its 2%
  share, gathered at the inside corner where the hub sits; M8 and M9 straps
  at twice the density gave 1.47% and 2.07% in a trial layout, which the flow
  has not yet taken.
- The top's whole sign-off run did not finish: its DRC deck had run 195 of
  588 windows, so its DRC verdict and recorded figures are missing, and the
  sum of both levels' IR drop (`make ir-share`) has not run.
- The top's gate-level runs stop at time 0: the tiles run as their RTL there,
  and a unique case in the tile's screen unit fires on the random start
  state before reset. Removing `unique` from that case is an RTL change under
  this report, not yet made.
- The top catches 25 of 30 mutants against a bar of 26.
- The tile's equivalence with its RTL is proved through its synthesis
  netlist for seven of ten register groups; multiply-add units 0, 2 and 5
  remain (`runs/equivalence.rst`).
- The block is about 1.6 times the planned cell count at six lanes, and slot
  (0,3) of the top is unused.
- The tile's hold slack at FF is +1.0 ps in sign-off, with the flat design
  at +8.0 ps.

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
