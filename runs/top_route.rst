=====================================
Top clock tree, routing and ECO
=====================================

The top was taken from placement through the clock tree, routing and a timing
ECO on the widened tile (155.52 x 95.04 um), whose outline moved the slots to
164.16 x 103.68 um. Eight runs decided the flow. All figures are the top's own
reports at SS for setup and at SS and FF for hold, on extracted parasitics
after routing.

The first run routed clean once the quad pins stood back from the notch. The
router keeps the notch as an obstruction, and pins that ended on its edge gave
772 end-of-line and short markers. With 0.096 um of clearance, more than the
0.04 um end-of-line and 0.048 um corner spacing of M4 to M7, none remain.
Setup then read +4.6 ps at global route and -7.8 ps after extraction, on the
reorder banks' write data:

::

    u_collect.g_lane[1].u_buffer.input_beat[72] -> u_reorder.g_bank[5] wdata_in[44]
      launch clock 793.8 ps, capture clock 684.8 ps, three hold buffers 138 ps
      slack -16.6 ps (second run, after routing)

The tree builder had put the SRAMs on the tiles' macro tree, which reached
them about 110 ps ahead of the hub's flops, and hold repair at FF then put
buffers on the write data that setup at SS could not spare. Repair at global
route now keeps 15 ps in hand, the gap measured between global route and
extraction, and an ECO stage repairs the extracted database and routes again
only the nets of the cells it touched. The SRAM clock pins now leave the net
before the tree is built, and each SRAM gets one buffer beside the nearest
leaf that no clock gate stands behind. A first try joined the pins to the
leaf itself, and six 25 fF pins on one BUFx4 gave that leaf 296 ps of delay.

With the SRAMs on the register tree, the worst path was vtx_valid to the
enable of the input skid buffer's clock gate, whose clock arrives 190 ps
ahead of the mean arrival that the port budget counts from. The resizer had
chosen ICGx8DC, whose enable needs 107 ps of setup at SS against 60 ps for
ICGx5. The DC variants are no longer used, which closed the path.

On the tile of its final run, whose views moved the top's repair, the same
flow left 26 router markers between the reorder banks, and extraction refused
the shorts among them. The banks stand 8.92 um apart with about 145 pins on
each facing edge, and the placer had filled the 4.6 um strip left between
their halos. The router named the wires over bank 2 as the cause. The banks
now keep a halo of 6.48 um at their sides, which closes the whole gap to
cells.
That lengthened the write paths into the banks, which the ECO took back.

The table gives the runs.

====  ==============================  =========  =========  ============  ===========  ===  ========
Run   Change                          CTS (ps)   GRT (ps)   Routed (ps)   ECO (ps)     DRC  Hold (ps)
====  ==============================  =========  =========  ============  ===========  ===  ========
A     notch clearance                 -43.7      +4.6       -7.8          \-           0    +10.0
B     15 ps margin at GRT, ECO        -43.7      -6.3       -16.6         +6.6         0    +11.2
C     SRAM clocks on register tree    -91.6      -24.5      -11.3         -1.8         0    +10.5
D     no DC clock gates               +10.1      +14.7      +13.4         +22.8        0    +10.5
E     D on the final tile             -52.3      +16.5      stopped       \-           26   \-
F     bank pin halo                   -52.7      -7.5       -14.6         +5.2         0    +10.4
G     F at RTL freeze                 +0.2       +0.3       -10.6         +14.1        0    +10.6
H     bank halo on both sides         +0.1       +30.0      +22.6         +24.0        0    +10.3
I     denser M8, M9 and SRAM straps   -8.3       -23.4      stopped       \-           389  \-
J     quad pins at three steps        -97.5      -5.0       -8.8          +12.4        0    +10.1
K     J, scan-enable buffers at x4    -97.5      -5.0       -8.8          +12.4        0    +10.6
====  ==============================  =========  =========  ============  ===========  ===  ========

Run G is the same flow on the RTL at freeze, with the tile of 19 grid units
and a bounding box of 691.20 x 414.72 um. The floorplan check then found 655
row pieces inside the banks' halos, because the row cutter applies one halo
to both sides of a macro. Run H gives the banks the 6.48 um halo on both
sides, and its sign-off run is recorded in the table of runs. The top's own reports read one extracted SPEF for both corners,
whereas sign-off extracts again, one corner at a time.

Runs I to K were made after the tile's phase multiplexers became plain case
statements (commit c2018e3), which moved the tile's own clock tree by about
20 ps and so the top's repair. Run I also carries the denser supply grid of
section 12.3 of the specification. Its detailed route left 389 markers, 200
of them within 20 um of the notch corner, where all 386 quad pins stood one
pin step apart and global routing overflowed among their output buffers and
flops. Run J gives each pair of quad pins three steps, which spreads them
over about 60 um of each notch edge, and routed clean. Its clock tree came
out about 150 ps longer than run I's (the tiles' clock pins at 562 ps
instead of 412 ps), and the vertex input paths, whose budget counts from the
mean arrival, read -97.5 ps after the tree; repair at global route took them
to -5.0 ps and the ECO to +12.4 ps.

A sign-off run of the layout checks on run J failed only the slew of 31
scan-enable pins of the AHB registers, up to 5.3 ps over 320 ps behind an x2
buffer. The flow's timer checks no slew on nets held by case analysis, so
its reports had shown none. Run K raises every buffer and inverter of the
scan-enable and test-mode trees to x4 in the ECO stage, and sign-off's slack
and electrical checks then pass at +11.3 ps setup (SS) and +9.2 ps hold
(FF).
