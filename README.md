# Epazote-WLX

Epazote-WLX is the wide-line and point-sprite expander of a GPU geometry
engine. It clips line segments against six guard-band planes in homogeneous
space, divides by w, applies the viewport transform, expands each segment into
an aliased parallelogram or an antialiased rectangle with caps and coverage
ramps, carries the stipple count across strips, expands points into clipped
sprites with texture coordinates, and returns one 384-bit quad per visible
item in API order. It is hardened on ASAP7 at 1.125 GHz as a top partition,
`wlx_top`, holding `LANES` copies of one lane tile, `wlx_tile`.

![Placed top: six tiles in the L, the hub with its SRAMs at the inside corner](runs/wlx_top_place.png)

The design is not signed off. Both levels are synthesized at full size with
six lanes and placed within 45 ps of their clock; the clock trees, routing,
GDS and the whole sign-off run are the next work. The placed tile is in
`runs/wlx_tile_place.png`.

## Targets and results

The table compares each target of the specification with the latest
measured figure, the run that gave it and the commit of that run. The run
records in `runs/` give the details.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner | 889 ps | tile: +43.9 ps WNS after global placement | runs 4, 9e4790c |
| | | top: -7.3 ps WNS after legal placement | run 7, f7bd77c |
| Fabric clock | 2.5 ns | met after legal placement | run 7, f7bd77c |
| Uncertainty, derate | 27 ps setup, 8 ps hold, 5% | in every SDC; early sign-off passes both levels | `make early`, 9e4790c |
| Port budgets | vertex 400 ps, quad 355 ps, AHB 1.25 ns | constrained at the mean clock arrival; met after legal placement | run 7, f7bd77c |
| Throughput | 16 cycles per segment per lane or less | 14.22 | testbench `workload`, 1707fd4 |
| Latency | 96 cycles or less | 100 (open) | testbench `latency`, 1707fd4 |
| Size | about 222,000 cells, 6 to 8 lanes | 6 lanes: 6 x 55,217 + 18,711 = 350,013 cells (open) | synthesis, 9e4790c |
| Tile utilisation | 60% | 61.9% after placement | run 4, 9e4790c |
| Channels | 12 um or less | 8.64 um | floorplan check, 9e4790c |
| Vt mix per partition | SLVT 35% or less, RVT 30% or more | tile after placement: SLVT 5.2%, RVT 69% | run 4, 9e4790c |
| Static IR drop | 3% per rail | not run | |
| Hold at FF, scan shift at 100 MHz, clock gating sign-off | met | not run (no clock tree yet) | |

## Open items

- The latency run measures 100 cycles against 96 for a strip segment that
  waits for its lane's next start point.
- The block is about 1.6 times the planned cell count at six lanes.
- The equivalence check of the placed tile ends without an answer
  (`runs/equivalence.rst`).
- Mutants do not run in CI yet, because every testbench run must pass first.
- Slot (0,3) of the top is unused with six lanes.
- Clock trees, routing, GDS, views and the whole sign-off are not built yet.

`signoff/pending` lists each open sign-off item with its figure.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review record and the test that covers each case.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which runs each step.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
the equivalence checker are named and configured in `tools/` alone. OpenROAD
(for pictures), Verilator, Python 3 and `jq` are also used.

## Test command

    make ci

CI runs `.ci/run`, which installs what the checks use and then runs this
command.
