=====================================
Equivalence of the tile
=====================================

The check proves a tile netlist against its RTL, with scan held off and the
scan ports left out. From the lane's first rework to the RTL at freeze the
whole-tile job ended without an answer (exit 2) once its search time was
spent, and it stood as open in CI. Since the phase multiplexers became plain
case statements it proves (section 4). Only exit code 0 counts as a pass.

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

4. Jobs after the plain case statements
=======================================

Commit c2018e3 made the tile's eight one-hot phase multiplexers plain case
statements instead of unique cases, which changed the RTL that the check
reads and the synthesis netlist. On that RTL every job proves. The table
gives the jobs, on 8 threads with the machine shared with sign-off runs.

=========================================================  ====  ==================================
Job                                                        Exit  Time, result
=========================================================  ====  ==================================
Whole tile, placed netlist (CI job, clone of 614b64b)      0     35 s, equivalent
Layout: routed against synthesis netlist                   0     5 s
Cells: replaced flip-flop cells                            0     2 s
Unit outside the datapath                                  0     142 s
Units datapath rest and screen                             0     26 s and 19 s
Units 1, 3, 4 and 6 (multiply-adds)                        0     20 to 25 s each
Units 0, 2 and 5 (multiply-adds)                           0     21 to 22 s each
=========================================================  ====  ==================================

The routed tile of this pass is therefore proved against its RTL through its
synthesis netlist, unit by unit (``make equivalence-routed``, 9 min 49 s in
all), and the placed tile as a whole in CI. Why the unique cases kept the
multiply-add units undecided was not analysed. The limits stated above still
hold: glitches on the clock tree are left to the timer, and the split of word
registers into paired bits is done by text.
