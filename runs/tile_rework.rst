=====================================
Lane rework for area and timing
=====================================

The first lane placed at 55% with a worst setup slack of -38.0 ps and a total
of -649.7 ps. The worst path ran from a Booth select register of one
multiply-add unit (``units[1].u_fma.booth_one_s1[7]``) into the next stage's
compressor, and others from ``extend_y`` to the result data.

The rework time-shared the converters over the schedule's phases (two
fixed-point, one unorm and one integer-to-float unit in place of fifteen),
kept in each stage's context only what later stages read, removed every
datapath reset, and kept the adder and comparator trees as built so that
synthesis could not turn them into ripple chains. The table compares the two.

=============================  =========  =========
Figure                         Before     After
=============================  =========  =========
Cells after synthesis          61,575     55,217
Flops                          10,469     9,207
Worst slack outside the units  -58.8 ps   +23.7 ps
Worst slack, placed            -38.0 ps   +16.6 ps
Latency, pins to first beat    75         75
=============================  =========  =========

The tile's unit test matched the model on every seed under both simulators
before and after. A mismatch in the first lane was found on the way: an
unclipped end was formed as fma(+0, d, A), which gives a NaN when the
difference d overflows, while the specification keeps A. Two directed cases
now cover it and the butt-cap extension.

The area goal of 50,000 cells was not reached; the kept adder trees and
register copies that hold the timing margin cost about 3,000 cells.
