=====================================
Testbench against the full RTL
=====================================

The first run of the twelve testbench runs against the full RTL passed ten.
The latency run measured 105 cycles against 96, and the long-strip run
measured 21.3, 60.8 and 83.2 cycles per item per lane for strips of 13, 24
and 40 segments. No quad differed from the model in any run.

Long strips held the in-order input: a strip longer than its lane's eight
descriptor entries and four input credits blocked every later beat while its
lane drained one vertex per 14 cycles. The descriptor queues now hold 16
entries, and the specification, section 10.1, states the rate that a stream of
identical strips reaches. The run passes with about 1,200 items per length.

The hub's share of the latency went from about 19 to 12 cycles (two cycles
from the vertex handshake to the bus word, four from the last result beat to
``quad_valid``). Isolated segments now take 87 to 90 cycles, and the latency
run measures 100. The rest is the lane's: 75 cycles, of which 64 are sixteen
dependent multiply-adds of four cycles each on the antialiased path, and a
strip segment that arrives between the lane's 14-cycle start points waits up
to 13 cycles for the next one. A shorter schedule was examined and gives at
most one cycle. The run stays in the testbench as a failing run, listed as
open, with the figure and cause.

The table gives the figures of the run of commit 1707fd4.

==============  ============  ==========================
Run             Verdict       Figure
==============  ============  ==========================
workload        PASS          lane_segment_cycles 14.22
latency         FAIL          segment_latency_cycles 100
other ten       PASS
==============  ============  ==========================

Latency of a strip segment
==========================

The latency run measured 100 cycles for the second segment of a strip whose
vertices come 16 cycles apart: 12 cycles waiting for the lane's next start
point and 88 on the fixed path, which an isolated segment also takes. A
strip whose vertices come 15 cycles apart waits 13. A lane cannot start an
item between its start points while an earlier item is in flight, because
every multiply-add unit is busy in nearly every phase of the schedule, so
the fixed path had to lose five cycles. Four changes take them, none of them
in the multiply-add stages:

- The tile counted a returned credit one cycle after its input register took
  it, so four credits covered a round trip of five cycles and beat 4 waited
  a cycle. The tile now spends a credit in the cycle it arrives, and the six
  beats leave in six cycles.
- The tile summed each corner into a register and sent it from there a cycle
  later. It now sums the corner of the beat in the cycle it is sent, with the
  operand choices registered a cycle ahead, so the first beat leaves in phase
  1 of the last stage instead of phase 2. The first beat now comes 74 cycles
  after the vertex pins, and the last beat of an antialiased line takes its
  coverage length in the cycle after it is written. Synthesis gives the corner
  paths into the result data +59 ps, against +74 ps into the corner registers
  before, both by ideal clocks and fan-out wires, and 48 fewer flops.
- The reorder buffer read the oldest slot a cycle after its last beat was
  written and released it a cycle later. It now also reads the slot in the
  cycle in which beat 4 or the last beat is written from the head of a beat
  buffer, and takes the beat written in that cycle from a register. After
  beat 4 it releases the slot in the next cycle, taking the last beat
  straight from its buffer, when that beat is then alone in asking for bank
  5 and so is written in that cycle; that write is kept off the slot map.
  ``quad_valid`` then rises two cycles after the last beat leaves the lane
  instead of four, and three when the last beat waits. A read that finds its
  slot not done is dropped.
- A continue beat of the open strip went from the input register to the
  issue register and then to the bus. With the issue and send stages empty
  and the strip's lane idle, it now goes to the bus from the input register
  and takes its slot at the issue stage without a word.

The table gives the run's figure and the fixed path of a strip segment,
from its last vertex's acceptance to ``quad_valid``, before and after.

=============================  ======  =====
Figure                         Before  After
=============================  ======  =====
segment_latency_cycles         100     95
Strip segment, fixed path      88      83
First segments, at most        90      86
lane_segment_cycles            14.22   14.17
=============================  ======  =====

The other eleven runs pass with every quad equal to the model, all twelve
pass with seven more seeds, and the tile and top unit tests pass. With the
run's strips spaced 14 to 29 cycles apart instead, the figure is at most 96,
at 15 and 29, where a segment waits 13 cycles.

A trial synthesis of the hub with the tiles as black boxes, by ideal clocks
and fan-out wires before repair, puts the release decision and the reorder
banks' read pins at -111 and -110 ps, against -199 and -125 ps before. The
new path from the beat buffers' heads into the output register's last beat
is at -7.8 ps, where that register had +130 ps, and the vertex bus's valid
bits go from -367 to -428 ps; the hub's worst path, into the overwrite
check, stays at about -520 ps.
