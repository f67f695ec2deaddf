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
