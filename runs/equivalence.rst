=====================================
Equivalence of the placed tile
=====================================

The check proves the placed tile's netlist against its RTL, with scan held
off and the scan ports left out. On every RTL since the lane's first rework it
ends without an answer (exit 2) once its search time is spent, after 15 to 22
minutes, so it stands as open in CI. The table gives the jobs that were run on
the netlist of commit 9e4790c and on parts of it.

===============================================  ========  =========================
Job                                              Exit      Time
===============================================  ========  =========================
Whole tile, settled mode (CI)                    2         923 s
Whole tile, reset mode, 3 reset cycles           2         1,201 s
Whole tile, replace mode, 2 reset cycles         2         880 s
Whole tile, registers paired by name             2         336 s, 12,786 unpaired
Input queue alone, replace mode                  0         1.4 s
Queue, sequencer and reset register              0         4.4 s
Datapath alone, replace mode                     2         about 8 minutes
===============================================  ========  =========================

The check names the input queue's registers as suspects, but the queue proves
on its own in a second. The undecided points are stage-one registers of the
multiply-add units (``product_infinite_s1``, ``any_nan_s1``,
``addend_mantissa_s1``), with up to 14,500 gates in their cones. The datapath
keeps copies of its schedule phase for fanout, which are equal only in states
reached from reset, and that is the likely cause. Proving the datapath one
multiply-add unit at a time, or giving the check the equalities of the phase
copies, is the next step.
