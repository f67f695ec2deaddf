=====================================
Equivalence of the tile
=====================================

The check proves a tile netlist against its RTL, with scan held off and the
scan ports left out. On every RTL since the lane's first rework the whole-tile
job ends without an answer (exit 2) once its search time is spent, so it
stands as open in CI. Only exit code 0 counts as a pass.

1. Earlier jobs
===============

The table gives the jobs that were run on the netlist of commit 9e4790c and on
parts of it.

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

The check named the input queue's registers as suspects, but the queue proves
on its own in a second. The undecided points were stage-one registers of the
multiply-add units (``product_infinite_s1``, ``any_nan_s1``,
``addend_mantissa_s1``), with up to 14,500 gates in their cones. The datapath
keeps copies of its schedule phase for fanout, which are equal only in states
reached from reset, and that was taken as the likely cause.

2. Method
=========

The routed netlist is proved in two steps. The layout job compares it with
the synthesis netlist register by register, since scan insertion, placement,
the clock tree and repair keep every register under its name. The RTL jobs
then compare the synthesis netlist with the RTL. Together they cover the
routed netlist, and every job must end with exit 0.

The search of a free job has to find how the registers of the two designs
relate, and on the tile it finds none in 15 to 18 minutes. The hook therefore
pairs registers by name (``-pair``): each paired bit becomes a black box in
the reference, in the synthesis stages that guide the search and in the
netlist. The checker compares the pins of a box in every cycle, so the data
of a paired register is proved cycle by cycle, and an x of the RTL stays a
don't-care, which the checker's own paired mode does not allow. A cell job
proves each flip-flop cell that was replaced against its replacement (scan
mux, plain flip-flop and output inverter).

With all registers paired the whole tile still leaves points undecided, so
the RTL is proved unit by unit (``-unit``). A unit job compares the data of
the paired registers that its pattern names and ties the data of the others
low in both designs. Every paired register must match exactly one unit, and
the hook stops otherwise. One x of the RTL has one value for all its
readers, so a unit must hold every register that reads it: each operand
select of a multiply-add feeds only its own unit, the span select of the
screen unit only ``u_screen``, and the one x constant only
``u_sequencer.first_pending``. The table lists the units.

==========  ==========================================  ==========
Unit        Registers                                    Bits
==========  ==========================================  ==========
0 to 6      ``u_datapath.units[N]`` (one multiply-add)   443 each
Screen      ``u_datapath.u_screen``                      362
Datapath    the rest of ``u_datapath``                   4,031
Outside     queue, sequencer, banks, result, inputs      1,713
==========  ==========================================  ==========

3. Jobs on the current netlists
===============================

The table gives the jobs run on the tile netlists of commit d16da61, before
the latency change of the tile's result packer, on 4 threads, each with a wall
budget of at most 1,100 s. The machine was shared with layout and sign-off
runs during these jobs, and up to five jobs ran side by side.

=========================================================  ====  ==================================
Job                                                        Exit  Time, result
=========================================================  ====  ==================================
Whole tile, routed netlist, replace mode (CI job)          2     985 s, no relation found
Stage-one registers paired, reset mode, routed netlist     2     100 s, control rule (clock tree)
Same, control rule off                                     2     1,096 s, 4,354 points open
All registers paired, reset mode, enables not paired       2     933 s, no relation found
All registers and clock gates paired                       2     41 s, several clocks
All registers paired, replace mode                         2     968 s, 5,510 points open
All registers paired, reset mode, 3 reset cycles           2     1,081 s, budget spent
Layout: routed against synthesis netlist                   0     5 to 9 s
Cells: replaced flip-flop cells                            0     1 to 3 s
Unit outside the datapath                                  0     154 s
Unit datapath rest                                         0     20 s
Unit screen                                                0     22 s
Units 1, 3, 4 and 6 (multiply-adds)                        0     23 to 24 s each
Unit 0 (multiply-add)                                      2     600 s budget, 117 points open
Unit 2 (multiply-add)                                      2     828 s, 1 point open
Unit 5 (multiply-add)                                      2     824 s, 19 points open
Hook with all ten units, 60 s budget each                  2     128 s, stops at the first unit
Routed netlist with one AND2 made an OR2                   1     42 s (layout job 6 s)
=========================================================  ====  ==================================

The routed netlist is proved equal to the synthesis netlist register by
register, with ``scan_en`` held low, and the doctored copy fails in the
layout job, which names the changed gate. The checker's own report lines are
kept with the tools.

4. Open points
==============

The routed tile is not yet proved against its RTL as a whole. Proved are
the layout (routed against synthesis netlist), the replaced cells, and seven
of the ten units: everything outside the datapath, the screen unit, the rest
of the datapath and multiply-adds 1, 3, 4 and 6. Units 0, 2 and 5 end
without an answer, and no difference was found in any of them.

In unit 0 the checker finds no difference, but 117 points stay undecided:
the result bits ``y[23]`` to ``y[28]`` (about 4,100 gates over 97 inputs and
registers each) and the operand bits ``multiplicand_s1`` (about 2,200 gates
over 165). In unit 2 one point stays open, ``product_infinite_s1`` (7,736
gates over 453 inputs and registers). In unit 5 19 points of stage two stay
open (``addend_term_s2``, ``addend_sticky_s2``, ``base_exponent_s2``, about
820 gates over 50 each). The same cones prove in 24 s in units 1, 3, 4 and
6, so the synthesis of these units differs, and a longer budget or a split
of the unit is the next step.

Not checked: glitches on the clock tree in the layout job, which leaves them
to the timer, and the split of word registers into paired bits, which the hook
does by text. The units have not been run on the netlists of the latency
change, whose result packer and credit logic changed. The unit jobs ran from a
copy of the hook that skips the check that the units cover every register, so
that they could run side by side. The hook with all ten units was run only
with a budget of 60 s, under which the first unit (154 s alone) stops it.