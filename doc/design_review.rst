=====================================
Epazote-WLX design review record
=====================================

The implementation plan was reviewed before design work by reviewers who had
no part in it and who worked concrete cases through it. A second reading of
the plan added three cases (C1 to C3). Those cases were fixed in the plan or
the specification before the RTL was written. Rows L1 to L13 were found later,
by sign-off and by the layout runs, and were fixed in the RTL or the flow.
Rows L14 to L18 came from a review of both levels' first signed-off results,
and were fixed in the flow, the testbench, CI and the plan. Rows G1 to G6
came from a review of the 1.2 GHz grade's plan (specification, section 15)
by a reviewer with no part in it, who worked each case on the routed
release 1.1 layouts and on the grade's own. Rows V1 and V2 are findings of
the review of release 1.1's results. Each row has a
testbench run, a test or a sign-off item that covers it. Testbench runs are
named by their ``+test=`` plusarg.

1. Findings
===========

The table lists every finding with its failing case, severity and fix.

====  ============================================  ========  ============================================  ==============================
ID    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
R1    A 4-vertex strip has three segments and       high      One reorder slot per segment and per point,   ``lines``: strips of 1 to 20
      three quads, but the strip had one slot, so             taken at the feeder's issue stage             segments with a middle segment
      later quads overwrote it or were lost.                  (specification, section 7.2).                 fully clipped, every quad
                                                                                                            checked
R2    Counting from the first vertex to the last    high      Steady-state figure between the first and     ``workload``: prints
      quad, N items need at least 16 + 480/N                  last slot release, lanes on a 14-cycle        ``lane_segment_cycles``,
      cycles per item, and a 16-cycle lane has                interval (sections 10.1, 6)                   held by the locked goal
      no margin.
R3    An indexed line list N0 N1 R1 N2 R2 N3 put    high      Forward register one cycle after the write,   ``backpressure``: indexed line
      forwarded and cache-read vertices a cycle               in step with the registered read; a           lists with reuse and bank
      apart, 24 cycles per segment per lane.                  reference to the previous beat's entry        conflicts, bus rate asserted
                                                              uses it (section 7.1)
R4    A three-word state packet per lane costs 24   medium    Cost stated (section 7.5); 14-cycle lanes     ``workload`` (a commit every
      bus cycles per commit, 16.24 cycles per                 give the margin; the workload commits every   256 items), ``commits``
      item at one commit per 100 segments.                    256 items
R5    P0 = (0.5, 0.25, 0.5, 1), P1 = (0.5, 0.25,    medium    w culls points only; a segment is culled      ``clip``: segments crossing
      -3, -1) crosses the near plane in front of              only when clipping removes all of it          w = 0 against each plane
      the eye, yet the plan culled it for w < 0.              (sections 6.3, 6.4)
R6    A write in the first cycle after hresetn      high      The slave uses hresetn directly as a          ``fabric_reset``: write and
      rises completed OKAY and was dropped by a               synchronous reset (section 9.2)               read in the first cycle after
      slave still held by a synchroniser.                                                                   hresetn rises
R7    After an odd number of commits, hresetn       high      Four-phase request and acknowledge, held      ``core_reset`` and
      reset the commit toggle and the core took a             configuration without reset, defaults on      ``fabric_reset``: each reset
      false commit of reset values.                           rst_n, a pending commit completes after it    alone after odd and even
                                                              (sections 3.1, 9)                             commit counts and during a
                                                                                                            pending commit
R8    The feeder, clock-gated while idle at slot    high      Every clock-gate enable includes the          ``core_reset`` with the feeder
      20, missed the reset that took the reorder              domain's reset                                idle and quads held by
      buffer to 0, and the block deadlocked.                                                                quad_ready low; the four-state
                                                                                                            reset simulation
R9    A 0.5 ns rst_n pulse let a tile's credit      high      Reset stretched to 16 cycles or more; hub     ``core_reset``: pulses under
      and beat from before the reset into the                 credits reset to zero and each side returns   one cycle in mid traffic, then
      hub, over-crediting a lane.                             its credits after its own reset (7.4, 7.6)    full traffic
R10   An MX tile at y = 311.04 put its M4 track     medium    Tracks M4 to M7 at offset zero in tile and    Floorplan check in CI: every
      midway between the top's tracks and its M6              top, even row count, symmetric straps,        tile pin on a top track and
      straps off the top's straps.                            origins on the 8.64 um grid                   every strap on the top's
                                                                                                            pitch, for each orientation
R11   A 4-vertex strip at one beat a cycle left     medium    Uncontended latency is defined with an idle   ``latency``: strip vertices
      its third quad 106 cycles after its last                lane (section 10.2)                           spaced by the lane interval,
      vertex.                                                                                               prints
                                                                                                            ``segment_latency_cycles``
R12   A 24-segment strip holds the oldest slot      medium    The specification states the strip length     ``long_strips``: the stated
      for about 445 cycles, and the other slots               up to which the figure holds and the lower    lower rate
      cover too few items to keep the rate.                   rate beyond it (section 10.1)
C1    A stippled strip A-B-C-D at screen x 500,     high      Unclipped ends are projected when their w is  ``lines``: the A-B-C-D strip
      1500, 1800, 500, with the guard band ending             above zero, a segment removed by clipping     and strips with a removed
      at 1000: BC is removed, B and C never get               still advances the counter, and the advance   middle segment, against the
      screen positions, and the visible part of CD            is defined when an end has none (6.5, 6.8)    model
      must start at count 2100.
C2    A = (0, 0, 0, 0) lies inside all six planes,  high      A segment is culled when the w of either      ``clip``: the all-zero vertex
      so the segment reaches the divide with w = 0            clipped end point is not above zero, or when  and a segment from P to -P
      and produces NaN screen positions; a segment            it is one unit long or less after rounding
      from P to -P clips to the same point.                   (sections 6.4, 6.7)
C3    A second commit arrives while lane 0 is       medium    The core captures a commit only when every    ``commits``: two close commits
      backlogged and still holds the first                    lane has been sent the previous state         with every lane backlogged and
      commit's packet; the packet is then built               packet, or when only the open strip holds     a primitive between them, and
      from the second commit's values.                        its lane's packet and no point or line start  commits beside an open strip
                                                              beat waits, and each lane keeps two
                                                              configuration banks (section 7.5)
L1    The tile's input queue was one memory         medium    One register per entry, each on its own       Sign-off ``rtl`` on the tile
      written on four gated clocks, which the                 gated clock
      netlist reader of the RTL check can't map
      to flops.
L2    Synthesis merged the test-mode reset bypass   high      The bypass is an inverter and an AO22 of the  Sign-off ``crossings`` on the
      with a consensus term, so the raw rst_n                 kit, instantiated in the RTL                  top; ``core_reset`` with
      reached clock-gate enables and flops in                                                               test_mode high; the bypass
      functional mode.                                                                                      proof
L3    In shift, rst_n to the synchroniser flops'    medium    False path to their clear pins in shift,      The bypass proof, which fails
      clear pins missed removal by 103 ps at SS.              whose output the bypass blocks                with test_mode at 0; sign-off
                                                                                                            ``slack`` in shift
L4    Top scan ports reached tile scan inputs       high      Each tile chain runs inside the top chain of  Floorplan check of chains;
      across the die and missed by 189 ps in                  its port, between runs of nearby hub flops    scan shift of the routed top
      functional mode after placement.
L5    Four chains a tile would hold about 2,300     medium    Twelve chains a tile, 767 or 768 flops each   Scan shift of the routed tile
      flops each, against about 1,000 a chain.                                                              and top
L6    Mirrored SRAMs put their east pins between    medium    Mirrored SRAMs move west by their width       Sign-off ``routing`` on the top
      M5 tracks, about 1,400 router markers.                  modulo the M5 pitch
L7    Quad pins ended on the notch edge, which      medium    Notch pins stand back 0.096 um from the       Sign-off ``routing`` on the top;
      the router keeps as an obstruction, 772                 notch                                         floorplan check of pin edges
      end-of-line and short markers.
L8    The tree builder balanced the SRAMs with      high      SRAM clock pins leave the net before the      Clock tree script's insertion
      the tiles, 110 ps ahead of the hub's flops,             tree and get one buffer each beside the       delays; sign-off ``slack``
      and hold buffers on the bank write data                 nearest ungated leaf
      then missed setup by 16.6 ps.
L9    The clock gates' DC variants need 107 ps of   medium    DC variants are not used                      Sign-off ``slack`` on the top
      enable setup at SS; the skid gate fed from
      vtx_valid missed by 1.8 ps.
L10   The tile's one-hot phase multiplexers were    medium    Plain case statements, taken in order; the    Sign-off ``gatesim`` on the
      unique cases. In the top's gate-level runs              phases are one-hot from reset on              top; bench runs from a random
      the tiles run as RTL, and from a random                                                               start
      start the check stopped every run at time 0.
L11   The top dropped 3.03% of VDD and 3.21% of     high      M8 and M9 every 8.64 um, and M5 over the      Sign-off ``ir`` on the top
      VSS against its 2% share, worst at the                  SRAMs every 2.16 um
      reorder banks' supply pins.
L12   All 386 quad pins stood within 20 um of the   medium    A pair of quad pins takes three pin steps     Sign-off ``routing`` on the top;
      notch corner, where the router left 389                                                               floorplan check of pin edges
      markers.
L13   Scan-enable pins of the AHB registers were    medium    The ECO raises the scan-enable and            Sign-off ``electrical`` on the
      5.3 ps over their 320 ps slew limit; the                test-mode trees' buffers to x4                top
      flow's timer checks no slew on nets held
      by case analysis.
L14   One call of the tree builder decided the top  high      A trunk built by script from the floorplan    ``make clock-trunk`` and the
      trunk. The top's flops saw 843 to 883 ps of             (specification, section 13.1), balanced in    clock tree script of the
      insertion at SS, and a pin change moved the             the ECO on extracted wires; the tile's tree   targets; sign-off ``slack``
      tiles' clock pins from 412 to 562 ps and the            from SLVT buffers                             and ``clocks``; flat timing
      vertex input paths from -5 to -97.5 ps.
L15   The latency run printed 95 cycles, while      medium    The run sweeps every arrival phase of the     ``latency``: prints the
      strip segments spaced 15 or 29 cycles apart             lane's start points for the slowest items     maximum as
      took 96, so 95 was not the worst case.                  on an idle lane                               ``segment_latency_cycles``
L16   Six mutants survived at the top, judged       medium    An assertion that a band register holds       Sign-off ``mutants`` on the
      unobservable by reading only.                           outside its load phase, and a targeted case   top; the band hold assertion
                                                              for each other survivor
L17   CI took 27 minutes against an aim of 20.      low       The checks run in three lanes side by side    CI run time
                                                              at pinned thread counts
L18   The plan estimated about 222,000 cells, and   low       The planned size is corrected to about        Sign-off ``size`` on both
      six lanes need 356,624, because 85 binary32             357,000 cells (specification, section 11)     levels
      operations per item every 14 cycles need
      seven multiply-add units per lane.
L19   The README named release 1.0 by the tag       medium    Each release is named by its commit in the    A fresh clone's tag list, read
      ``v1.0``, and a fresh clone of the                      README and the runs record, and a tag is      against the README
      repository holds no tag.                                claimed only where a fresh clone shows it
L20   The runs table gave the top's area as a       low       The table states that the flow's share is     Table of runs, note below it
      share of its L-shaped core, but 104,739 um2             of the core's bounding box, and gives the
      at 37% is about 283,000 um2, the bounding               share of the L die for both tops
      box.
L21   The band hold assertion catches two top       low       ``make band-hold`` runs the testbench with    ``make band-hold``; CI
      mutants that survive the sign-off bench,                it, in ``make signoff`` and in CI
      but only ``tb/run.sh`` ran it, and neither
      CI nor ``make signoff`` called that.
L22   CI took 26 minutes 25 seconds on an idle      low       The top's mutants start at once, the tile's   CI run time (CI record in the
      machine against the aim of 20, the top's                sources first, and the tile is routed while   runs folder)
      mutant check 13 minutes 23 seconds of it.               the layout lane waits for them, every check
                                                              kept
S1    Compact top: the channel east of tile 0       high      None in the floorplan. The channel also has   Global route and routing of
      carries the vertex buses of tiles 0 and 3,              about 240 M3 tracks, and section 14.1 allows  the compact top (run D of the
      280 wires against about 272 free M5 and M7              at most two tiles' buses a channel            compact top's record);
      tracks.                                                                                               sign-off ``routing``
S2    Compact top: the same current through 66      high      Sign-off measured the drop on the routed      Sign-off ``ir`` on the compact
      bumps a rail instead of 90 scales the top's             compact top: 1.485% on VDD and 1.760% on      top; ``make ir-share``
      VSS drop from 1.582% to about 2.16%, over               VSS. The drop follows the local current
      its 2% share.                                           density under an unchanged bump pitch
S3    Compact top: the routing table missed the     medium    Rows for these boundaries added to section    Global route of the compact
      half column's south edge (about 860 wires,              14.4, and the corner judged from the global   top, congestion report (run D)
      one track in three) and the strips above                route
      tiles 1 and 3 (104 wires, 36% of the
      tracks).
S4    Compact top: the clock budget gave 473 ps,    medium    Section 14.6 gives the extracted arrivals of  ``make clock-trunk`` and the
      below the 504 ps floor of section 13.1's                the routed compact top, balanced by the rule  clock tree targets of the
      stage delays, against a wrong release 1.0               of section 13.1                               compact top; sign-off
      figure, with delay buffers on the later                                                               ``clocks``
      side.
S5    Compact top: the SRAM origins were given by   medium    Section 14.2 gives each SRAM's origin,        Floorplan check of the compact
      reference to figures that section 12.2 does             orientation and keep-out in grid units from   top: keep-outs and
      not state, and the hub was said to have 14              the corner, and the count is 8                orientation, in CI
      SRAMs.
S6    Compact top: the least-box derivation said    low       Section 14.1 derives the box from the tile    Sign-off goal
      one grid unit is the only channel width on              rules, abutment included, the buses a         ``die_area_um2``; floorplan
      the grid, but abutting tiles are on it too.             channel can take and the grid of the corner   check ``outline``
S7    Compact top: the farthest tile pin lies 237   low       Corrected in section 14.2                     Placed compact top, tile 5's
      um from the inside corner (tile 5's vertex                                                            pins
      bus), not 226 um.
G1    Grade, SRAM reads at 833 ps. The kit's 218    low       None for the reads. Section 15.2 gives the    scripts/review/grade_top.tcl:
      ps clock-to-output times at 239.8 ps with               write setup as timed, 50 ps, so 756 ps at     build/review/compact_slow.log
      the 10% derate. The slowest read,                       833 ps, and states that the SRAMs' clock      and compact_1200_slow.log;
      vertex-cache bank 1 rd_out[28] to                       pins lie up to 44.8 ps after the mean of the  sign-off ``slack`` on
      u_broadcast.bus_inverted[28], keeps +224.0              hub's flops at SS (release 1.1 layout).       wlx_top_compact_1200
      ps at SS on the routed release 1.1 compact
      top retimed at 833 ps (reorder banks +339.7
      ps), and +245.0 ps on wlx_top_compact_1200.
      Its SRAM's clock arrives 34.7 ps after the
      capturing flop's, common path credited,
      which the 566 ps of section 15.2 leaves out.
      Writes keep +20.6 ps; their setup is timed
      at 50 ps, without the derate.
G2    Grade, vertex and quad ports at 833 ps,       low       None in the plan. Section 15.2 names the      scripts/review/grade_top.tcl:
      release 1.1 compact top at SS. Worst vertex             paths as timed: the vertex beat's wire to     build/review/compact_slow.log,
      path: vtx_data[41] through nine buffers to              the hub's beat registers, and quad_ready      compact_889_slow.log and
      the hub's beat register                                 into the skid gate's enable, which came       compact_1200_slow.log;
      u_feeder.u_input.main_beat[41], +31.4 ps,               within 4.6 ps of failing on the released      sign-off ``slack`` on
      not a short cone at the vertex slot;                    layout, and counts the clock's derate in the  wlx_top_compact_1200
      vtx_ready +129.4 ps. Worst quad path:                   port budgets.
      quad_ready to the enable of the skid
      buffer's clock gate u_reorder.u_skid_gate,
      +4.6 ps, not a register beside the notch;
      quad_valid and quad_data +99.0 ps. Each lies
      56.0 ps under its figure at 889 ps. The
      input delay counts from the reference flop's
      late arrival, 486.6 ps, and the capture from
      an early one, 419.3 ps, 67.3 ps that the 406
      and 451 ps of section 15.2 do not show. On
      wlx_top_compact_1200: +46.8 ps (vtx_valid to
      the input skid gate), +176.3, +40.2 and
      +111.7 ps.
G3    Grade, rst_n and crossings at 833 ps. rst_n   medium    Section 15.2 adds rst_n to quad_valid, one    scripts/review/grade_top.tcl:
      drops vtx_ready and quad_valid through the              core period less 355 ps (534 and 478 ps),     build/review/compact_slow.log
      asynchronous clear of the port synchroniser             and section 15.1 counts its miss. The top's   and compact_1200_slow.log,
      u_reset.u_port_sync, an arc that the timer              constraints turn on the timer's preset and    lines 'clear arcs timed';
      leaves out unless told, so the flow and the             clear arcs (sta_preset_clear_arcs_enabled),   sign-off ``slack`` on
      retime of section 15.1 find no path from                so that repair, the retime and sign-off time  wlx_top_compact_1200 once the
      rst_n to either port; sign-off was not run              both drops; only the reset synchronisers'     constraints time the arcs
      on it. With the clear arcs timed on the                 flops have such arcs. The crossings' bounds
      release 1.1 compact top at SS, rst_n to                 stand.
      vtx_ready takes 398.8 of 433 ps (+34.2 ps)
      and rst_n to quad_valid 480.9 of 478 ps, 833
      less 355: -2.9 ps, against +53.1 ps at 889
      ps. Section 15.2 gives no budget for the
      quad_valid drop. wlx_top_compact_1200 reads
      +122.4 and +51.4 ps. The crossings, bounded
      by 833 ps, keep +623.4 ps (hclk to clk) and
      +612.4 ps (clk to hclk), and +593.4 and
      +577.3 ps on the grade.
G4    Grade, hold at FF with more SLVT. Hold does   none      None. The worst hold paths are port inputs    scripts/review/grade_tile.tcl,
      not move with the period: the release 1.1               and scan paths into SI, and the swap leaves   grade_top.tcl and
      tile reads +5.4 ps at FF at 889 and at 833              them as they were. The grade's tile ends at   grade_flat.tcl:
      ps. With every RVT and LVT logic cell of the            +5.9 ps, under its 10 ps repair target, as    build/review/tile_fast.log,
      failing setup paths made SLVT in the timer              the released tile ends at +5.4 ps; both       tile_889_fast.log,
      (24,106 in the tile, 2,234 in the top),                 pass.                                         tile_1200_fast.log,
      1,096 tile and 395 top endpoints lose hold                                                            compact_fast.log,
      slack, at most 13.8 ps, and none of them                                                              compact_1200_fast.log,
      ends under +17.5 ps; the worst stays +5.4 ps                                                          flat_fast.log and
      in the tile, +12.9 ps in the top and +7.6 ps                                                          flat_1200_fast.log; the flat
      flat inside a tile. The grade's layouts read                                                          timing target at FF; sign-off
      +5.9 ps (wlx_tile_1200), +11.5 ps                                                                     ``slack``
      (wlx_top_compact_1200) and +5.9 ps flat
      inside a tile at FF.
G5    Grade, clock skew. Section 15.3 keeps the     medium    Section 15.3 drops the 30 ps limit and keeps  scripts/review/grade_flat.tcl:
      top's flops, the tiles' flops included,                 the balance rule of section 13.1: the tiles'  build/review/flat_slow.log,
      within 30 ps at SS and FF, against 22.5 and             flop mean within half a delay buffer of the   flat_fast.log,
      19.1 ps in release 1.1, but those are the               hub's (-5.0 ps at SS, +2.2 ps at FF on the    flat_1200_slow.log and
      hub's 6,329 flops alone. Timed flat with all            grade), with paths between tile and hub       flat_1200_fast.log;
      54,954 tile flops, release 1.1 spans 434.9              judged by flat timing at SS and FF. A limit   ``make clock-trunk`` and the
      to 477.9 ps at SS (43.0 ps) and 283.9 to                that stays needs a check, and 50 ps at SS     clock tree targets of
      321.1 ps at FF (37.1 ps).                               and 40 ps at FF over every flop, timed flat,  wlx_top_compact_1200, which
      wlx_top_compact_1200 spans 44.9 and 36.7 ps,            would hold on both layouts.                   see the hub's flops and the
      and its hub's flops alone 31.2 ps at SS.                                                              tiles' mean only
      Each tile's own tree spans 29.0 ps at SS, so
      the limit cannot be met. Paths between tile
      and hub keep at least +110.6 ps of setup at
      SS and +44.7 ps of hold at FF on the grade.
G6    Grade, SLVT with every cell of every path     low       Section 15.4 states that the repair picks     scripts/review/grade_tile.tcl
      failing at 833 ps in SLVT. On the release               cells by need, with sizing, because Vt alone  and grade_top.tcl:
      1.1 tile the failing paths hold 25,372 logic            neither fits the ceiling nor closes the       build/review/tile_slow.log,
      cells, 43.0% of its 58,976 cells, and 3,792             tile. The grade's layouts hold 4.1% SLVT in   tile_1200_slow.log,
      registers. All that logic in SLVT gives                 wlx_tile_1200 (2,420 of 59,128) and 15.8% in  compact_slow.log and
      25,821 SLVT cells, 43.8%, over the 35%                  wlx_top_compact_1200 (5,636 of 35,739), as    compact_1200_slow.log; the Vt
      ceiling (50.2% with the registers), and                 the plan expects.                             mix target on both grade
      still leaves -11.1 ps at 4 endpoints. The                                                             levels (``make targets``)
      compact top's 2,952 logic cells give 17.3%
      (18.5% with registers) and close at +4.1 ps.
      Section 15.4's repair that 'swaps only the
      cells on the failing paths' breaks the
      tile's ceiling taken as written.
V1    The tops' Vt swap kept every cell on a path   medium    The cause is the parasitics: the flow timed   ``scripts/plan/timing_gap.tcl``
      to or from a port, tile or SRAM (27,820 of              the router's own extraction, which read       and ``timing_gap.py`` against
      44,354 on the 1.0 top), because sign-off                single paths up to 14.2 ps better than        sign-off's endpoint tables
      read such paths up to 27 ps worse than the              sign-off's. On the same parasitics the        (``flow_timing_gap.rst``);
      flow. At 833 ps that gap decides closure.               timers agree within 0.6 ps into and out of    sign-off ``slack`` on
                                                              tiles and SRAMs. The grade's swap and final   wlx_top_compact_1200 at +4.8
                                                              parasitics use sign-off's extraction, and     ps against the flow's +5.0 ps;
                                                              its swap frees the tile and SRAM path cells   the flat timing target at SS
                                                              (5.0% SLVT, 40.92 uW, against 15.8% and
                                                              81.89 uW). Port path cells stay, because
                                                              flat timing counts port budgets from another
                                                              register. The release grade keeps its rule.
V2    The target scripts printed the compact top    low       The Vt mix, utilization and leakage scripts   ``make targets`` and
      as ``wlx_top``, its design, so in a log that            take the level's name from the Makefile and   ``make leakage`` on all five
      holds both tops its Vt mix and leakage lines            print it (``wlx_top_compact``,                levels; the grade's Vt mix
      could not be told from the release 1.0                  ``wlx_top_compact_1200``); the faults of the  fault, which expects
      top's.                                                  Vt mix script expect that name                ``FAIL  wlx_top_compact_1200``
====  ============================================  ========  ============================================  ==============================

The reviewers also checked, and found consistent, the result bandwidth into
the six banks, the SRAM sizes and pin edges, the outline arithmetic, the port
budgets after uncertainty, the SRAM clock-to-output with its derate, the tile
boundary budget for about 350 um of wire, the pin counts against the edge
lengths, the IR drop split and the layer plan.

2. Status
=========

On commit df0f1a6, with the two RTL changes made since freeze, every
testbench run named above passes, ``latency`` (R11, L15) with 96 cycles
against 96 over every phase of the lane interval. The floorplan check (R10)
passes every tile pin and strap on the top's tracks and pattern in every
orientation. C1 to C3 were settled in the specification and the model before
the RTL was written, and their runs pass. The four-state reset simulation
(R8) passes on the top's RTL. The sign-off items and tests named for L1 to
L18 pass in the whole sign-off runs of both levels from one clean checkout
of that commit, rows 25 and 26 of the table of runs, which both end
``SIGNOFF PASS``, and in ``make targets`` and ``make clock-trunk`` on the
same layout. The fault of the IR share script, which failed row 24, reads
fixed inputs and passes. Under L16, all six survivors still survive in
sign-off's count. The band hold assertion catches two of them (7 and 12) in
the project's own runs, but sign-off's bench check refuses a bench that binds
into the design. CI passed all 14 checks in three lanes on commit c06a368 (48
minutes at the lowest priority beside a whole sign-off run; the time on an
idle machine is not measured).

On commit b89233f, one ``make signoff`` from a new checkout with an empty
build folder passed the whole sign-off of the tile, the release 1.0 top and
the compact top, rows 32 to 34 of the table of runs, and every target
script after them, ``make band-hold`` (L21) among them. The items named for
S1 to S7 pass there: the compact top's ``routing`` with no marker (S1), its
``ir`` at 1.485% on VDD and 1.760% on VSS and ``make ir-share`` (S2), its
``clocks`` and ``make clock-trunk`` (S4), and its goal ``die_area_um2`` at
214,991 um2 against at most 214,991 (S6); S3 and S7 rest on run D of the
compact top's record, whose figures the build repeats. A fresh clone's tag
list holds no tag, and the README names each release by its commit (L19).
The table of runs states the share's measure for both tops (L20). CI passed
all 17 checks of that commit in a fresh clone in 8 minutes 27 seconds on an
otherwise idle machine (L22), with the compact top's early and floorplan
checks and the floorplan check of S5 among them.

On commit b971344, one ``make signoff`` from a new checkout with an empty
build folder passed the whole sign-off of all five levels, rows 50 to 54 of
the table of runs, and every target script after them. The items named for
G1 to G6 and V1 pass there: the grade's compact top's ``slack`` at +5.0 ps
of setup with the reset drop to ``quad_valid`` timed at +93.4 ps (G1 to G3,
V1), flat timing at SS and FF (+5.0 and +5.9 ps; G4, G5), ``make
clock-trunk`` and the clock tree targets (G5), and the Vt mix target at
4.1% and 5.1% SLVT (G6). ``make targets`` prints each level's name (V2).


On commit 5d70a36, release 1.2, the whole sign-off with the release bars
passed at all five levels, rows 55 to 59 of the table of runs, with the same
slacks as rows 50 to 54.
