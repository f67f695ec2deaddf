=====================================
Epazote-WLX interface description
=====================================

Epazote-WLX takes clip-space vertices on a valid/ready port, returns one
384-bit quad per visible segment or point on a second valid/ready port in the
order the primitives arrived, and holds its configuration in AHB-Lite
registers on a separate fabric clock. This document gives what is seen at the
ports and registers of both hardened levels. The specification gives the
arithmetic and the internal rules.

1. Ports
========

1.1 Top ports
-------------

``wlx_top`` has the ports below. The ``LANES`` parameter sets the scan port
width, ``SCAN_CHAINS`` = 12 x ``LANES`` + 8, which is 80 for six lanes.

=======================  =====  =====  ========  ============================================
Port                     Dir    Width  Clock     Function
=======================  =====  =====  ========  ============================================
``clk``                  in     1      \-        core clock
``rst_n``                in     1      \-        core reset, active low
``vtx_valid``            in     1      ``clk``   vertex beat valid
``vtx_ready``            out    1      ``clk``   vertex beat accepted when high with valid
``vtx_data``             in     160    ``clk``   vertex beat (section 2)
``quad_valid``           out    1      ``clk``   quad valid
``quad_ready``           in     1      ``clk``   quad taken when high with valid
``quad_data``            out    384    ``clk``   quad (specification, section 6.10)
``hclk``                 in     1      \-        fabric clock
``hresetn``              in     1      \-        fabric reset, active low
``ahb_hsel``             in     1      ``hclk``  slave select
``ahb_haddr``            in     8      ``hclk``  byte address
``ahb_htrans``           in     2      ``hclk``  transfer type
``ahb_hwrite``           in     1      ``hclk``  write
``ahb_hsize``            in     3      ``hclk``  transfer size
``ahb_hwdata``           in     32     ``hclk``  write data
``ahb_hready``           in     1      ``hclk``  previous transfer complete
``ahb_hreadyout``        out    1      ``hclk``  slave ready
``ahb_hresp``            out    1      ``hclk``  error response
``ahb_hrdata``           out    32     ``hclk``  read data
``scan_en``              in     1      \-        scan shift enable
``test_mode``            in     1      \-        bypasses the reset synchronisers
``scan_in``              in     SC     \-        scan chain inputs
``scan_out``             out    SC     \-        scan chain outputs
=======================  =====  =====  ========  ============================================

A beat is transferred on a rising ``clk`` edge at which valid and ready are
both high. Every ready is driven from a flop, and an incoming ready feeds only
a skid buffer. Valid, once high, stays high with its data unchanged until the
beat is taken, and the block keeps this rule on ``quad_*``. ``vtx_ready`` may
fall without a transfer.

1.2 Tile ports
--------------

``wlx_tile`` has the ports below. Every input is captured by a flop near its
pin and every output leaves from a flop.

==================  =====  =====  ==================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================
``clk``             in     1      core clock
``rst_n``           in     1      synchronous reset from the top, active low
``vin_valid``       in     1      bus word for this lane
``vin_data``        in     138    bus word (section 3)
``vin_credit``      out    1      one pulse per input queue entry freed
``res_valid``       out    1      result beat valid
``res_data``        out    64     result beat data
``res_slot``        out    7      reorder slot of the beat
``res_beat``        out    3      beat index 0 to 5
``res_cull``        out    1      the item is culled and has no quad
``res_credit``      in     1      one pulse per hub beat buffer entry freed
``scan_en``         in     1      scan shift enable
``scan_in``         in     12     scan chain inputs
``scan_out``        out    12     scan chain outputs
==================  =====  =====  ==================================================

The tile has no ready signals. It sends a bus word to a lane only while the
hub holds a credit for that lane's input queue, and a lane sends a result beat
only while it holds a credit for its hub beat buffer (specification, section 7.6).

2. Vertex beat
==============

A vertex beat carries a position and a 32-bit primitive header.

================  ===========  ==================================================
Bits              Field        Meaning
================  ===========  ==================================================
[31:0]            ``x``        clip-space x, binary32
[63:32]           ``y``        clip-space y, binary32
[95:64]           ``z``        clip-space z, binary32
[127:96]          ``w``        clip-space w, binary32
[129:128]         ``kind``     0 point, 1 line start, 2 line continue, 3 ignored
[130]             ``ref``      0: the position is new and is written to the cache
                               at ``index``; 1: the position is read from the
                               cache at ``index`` and bits [127:0] are ignored
[139:131]         ``index``    vertex cache entry, bank ``index[0]``
[159:140]         reserved     ignored
================  ===========  ==================================================

A point beat is one point. A line start beat opens a new strip and closes the
previous one. A line continue beat completes a segment from the strip's
previous vertex to this one. An independent segment is a strip of one
segment, a start beat followed by one continue beat. A continue beat with no
open strip (after a point, after a reset, or as the first beat) and a beat of
kind 3 are accepted and have no effect, except that a kind-3 or orphan beat
with ``ref`` = 0 still writes the cache.

A reference reads the position that the latest earlier beat wrote at that
index. A reference to an entry not written since the core reset gives an
undefined position, and the testbench never makes one.

3. Bus word
===========

The hub sends each lane a stream of 138-bit bus words, in the order of the
vertex beats they come from.

=============  =========  =========================================================
Bits           Field      Meaning
=============  =========  =========================================================
[127:0]        ``data``   position (as the vertex beat), or configuration bits
[134:128]      ``slot``   reorder slot of the item that this word completes, 0 in
                          start vertices and state words
[137:135]      ``kind``   0 line start vertex, 1 segment end vertex, 2 point,
                          3, 4 and 5 state words 0, 1 and 2, 6 and 7 unused
=============  =========  =========================================================

A state packet is three words, kinds 3, 4 and 5, always in that order and
next to each other in one lane's stream. Its fields are:

======  =========  ===================================================
Word    Bits       Field
======  =========  ===================================================
0       [31:0]     ``vp_scale_x``
0       [63:32]    ``vp_scale_y``
0       [95:64]    ``vp_scale_z``
0       [127:96]   ``vp_offset_x``
1       [31:0]     ``vp_offset_y``
1       [63:32]    ``vp_offset_z``
1       [95:64]    ``guard_x``
1       [127:96]   ``guard_y``
2       [31:0]     ``line_width``
2       [63:32]    ``point_size``
2       [79:64]    ``stipple_pattern``
2       [87:80]    ``stipple_repeat``
2       [88]       ``stipple_enable``
2       [89]       ``aa_enable``
2       [91:90]    ``cap_mode``
2       [127:92]   zero
======  =========  ===================================================

4. Result beats
===============

A lane returns each item as six beats or as one cull beat. Beat ``k`` carries
``quad[64k+63:64k]`` with ``res_beat`` = k, and is written into reorder bank
``k``. The beats of one item leave in the order 0 to 5. A culled item sends
one beat with ``res_beat`` = 0, ``res_cull`` = 1 and zero data. Every beat
carries the item's slot.

5. Registers
============

The AHB-Lite slave holds the configuration on ``hclk``. Registers are 32 bits
wide at word addresses. Only word transfers (``ahb_hsize`` = 2) to a listed
address are accepted. A transfer that breaks these rules, a write to a
read-only register, and a write of ``COMMIT`` with bit 0 set while a commit is
pending get an ERROR response and change nothing. IDLE and BUSY transfers get
an OKAY response with no wait state. A write of ``COMMIT`` with bit 0 clear
does nothing and gets OKAY. A write of ``COMMIT`` takes one wait state,
because its response depends on its write data, and a refused one then gets
the two-cycle ERROR response. The table lists every register.

=======  ================  ======  ==============  ============================================
Offset   Name              Access  Reset           Fields
=======  ================  ======  ==============  ============================================
0x00     ``CTRL``          RW      0x0000_0000     [0] ``aa_enable``, [2:1] ``cap_mode``,
                                                   [3] ``stipple_enable``
0x04     ``LINE_WIDTH``    RW      0x3F80_0000     ``line_width``, binary32 pixels
0x08     ``POINT_SIZE``    RW      0x3F80_0000     ``point_size``, binary32 pixels
0x0C     ``STIPPLE``       RW      0x0000_FFFF     [15:0] ``stipple_pattern``,
                                                   [23:16] ``stipple_repeat``
0x10     ``VP_SCALE_X``    RW      0x3F80_0000     binary32
0x14     ``VP_SCALE_Y``    RW      0x3F80_0000     binary32
0x18     ``VP_SCALE_Z``    RW      0x3F80_0000     binary32
0x1C     ``VP_OFFSET_X``   RW      0x0000_0000     binary32
0x20     ``VP_OFFSET_Y``   RW      0x0000_0000     binary32
0x24     ``VP_OFFSET_Z``   RW      0x0000_0000     binary32
0x28     ``GUARD_X``       RW      0x3F80_0000     binary32 guard-band factor in x
0x2C     ``GUARD_Y``       RW      0x3F80_0000     binary32 guard-band factor in y
0x30     ``COMMIT``        WO      \-              write with bit 0 set to commit
0x34     ``STATUS``        RO      \-              [0] commit pending, [1] core in reset
0x38     ``ID``            RO      0x574C_5801     block identifier
=======  ================  ======  ==============  ============================================

Unused register bits read as zero and are ignored on writes. A read of
``COMMIT`` gives an ERROR response. ``cap_mode`` is 0 for butt, 1 for square
and 2 for round caps, and 3 acts as 0.

5.1 Commit
----------

A write of ``COMMIT`` with bit 0 set copies registers 0x00 to 0x2C into the
held configuration and raises the commit request. The held configuration does
not change again until the request has been acknowledged and has fallen, and
it has no reset. The core captures the held configuration as its committed
configuration once it is out of reset and every lane has been sent the state
packet of the previous commit, or only the open strip's lane still holds it
and no point or line start beat waits in the feeder (specification, section
7.5). ``STATUS[0]`` is high from the commit write until the handshake has
completed on the ``hclk`` side. A
register written while a commit is pending changes the register and takes
effect at the next commit.

A primitive is expanded with the committed configuration that was current
when its first vertex was accepted. A strip keeps that configuration for all
its segments.

After a core reset the committed configuration equals the register reset
values of the table above.

6. Where requests meet
======================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, no quad and no register value depends on
it.

===================================  =================================================================
Requests                             Outcome
===================================  =================================================================
Cache write and a later reference    The reference reads the data of the latest earlier beat that
to one entry                         wrote the entry, also when it is the previous beat (forward
                                     register).
Cache write to an entry that a       The writing beat waits at the input until the descriptor has
queued descriptor names              been sent. ``vtx_ready`` may fall meanwhile.
Write and read of one cache bank     One waits a cycle. The order is free.
in one cycle
Result beats of several lanes for    One per cycle, by round robin among the lanes. The order is free.
one reorder bank
Last beat of a slot and its release  The slot is released at the earliest in the cycle in which its
                                     last beat is written, when that beat is alone in asking for
                                     bank 5 and beat 4 was written in the cycle before.
Lane choice with equal free space    Round robin from the lane after the previous choice. The order is
                                     free.
State packet and an item in flight   The packet waits at the head of the lane's input queue.
that uses the bank it would fill
Register write during a pending      The register changes at once. The held configuration keeps the
commit                               values of the pending commit, and the new value takes effect at
                                     the next commit.
Commit write during a pending        ERROR response, nothing changes.
commit
Commit during a core reset           The commit stays pending (``STATUS[0]`` high) and completes once
                                     the core has left reset.
Commit before every lane has its     The core captures the new commit once every lane has been sent the
previous state packet                previous packet, or once only the open strip holds its lane's packet
                                     and no point or line start beat waits in the feeder. The held
                                     packet then carries the new configuration. ``STATUS[0]`` stays high
                                     meanwhile, and a commit with no vertex traffic completes by itself.
Commit raised just before            The commit may complete or be lost. ``STATUS[0]`` reads 0 after
``hresetn``                          the fabric reset either way.
Back-to-back AHB transfers           Each takes effect in order with no wait state, except a write of
                                     ``COMMIT``, which takes one. A read right after a write to the same
                                     register returns the written value.
``quad_ready`` low with all slots    The oldest quad is held on ``quad_data``. ``vtx_ready`` falls once the
in use                               beat at the issue stage waits for a slot and the input register and
                                     its skid entry are full.
===================================  =================================================================

7. Ports in reset
=================

The table gives what each port does while its domain is in reset and in the
first cycle after. The specification, section 9, gives the rest.

===================  ===========================================================================
Port                 In reset and after
===================  ===========================================================================
``vtx_ready``        Low from the moment ``rst_n`` falls until the core reset has ended. A beat
                     offered in the first cycle in which it is high again is accepted.
``quad_valid``       Low from the moment ``rst_n`` falls. Quads in flight are lost.
``ahb_hreadyout``    High from the first ``hclk`` edge at which ``hresetn`` is low, with no transfer
                     accepted. A transfer whose address phase is in the first cycle after
                     ``hresetn`` rises is accepted.
``STATUS[1]``        High while the core is in reset, seen on ``hclk`` after synchronisation.
===================  ===========================================================================
