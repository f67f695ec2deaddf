=====================================
Epazote-WLX specification
=====================================

Epazote-WLX expands wide lines and point sprites into screen-space quads for
the attribute-setup unit of a GPU geometry engine. One block serves one
graphics cluster. It takes vertices in clip space, clips each line segment
against six guard-band planes, divides by w, applies the viewport transform,
and emits one 384-bit quad per visible segment or point in the order in which
the primitives arrived.

The block is hardened on ASAP7 as one top partition, ``wlx_top``, which holds
``LANES`` copies of one lane tile, ``wlx_tile``. ``LANES`` is 8 by plan and may
be set from 6 to 8 (section 11).

1. Levels, clocks and modes
===========================

1.1 Levels
----------

The design has two hardened levels.

=============  ==========================================================
Level          Contents
=============  ==========================================================
``wlx_top``    AHB-Lite slave, configuration crossing, feeder with vertex
               cache, vertex broadcast, result collection, reorder buffer,
               reset synchroniser, ``LANES`` tiles
``wlx_tile``   one lane: input queue, clip, transform, expand, stipple,
               result packer
=============  ==========================================================

1.2 Clocks and resets
---------------------

The table lists every clock and reset.

===========  ========  ===========================================================
Port         Period    Use
===========  ========  ===========================================================
``clk``      889 ps    core clock, feeder, lanes, reorder buffer
``hclk``     2.5 ns    AHB-Lite fabric clock, asynchronous to ``clk``, may stop
                       between transfers; the core runs on without it
``rst_n``    \-        core reset, active low, asserted asynchronously, released
                       through a synchroniser and stretched (section 9)
``hresetn``  \-        fabric reset, active low, released on an ``hclk`` edge as
                       AHB-Lite requires, used as a synchronous reset
===========  ========  ===========================================================

1.3 Modes
---------

Two modes are timed.

=========  ===================================================================
Mode       Conditions
=========  ===================================================================
``func``   ``scan_en`` = 0, ``test_mode`` = 0, ``clk`` at 889 ps, ``hclk`` at
           2.5 ns
``shift``  ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns
=========  ===================================================================

Both modes are timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation, 27 ps setup and 8 ps hold uncertainty.

2. Ports
========

The ports of both levels, the vertex beat, the bus word, the result beats and
the registers are given in the interface description, sections 1 to 5, with
the outcome wherever two requests meet on one address or resource.

3. Registers
============

The register map and the commit rules are given in the interface
description, section 5.

4. Number formats
=================

All arithmetic is IEEE 754 binary32 with the rules below, which replace the
standard's wherever they differ.

- A denormal operand is read as a zero of the same sign.
- A result is rounded to 24 significant bits, to nearest with ties to even,
  as if the exponent range were unbounded. A rounded magnitude of 2^128 or
  more becomes an infinity of the result's sign. A rounded magnitude below
  2^-126 becomes a zero of the result's sign.
- Every NaN result is the quiet NaN 0x7FC0_0000.

Screen x and y are signed 16.8 fixed point, 24-bit two's complement, in
units of 1/256 pixel. Screen z is 24-bit unsigned normalised (unorm), and
texture coordinates are 16-bit unorm.

5. Arithmetic operations
========================

The lane uses the operations of this section and no others. The reference
model and the RTL give the same bits for every input.

5.1 Fused multiply-add
----------------------

``fma(a, b, c)`` is a x b + c with one rounding.

1. Denormal operands are read as zeros.
2. If any operand is a NaN, or a x b is an infinity times a zero, or a x b and
   c are infinities of opposite sign, the result is the quiet NaN.
3. Otherwise, if a x b or c is infinite, the result is that infinity.
4. Otherwise the exact value v = a x b + c is formed. If v is zero, the result
   is -0 when a x b and c are both zeros and both negative (the sign of a x b
   is sign(a) xor sign(b)), and +0 in every other case.
5. Otherwise v is rounded as section 4 states.

The other operations are written with it:

=====================  ====================================
Operation              Definition
=====================  ====================================
``fmul(a, b)``         ``fma(a, b, -0.0)``
``fadd(a, b)``         ``fma(a, 1.0, b)``
``fsub(a, b)``         ``fadd(a, neg(b))``
``neg(a)``             ``a`` with its sign bit inverted
=====================  ====================================

``neg`` is exact and does not flush. ``fmul(a, 0.5)`` and ``fadd(a, a)``
are written as such and go through the rounding of section 4.

5.2 Comparisons
---------------

``a < b`` and the other comparisons are ordered comparisons, with -0 equal
to +0, after denormals are read as zeros. A comparison with a NaN is false.
``max(a, b)`` is a if a > b and b otherwise, and ``min(a, b)`` is a if a < b
and b otherwise, and the chosen operand is returned unchanged. A value is
negative when it is below zero, so -0 is not negative, and a negative
denormal is read as -0.

5.3 Reciprocal
--------------

``recip(d)`` is a table seed followed by one Newton step. With denormals read
as zeros:

=============================  =====================================
Operand                        Result
=============================  =====================================
NaN                            quiet NaN
+-infinity                     +-0
+-0                            +-infinity
E = 126 or 127                 +-0 (same sign as d)
other                          steps below
=============================  =====================================

Write d = (-1)^s x 2^E x (1 + f / 2^23), where E is the unbiased exponent
(biased exponent less 127). The table above takes E = 126 and 127, so the
steps below see E from -126 to 125.

1. i = f[22:16].
2. The seed x0 has sign s, exponent -E-1 and fraction ``T[i]`` x 2^15, so
   x0 = (-1)^s x 2^(-E-1) x (1 + T[i] / 256).
3. e = fma(neg(d), x0, 1.0).
4. The result is r = fma(x0, e, x0).

``T[i]`` for i from 0 to 127 is the integer nearest to 131072 / (257 + 2i),
less 256. No entry is a tie, and every entry lies between 1 and 254.

5.4 Reciprocal square root
--------------------------

``rsqrt(d)`` is a table seed followed by one Newton step. With denormals
read as zeros:

=============================  =====================================
Operand                        Result
=============================  =====================================
NaN                            quiet NaN
negative, including -infinity  quiet NaN
+0 or -0                       +infinity or -infinity
+infinity                      +0
other                          steps below
=============================  =====================================

Write d = 2^E x (1 + f / 2^23) with E from -126 to 127, and k = floor(E / 2).

1. j = {E[0], f[22:17]}, a 7-bit index whose top bit is the low bit of E.
2. The seed x0 is positive, with exponent -k-1 and fraction ``R[j]`` x 2^15,
   so x0 = 2^(-k-1) x (1 + R[j] / 256).
3. t = fmul(d, x0).
4. u = fma(neg(t), x0, 1.0).
5. h = fmul(x0, 0.5).
6. The result is y = fma(h, u, x0).

``R[j]`` is n - 256, where n is the integer nearest to 512 / sqrt(v), with
v = (129 + 2m) / 128 for j = m below 64 and v = (129 + 2m) / 64 for j = 64 + m.
In integers, n is the one for which (2n - 1)^2 x (129 + 2m) <= N < (2n + 1)^2
x (129 + 2m), with N = 134217728 for j below 64 and 67108864 otherwise. No
entry is a tie, and every entry lies between 1 and 254.

5.5 Conversions
---------------

=====================  =========================================================
Operation              Definition
=====================  =========================================================
``to_fix(a)``          a x 256 rounded to an integer, to nearest with ties to
                       even, and saturated to [-2^23, 2^23 - 1]. Infinities
                       saturate, and a NaN gives 0. Result: signed 16.8.
``to_unorm(a, n)``     a clamped to [0, 1] (a NaN gives 0), then a x (2^n - 1)
                       as an exact product rounded to an integer, to nearest
                       with ties to even. Result: n-bit unorm.
``to_float(k)``        a 26-bit two's-complement integer k (-2^25 to
                       2^25 - 1) in units of 1/256 pixel to binary32,
                       k x 2^-8 rounded as section 4. Zero gives +0.
=====================  =========================================================

Denormal operands are read as zeros before each conversion.

6. Lane processing
==================

A lane takes items from its bus words. A segment is formed by a segment end
vertex B and the lane's previous vertex A, which is the latest start or end
vertex that the lane received. A point is one point word P. Every item uses
the configuration of its own state packets (section 7.5). The items of one
lane leave in the order they entered.

6.1 Input cull
--------------

An item is culled when any component of its vertices is a NaN or an
infinity, after denormals are read as zeros.

6.2 Plane distances
-------------------

For each vertex V = (x, y, z, w) of a segment, the distances to the six
guard-band planes are:

========  =======================  ==========================
Plane     Distance                 Inside when
========  =======================  ==========================
left      fma(guard_x, w, x)       x >= -guard_x x w
right     fma(guard_x, w, neg(x))  x <= guard_x x w
bottom    fma(guard_y, w, y)       y >= -guard_y x w
top       fma(guard_y, w, neg(y))  y <= guard_y x w
near      z                        z >= 0
far       fsub(w, z)               z <= w
========  =======================  ==========================

V is outside a plane when its distance is negative (section 5.2).

6.3 Clip parameters
-------------------

Let a_p and b_p be the distances of A and B to plane p.

1. If A and B are both outside one plane, the segment is culled.
2. Plane p is entering when A is outside it and exiting when B is outside it.
3. For each entering or exiting plane, t_p = fmul(a_p, recip(fsub(a_p, b_p))).
4. If any such t_p is a NaN, the segment is culled.
5. t_in starts at +0 and becomes max(t_p, t_in) for each entering plane in
   the order of the table of section 6.2. t_out starts at 1.0 and becomes
   min(t_p, t_out) for each exiting plane in the same order.
6. If t_in > t_out, the segment is culled.

The start is clipped when any plane is entering, and the end is clipped when
any plane is exiting.

6.4 Clipped end points
----------------------

With the differences dx = fsub(x_B, x_A), and likewise dy, dz and dw:

- the start point is A if the start is not clipped, and otherwise
  (fma(t_in, dx, x_A), fma(t_in, dy, y_A), fma(t_in, dz, z_A), fma(t_in, dw, w_A)),
- the end point is B if the end is not clipped, and otherwise the same with
  t_out.

The segment is culled when the w of either clipped end point is not above
zero, because such a segment passes through the eye.

6.5 Projection
--------------

A point P = (x, y, z, w) with w above zero is projected as follows.

1. rw = recip(w).
2. X = fma(fmul(x, vp_scale_x), rw, vp_offset_x).
3. Y = fma(fmul(y, vp_scale_y), rw, vp_offset_y).
4. Z = fma(fmul(z, vp_scale_z), rw, vp_offset_z).
5. The screen position is (to_fix(X), to_fix(Y)) and its depth is
   to_unorm(Z, 24).

The clipped start and end points give the screen points S and E. A segment
is culled when X, Y or Z of either of them is a NaN, which happens only for
w of 2^126 or more or for an infinite viewport value. Each input vertex A or
B whose w is above zero is also projected, giving S_A or S_B, for the
stipple counter alone. A vertex whose w is not above zero, or whose X or Y
is a NaN, has no screen position.

6.6 Snap
--------

Snap applies to aliased lines whose ``line_width`` is exactly 1.0
(0x3F80_0000), and moves end points by the diamond-exit rule. Let
dX = E.x - S.x and dY = E.y - S.y. The line is x-major when abs(dX) >= abs(dY), and
its major coordinate is then x, with direction sign(dX) (positive for
dX = 0); otherwise it is y, with direction sign(dY).

A screen point lies inside its pixel's diamond when abs(fx - 128) + abs(fy - 128)
< 128, where fx and fy are the low 8 bits of its x and y.

- If S lies inside its diamond, its major coordinate is moved to the edge of
  its pixel that lies behind it: down to a multiple of 256 for a positive
  direction, or to the next multiple of 256 above it for a negative one.
- If E lies inside its diamond, its major coordinate is moved to the edge of
  its pixel that lies behind it in the same way, so that its pixel is not
  covered.

The minor coordinate does not change. Snapped coordinates saturate to the
16.8 range.

6.7 Expansion
-------------

After snapping, dX = E.x - S.x and dY = E.y - S.y. A segment with abs(dX) <= 1
and abs(dY) <= 1 is culled because it has zero length. The threshold of one unit
covers a segment through the eye (from P to -P), whose clipped end points
project to the same screen point but for one unit of rounding. Corner
additions and subtractions saturate to the 16.8 range one at a time, from
left to right. Corners c0 and c1 take the depth of S, and c2 and c3 that of
E.

Aliased lines (``aa_enable`` = 0) become parallelograms. With
h = fmul(line_width, 0.5) and H = to_fix(h), the offset is n = (0, H) for an
x-major line and n = (H, 0) otherwise, where the major axis is taken again
from the snapped dX and dY. The corners are c0 = S - n, c1 = S + n,
c2 = E + n and c3 = E - n.

Antialiased lines (``aa_enable`` = 1) become rectangles.

1. fx = to_float(dX), fy = to_float(dY).
2. len2 = fma(fx, fx, fmul(fy, fy)).
3. rl = rsqrt(len2).
4. h = fmul(line_width, 0.5), a = fadd(h, 0.5).
5. e = a for square and round caps, and e = 0.5 for butt caps.
6. ka = fmul(a, rl), ke = fmul(e, rl).
7. O = (to_fix(fmul(neg(fy), ka)), to_fix(fmul(fx, ka))).
8. D = (to_fix(fmul(fx, ke)), to_fix(fmul(fy, ke))).
9. c0 = S - D - O, c1 = S - D + O, c2 = E + D + O, c3 = E + D - O.
10. The coverage width is W = to_fix(fadd(a, a)) and the coverage length is
    L = to_fix(fma(e, 2.0, fmul(len2, rl))).

The half-pixel in a is the coverage ramp. The setup unit interpolates the
distance across and along the rectangle from the corners and takes W and L as
their full ranges.

6.8 Stipple counter
-------------------

The stipple counter c counts screen length in units of 1/256 pixel, modulo
M = (``stipple_repeat`` + 1) x 4096, which is sixteen pattern bits of
``stipple_repeat`` + 1 pixels. The length between two screen points P and Q
is the major-axis length Lm(P, Q) = max(abs(Q.x - P.x), abs(Q.y - P.y)), measured
before snapping.

A line start vertex sets the lane's carry to 0. For each segment, with c_in
the carry before it:

- if the segment is not culled, or is culled for zero length only, let F be
  S_A if A has a screen position and S otherwise, and G be S_B if B has one
  and E otherwise. The quad's stipple count is (c_in + Lm(F, S)) mod M, and
  the new carry is (c_in + Lm(F, G)) mod M;
- if the segment is culled by clipping or by a NaN projection (sections 6.3
  to 6.5), the new carry is
  (c_in + Lm(S_A, S_B)) mod M when both A and B have screen positions, and
  c_in otherwise;
- if the segment is culled by section 6.1, the carry does not change.

So the visible part of a clipped segment starts at the count it would have
had without clipping, and a segment that clipping removes still advances the
count when both its ends lie in front of the eye. The counter runs whatever
``stipple_enable`` says. The carry of a segment is ready one cycle after that
segment's lengths, so the next segment of the strip never waits for it.

6.9 Points
----------

A point P = (x, y, z, w) is culled when section 6.1 culls it, when w is not
above zero, or when ``point_size`` is not above zero or is a NaN. Otherwise:

1. P is projected by section 6.5, giving X, Y and the depth Z. The point is
   culled when X, Y or Z is a NaN.
2. h = fmul(point_size, 0.5), and the sprite spans
   left = fsub(X, h), right = fadd(X, h), bottom = fsub(Y, h), top = fadd(Y, h).
3. The guard band in screen space spans
   XL = min(gl, gh) to XH = max(gl, gh), with
   gl = fma(neg(guard_x), vp_scale_x, vp_offset_x) and
   gh = fma(guard_x, vp_scale_x, vp_offset_x), and YL to YH likewise in y.
4. The point is culled when right <= XL, left >= XH, top <= YL or
   bottom >= YH.
5. cl = max(left, XL), cr = min(right, XH), cb = max(bottom, YL),
   ct = min(top, YH).
6. rs = recip(point_size), s0 = fmul(fsub(cl, left), rs),
   s1 = fmul(fsub(cr, left), rs), t0 = fmul(fsub(cb, bottom), rs),
   t1 = fmul(fsub(ct, bottom), rs).
7. The corners are c0 = (cl, cb), c1 = (cr, cb), c2 = (cr, ct) and
   c3 = (cl, ct), each through to_fix, all with depth Z.

The texture coordinates are to_unorm(s0, 16) and likewise for s1, t0 and t1.
The point is clipped when any of cl, cr, cb or ct differs in value (-0
equals +0) from left, right, bottom or top.

6.10 Quad layout
----------------

A quad holds four corners and 96 bits of attributes. Corner k (k from 0 to
3) holds x in [72k+23:72k], y in [72k+47:72k+24] and z in [72k+71:72k+48].
The attribute bits are:

=============  =================================  =================================
Bits           Lines                              Points
=============  =================================  =================================
[289:288]      type: 0 aliased, 1 antialiased     type: 2
[291:290]      cap mode (antialiased), else 0     0
[292]          first segment of its strip         0
[293]          start clipped                      clipped
[294]          end clipped                        0
[295]          0                                  0
[315:296]      stipple count                      [311:296] s0, [327:312] s1
[331:316]      ``stipple_pattern``                (continued)
[339:332]      ``stipple_repeat``                 [343:328] t0
[340]          ``stipple_enable``                 (continued)
[343:341]      0                                  (continued)
[359:344]      W, antialiased only                t1
[383:360]      L, antialiased only                0
=============  =================================  =================================

The cap mode field holds ``cap_mode``, with 3 written as 0. Only the first
segment of a strip has bit 292 set, so when that segment is culled no quad
of the strip carries it. W and L are clamped to [0, 65535] and
[0, 2^23 - 1] and are zero for aliased lines. Fields that the table gives no
value are zero.

7. Feeder
=========

7.1 Vertex cache
----------------

The vertex cache holds 512 positions of 128 bits in two banks, split by
``index[0]``. Each bank is one ``fakeram_256x128`` SRAM with a registered read.
A new position (``ref`` = 0) is written at its index. A reference
(``ref`` = 1) reads the entry at its index. A beat whose write would overwrite
an entry that a queued descriptor still names waits until that descriptor
has been sent, so the order of writes and references at one index is the
order of the beats. A reference to the entry that the previous beat wrote
takes that beat's data from the forward register. Bank conflicts between a
write and a read in one cycle cost cycles but never change results.

7.2 Items and slots
-------------------

Each segment end vertex and each point is one item, and takes the next
reorder slot at the feeder's issue stage (section 7.4). Slots are numbered
0 to 127 in turn and wrap. A beat that needs a slot waits there while that
slot is still in use, and the input register and its skid entry take two
more beats before ``vtx_ready`` falls.

7.3 Lane choice
---------------

A lane is chosen for each line start beat and each point beat, and every
continue beat of a strip goes to its strip's lane. The chosen lane is the one
with the most free space, counted as its free descriptor queue entries plus
its input credits, ties broken round robin from the lane after the previous
choice. A beat waits while its lane's descriptor
queue is full. The order in which lanes are chosen does not change any quad.

7.4 Bus and credits
-------------------

The bus carries one word to one lane each cycle. Each lane's words leave in
the order of its beats. The hub holds a credit count per lane, one per free
entry of that lane's input queue (4 entries), and sends a word only to a lane
with a credit. Credit counts reset to zero, and each tile returns its credits
on ``vin_credit`` once its own reset has ended.

A beat passes the feeder's input register, issue register and send stage,
and its word reaches the bus at the earliest two cycles after the beat is
accepted, or three for a reference that reads its cache bank at the issue
stage. Every beat can instead take the early path: its word leaves from the
input register and reaches the bus one cycle after acceptance. This happens
when the issue register is empty, or holds a beat with no word left to send
which is taken in that cycle, and when the send stage is empty, a reorder
slot is free and the word's lane has no word queued, a credit and no packet
pending. A point or line start beat goes to the lane chosen in that cycle,
and a continue beat to the lane of the open strip or of the strip that the
start beat in the issue register opens. The beat then takes its slot and its
lane at the issue stage without a word.

A reference takes the early path when its position is at hand in the input
register. The feeder reads the reference's cache bank in the cycle in which
the port accepts the beat, unless a queued word, a reference at the issue
stage or a beat there that writes the cache may use that bank in that cycle.
The position is also at hand when the beat in the issue register writes that
entry, or when the forward register holds it.

7.5 State packets
-----------------

When the core captures a commit, it marks a state packet pending for every
lane. A lane's packet is sent before the first word of any primitive that
was accepted in the cycle of the capture or later and is sent to that lane,
and otherwise as soon as the bus is free, unless the lane is running the
open strip. The open strip is the strip of the latest line start beat, and
it closes with the next start or point beat. A strip that stays open holds
its lane's packet until it closes.

A new commit is captured when no packet is pending, or when the only pending
packets are held by the open strip and no point or line start beat waits in
the feeder's input register, skid entry or issue register. No primitive of
the open strip's lane needs the held packet's configuration in that case, so
the packet carries the new commit's configuration instead. Every packet
therefore carries the configuration of the latest commit before the
primitives that follow it.

Each lane keeps two configuration banks, and a lane's reset loads both with
the register reset values, so no packet is sent after a reset. A state packet is written into the
bank that the lane is not using, and the items after it use that bank. A
packet waits at the head of the input queue while any item in the lane still
uses the bank it would overwrite.

A commit costs three bus cycles per lane.

7.6 Result collection
---------------------

Each lane's result beats go into a hub beat buffer of 4 entries, and the hub
returns one ``res_credit`` pulse for each entry that it frees. A lane's credit
count resets to zero, and the hub returns its four credits from the eighth
cycle after the lane's own reset has ended, so a lane must count credits
from then on. A lane spends a credit in the cycle it arrives, so the four
credits cover the round trip and a quad's six beats leave in six cycles. Each
reorder bank takes at most one beat per cycle. Among the lanes whose oldest
buffered beat is for bank k, bank k takes one by round robin.

8. Reorder buffer
=================

The reorder buffer holds 128 slots of 384 bits in six banks of
``fakeregfile_128x64`` (1R1W), bank k holding beat k of every slot. A slot is
complete when all six beats or its cull beat have been written. The oldest
slot is released once it is complete, at the earliest in the cycle of its
last write.
A culled slot is released without output. A released quad is read from all
six banks at once and goes to ``quad_*`` through an output register and a
skid buffer, so ``quad_ready`` low holds the oldest quads and, once all slots
are in use, the input. The oldest slot is also read in the cycle in which
its beat 4 or its last beat is written from the head of a beat buffer, and
the beats written in that cycle are taken from registers instead of their
banks. When beat 4 was written in the cycle of the read and the last beat is
then alone at the heads in asking for bank 5, the slot is released in the
cycle of that write, with the last beat taken from its buffer, and
``quad_valid`` rises two cycles after the lane sends the beat; otherwise a
slot read with its last write is released in the next cycle, three cycles
after.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` low clears the feeder, the lanes and the reorder buffer, returns
the committed configuration to the register reset values, drops ``vtx_ready``
and ``quad_valid`` at once, and sets ``STATUS[1]``. The AHB registers keep
their values. The synchronised reset is stretched to at least 16 ``clk``
cycles, so that a pulse of any length clears the whole core, and it reaches
the tiles through pipeline registers. Quads and vertices in flight are lost.
A commit that is pending, not yet captured by the core, completes once the
core has left reset. A commit that the core captured before the reset is
undone by it, like every other, so software commits again once ``STATUS[1]``
is low. The first vertex beat can be accepted in the first cycle in which
``vtx_ready`` is high again.

9.2 Fabric reset
----------------

``hresetn`` is held low for at least one ``hclk`` edge. It returns the AHB
registers to their reset values and holds ``ahb_hreadyout`` high with no
transfer accepted. The core keeps its committed
configuration and its traffic. A commit request that was raised and not yet
captured by the core may complete or be lost. The slave takes a transfer
whose address phase is in the first cycle after ``hresetn`` rises.

10. Throughput and latency
==========================

10.1 Throughput
---------------

A lane starts at most one item every 14 cycles. The stated throughput is one
segment or point per lane every 16 cycles, and the two spare cycles absorb
lane imbalance and state packets. The workload run prints
``FIGURE lane_segment_cycles N``, where N is the number of cycles from the
first to the last slot release (culled slots included), times ``LANES``,
over the number of items less one. N must be 16 or less.

The figure holds for workloads of fewer than 1.75 input beats per item with
a commit at most every 256 items and strips of up to 12 segments. A strip
runs at one lane's rate and holds the oldest slot until its last segment is
done, and a strip longer than its lane's free space (16 descriptor entries
and 4 input credits) holds the input at the lane's pace. A stream of
identical strips of s segments therefore reaches a figure of at most
1.05 x N(s) over a stream of at least 1,500 items and 60 x s items, where

    N(s) = max(14, LANES x (s + 1) / s, LANES x (14 (s - 1) + 96) / (s + 127), 14 x LANES x (s - 20) / s).

The second term is the vertex port, which takes one beat a cycle and s + 1
beats a strip. The third is the slot limit: the oldest strip holds its first
slot for 14 (s - 1) cycles plus the latency limit while at most 127 other
items move. The fourth is the descriptor limit. For six lanes N is 14.0 at
13 segments, 16.6 at 24 and 42.0 at 40.

10.2 Latency
------------

A segment's quad leaves at most 96 cycles after its last vertex is accepted,
when the segment is uncontended. It is uncontended when the reorder buffer
waits for it and its lane can start it, which is the case once the lane
interval of 14 cycles has passed since the lane started its previous item.
A segment that waits behind an earlier segment of its own strip is
contended. The latency run spaces a strip's vertices by at least the lane
interval, sends each of them carried and as a reference, and prints
``FIGURE segment_latency_cycles N``, the largest such latency.

A strip segment, a first segment or a point whose word takes the early path
of section 7.4 to an idle lane, or to a busy lane at a start point, leaves
83 cycles after its last vertex is accepted, whether that vertex is carried
or a reference. One that reaches a busy lane a cycle after a start point
waits 13 cycles for the next one, which gives the largest uncontended
latency of 96 cycles. A word misses the early path only when another word,
a state packet, a full queue or reorder buffer, or a cache write holds the
bus, its lane, a slot or the reference's bank, and the item is then
contended.

11. Lane count
==============

``LANES`` is set after the first synthesis of both levels, to the value from
6 to 8 that brings LANES x (tile cells) + (top cells) nearest to 222,000.

The first trial synthesis gave the counts below, at the slow corner with
RVT, LVT and SLVT cells, before scan.

============  ===========  =============================================
Level         Cells        Note
============  ===========  =============================================
``wlx_tile``  63,441       seven multiply-add units take 29,925
``wlx_top``   19,063       own logic, tiles and SRAMs as black boxes
============  ===========  =============================================

Six lanes give 399,700 cells, seven 463,100 and eight 526,600, so ``LANES``
is 6. The block is therefore about 1.8 times the planned 222,000 cells. The
arithmetic of section 6 needs about 85 binary32 operations per item, and one
item every 14 cycles needs seven multiply-add units of about 4,000 cells
each, which the plan's estimate of 26,000 cells per tile does not allow.

The planned size is corrected to what the design needs. The table gives the
corrected plan beside the first estimate. The synthesized counts after scan
ports and the plain phase multiplexers are 56,070 cells for the tile and
20,204 for the top.

============  ==================  ==================  ==========================
Level         First estimate      Corrected plan      Reason
============  ==================  ==================  ==========================
``wlx_tile``  26,000              about 56,000        seven multiply-add units
``wlx_top``   14,000              about 20,000        feeder queues, reorder and
                                                      result buffers for six
                                                      lanes
Block         about 222,000       about 357,000       six lanes
============  ==================  ==================  ==========================

12. Floorplan
=============

Every size and origin lies on a grid of 8.64 um, which is 32 rows, 160 sites
and a whole number of tracks on every layer from M1 to M9. Routing tracks
from M4 to M7 start at offset zero in the tile and in the top, so a mirrored
tile lands on the top's tracks.

12.1 Tile
---------

The tile is 164.16 x 95.04 um (19 x 11 grid units). Its height is the slot
height that the top keeps for the 84 um vertex-cache SRAMs. Its width is the
least that holds the routed cells at 60%. The routed cells are the synthesized
cells (7,647.8 um2) and the extra area of their scan flops (667.7 um2), grown
by 6.7% for the clock tree and for setup and hold repair, which is the growth
measured on the first routed tile. That is 14,787.7 um2 over a height of
95.04 um, or 18.01 grid units of width, so the tile takes 19. The routed tile
holds 8,960.0 um2 of cells in a core of 15,424.5 um2 (58.1%), within the one
grid unit of width that the grid allows (56.8% to 63.2%). Eighteen units
would hold it at 61.3%.

The rows stop 0.54 um short of the north and south edges, so that the edge
rails stay inside the die and the row count stays even. The pins sit near the
northeast corner: the vertex bus on the east edge on M4 and M6, within 30 um
of the corner, and the result bus, clock, reset and scan on the north edge on
M5. Signals route on M2 to M6.

12.2 Top
--------

The outline is an L in a bounding box of 691.20 x 414.72 um, whose northeast
quarter (345.60 x 207.36 um) is the notch for the attribute-setup unit, so the
die is 214,990.8 um2. It is a grid of twelve slots of 172.80 x 103.68 um, each
one tile and one channel of 8.64 um. The table gives each slot's use, counted
in columns and rows from the southwest corner.

==============================  =====================================================
Slots                           Contents
==============================  =====================================================
(1,1)                           feeder, both vertex-cache SRAMs facing each other
(1,2)                           three reorder banks, quad_data[191:0] on the notch's
                                west edge
(2,1)                           three reorder banks, quad_data[383:192] on the notch's
                                south edge
(0,1)                           vertex pins with clk and rst_n, the input ready flop,
                                both reset synchronisers and the gates in front of
                                vtx_ready, in a region at its northwest corner
(0,0)                           AHB slave, fabric side of the crossing, decoupling
(0,2) (1,3) (1,0) (2,0)         tiles, mirrored (R0, MX or MY) so that their pin corner
(3,0) (3,1)                     faces the hub
(0,3)                           unused with six lanes
==============================  =====================================================

The vertex pins are on the west edge, the quad pins on the two notch edges,
and the AHB-Lite and test pins on the south edge. The vertex slot keeps the
asynchronous drop of ``vtx_ready`` by ``rst_n`` short: with the ready logic in
the hub, that path crossed the die and missed its 489 ps by 453 ps. The top's signals route on
M2 to M7.

12.3 Power grid
---------------

The table gives the straps. VDD straps on M5 and M6 are centred at
2.16 + 4.32k um and VSS straps at 4.32k um from each grid line, so the
pattern maps onto itself under every mirror and every tile strap lies on a top
strap. The tile's power pins are its M6 straps, and the top's M7 straps reach
down to them. M8 and M9 carry power over the whole outline, so that two straps
of each net lie under most bumps. The SRAMs' M4 supply pins take extra M5
straps, twice as dense as over the logic, because with the logic's pattern
alone the reorder banks read twice the drop of the cells beside them.

=======  =============  ============  =====================
Layer    Width (um)     Pitch (um)    Level
=======  =============  ============  =====================
M1, M2   rails          row           tile and top
M5       0.120          4.32          tile and top's logic
M5       0.120          2.16          top, over the SRAMs
M6       0.288          4.32          tile and top's logic
M7       0.544          8.64          top
M8, M9   1.600          8.64          top
=======  =============  ============  =====================

The static IR drop limit of 3% per rail is shared as 1% inside a tile and 2%
in the top, because the two drops add.

The top is fed from flip-chip bumps of 16 um on a checkerboard of 34.56 um
(four grid units), VDD and VSS alternating along each row and column, so each
rail's bumps are 48.9 um apart. The L holds 90 bumps of each rail, and each
lands on every M9 strap of its net under its pad (two for most pads).
Sign-off's drop analysis is fed at three points on each such strap, at the
pad's centre line and 6 um to either side, 540 points for each rail.

12.4 Outline at RTL freeze
--------------------------

The outline is fixed at RTL freeze. The tile is 19 x 11 grid units, set by the
utilization target of section 12.1. A slot adds one grid unit of channel in
each direction, four by four slots make the bounding box, and the notch is its
northeast quarter. The table gives the sizes.

==============  ======================  ==============
Item            Size (um)               Area (um2)
==============  ======================  ==============
Tile            164.16 x 95.04          15,601.8
Slot            172.80 x 103.68         17,915.9
Bounding box    691.20 x 414.72         286,654.5
Notch           345.60 x 207.36         71,663.6
Die             L of box less notch     214,990.8
==============  ======================  ==============

After the freeze, a change of the RTL needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

12.5 Threshold voltages
-----------------------

Synthesis and timing repair use RVT, LVT and SLVT cells. Flops and clock
gates are RVT, and the clock trees' buffers are SLVT. After each level's
last timing repair (the tile's routing, the top's ECO), a stage on the
routed database moves logic cells toward RVT, one step at a time (SLVT to
LVT, LVT to RVT), while every path through a moved cell keeps 5 ps of setup
at SS and 10 ps of hold (or the level's worst hold, where that is lower),
timed on the extracted wires. Cells on the top's
paths to and from its ports, tiles and SRAMs keep their Vt, because
sign-off reads those paths against the port budgets with its own drivers and
extraction. The swap keeps footprints, so the wires stand as routed, and
the final views, GDS and netlist come from the swapped database. Each
partition must keep SLVT at 35% of its cells or less and RVT at 30% or
more.

13. Clocks, resets and test
===========================

The core clock reaches the hub, the SRAMs and the six tiles. The fabric clock
reaches only the AHB slave and the fabric side of the crossing. The table
lists every crossing.

======================================  ==============  ==========================
Signal                                  Direction       Scheme
======================================  ==============  ==========================
Commit request                          hclk to clk     two-flop synchroniser
Held configuration (348 bits)           hclk to clk     qualified by the request
Commit acknowledge                      clk to hclk     two-flop synchroniser
Core in reset (``STATUS[1]``)           clk to hclk     two-flop synchroniser
``rst_n``                               to clk          reset synchroniser
======================================  ==============  ==========================

Every flop except the reset synchronisers is a scan flop, and every register
but those synchronisers has a synchronous reset. Clock gates are the kit's
ICG cells behind a wrapper, enabled during shift by ``scan_en``, and every
gate's enable includes its domain's reset. A tile has 9,159 scan flops in
twelve chains of 763 or 764 flops. The plan's four chains a tile assumed about
3,000 flops. At the measured size four chains would hold about 2,300 flops
each, beyond the limit of about 1,000 flops a chain, so the tile has twelve.
Each tile chain runs inside the top chain of the same port number, between
runs of about ten hub flops nearest the tile's scan pins, which keeps every
port-to-tile path short. The top's remaining core-clock flops form seven
chains and its fabric-clock flops one, so the 80 top chains hold 775 to 781
flops each. Chains stay inside one clock domain, and no chain ends on or
passes a synchroniser's first stage.
ASAP7's scan flop has only an inverted
output, so every chain inverts at each stage.

13.1 Clock structure
--------------------

The core clock enters at the ``clk`` pin on the west edge of slot (0,1) and
is carried by a trunk that the top's clock tree script builds from the
floorplan. The trunk runs along the pin's row to a centre midway between the
westmost and eastmost tile clock pins, which lies at the hub's east side
near (341, 203) um. From the centre, one chain of buffers goes to each of
the six tile clock pins and one to the centroid of the hub's clock sinks.
Trunk buffers are SLVT BUFx16f cells at most 150 um apart on M6 and M7.
The tree builder then builds only the hub's tree below the hub chain, the
trees behind the hub's clock gates, and the fabric clock's tree. Each tile
builds its own tree from its clock pin. The SRAMs take their clock from a
buffer beside the nearest ungated leaf of the hub's tree.

The trunk is balanced so that the tiles' flops and the hub's flops have the
same mean arrival. A tile's flops are reached through the trunk and the
tile's own tree, which its timing view gives as the mean of its shortest
and longest clock tree path. Whichever side is early takes delay buffers
(SLVT BUFx4) at the end of its chain, one at a time, until it lies within
half a delay buffer of the later side.

The budget below is derived at the slow corner from the flow's estimate at
the clock tree stage, before routing. A trunk stage is mostly the buffer's
own delay: 150 um of wire on M6 or M7 adds about 10 ps to an SLVT BUFx16f's
47 ps.

==============================================  ============  ===========
Part                                            Length (um)   Delay (ps)
==============================================  ============  ===========
``clk`` pin to the trunk's root                 37            67
Root to the centre, two stages                  304           117
Centre split                                                  25
Centre to the farthest tile pin (tile 5), two   314           113
stages
Tile's own tree, mean of its view                             224
Tile's flops, mean                                            545
Centre to the hub's centroid, two stages,       83            101
three delay buffers included
Hub's tree below the centroid, clock gates                    237
included
Hub's flops, mean                                             545
==============================================  ============  ===========

Tiles 0, 1 and 2 lie 141 um from the centre and take three delay buffers
each, tiles 3 and 4 take one, and the hub three. The extracted figures of
the routed top are in the integration notes.


14. Compact six-lane outline
============================

Release 1.1 adds a second outline of the top for six lanes. It keeps the
RTL, ``LANES`` = 6, the tile as released (its GDS, LEF and Liberty) and every
target of this specification, and packs the top into a bounding box of at
most three quarters of the release 1.0 box. Both outlines are built from the
same scripts. Each reads its slot counts, corner slot, hub slots, fabric box,
pin edges and tile views from a settings file of its own.

14.1 Outline
------------

The bounding box is three slots wide and four high, 518.40 x 414.72 um (60 x
48 grid units). The notch for the attribute-setup unit is its northeast
quarter, 259.20 x 207.36 um, so the inside corner lies at (259.20, 207.36)
um, halfway across slot column 1. The table gives the sizes.

==================  ======================  ==============
Item                Size (um)               Area (um2)
==================  ======================  ==============
Bounding box        518.40 x 414.72         214,990.8
Notch               259.20 x 207.36         53,747.7
Die                 L of box less notch     161,243.1
Release 1.0 box     691.20 x 414.72         286,654.5
==================  ======================  ==============

The box is exactly three quarters of the release 1.0 box.

A smaller box fails one of these rules, which also hold for release 1.0:

1. A tile takes 19 x 11 grid units and is mirrored, never rotated, because
   its pins and straps follow the layers' directions. Its pins lie on its
   north and east edges within 30 um of one corner, and each pin edge faces
   a channel of one grid unit (8.64 um) or the hub. Tiles may abut on edges
   without pins.
2. A channel takes the vertex buses of at most two tiles (280 wires). Two
   more would pass its vertical tracks on M3, M5 and M7.
3. The vertex slot touches the west edge and abuts the hub at the inside
   corner, with no tile between. The top crosses a tile only on M7, which is
   vertical, so a horizontal bus cannot pass over one. The 138-bit vertex
   bus and the asynchronous drop of ``vtx_ready`` by ``rst_n`` (489 ps) would
   otherwise run through a channel across a tile's width.
4. The vertex-cache SRAMs (16.72 x 84.00 um) stand upright in a region of at
   least one slot row, and the hub, with its eight SRAMs and their keep-outs,
   needs about two slots of area besides the vertex slot.
5. The inside corner lies on the grid, so the box is an even number of grid
   units in each direction.

Row 0 holds three tiles: with two, the south arm's second row would need the
vertex slot, the hub and two tiles, 80 units. Three tiles need 57 units and
two channels, and rule 5 makes that 60 units. The west arm is then 30 units
wide and holds one tile a row, so its two tiles need two rows. Each arm is
at least two tile rows high, and tile 1's north-edge pins need a channel
below the notch, so the box is 48 units high. A box of two slot rows has a
one-row west arm, which rule 3 makes all hub, and puts six tiles in one row
of 1,036.8 um. Taller boxes are at most 40 units wide, so the west arm's
tiles stand in one column and two of them share a channel with a third
tile's bus, against rule 2. Three slots by four is therefore the least box.

14.2 Slots
----------

The south arm holds two rows of three slots, and the west arm two rows of
one and a half. The table gives each slot's use, in columns and rows from
the southwest corner.

================================  ===================================================
Slots                             Contents
================================  ===================================================
(1,1)                             feeder, both vertex-cache SRAMs facing each other
                                  west of the corner, three reorder banks
                                  (quad_data[383:192]) east of it below the notch's
                                  south edge
Half column, x 172.80 to 259.20,  three reorder banks (quad_data[191:0]) along the
rows 2 and 3                      notch's west edge, result collection
(0,1)                             vertex pins, clk and rst_n, the input ready flop,
                                  both reset synchronisers and the gates in front of
                                  ``vtx_ready`` at its northwest corner; test pins
                                  below the vertex pins; the AHB slave, the fabric
                                  side of the crossing and decoupling in its south
                                  half
(1,0) (2,1) (0,2) (2,0) (0,3)     tiles 0 to 5, mirrored (R0, MX or MY) so that their
(0,0)                             pin corner faces the hub
================================  ===================================================

The SRAMs keep their release 1.0 origins relative to the inside corner,
given in the table in grid units (8.64 um) east and north of it. Every
SRAM keeps 2.16 um clear of cells on each side, and the reorder banks 6.48
um on their east and west sides, so every keep-out ends within 10 grid
units of the corner. Both SRAM types have their pins on their west edge on
M4, and a mirrored (MY) SRAM faces east.

========================  ===============  ===========  ==============
SRAM                      Origin (units)   Orientation  Faces
========================  ===============  ===========  ==============
Vertex cache 0            -7, -11          MY           east
Vertex cache 1            -3, -11          R0           west
Reorder banks 0 to 2      -7, -5, -3; 2    MY           the notch
Reorder banks 3 to 5      2, 4, 6; -5      R0           the corner
========================  ===============  ===========  ==============

Every tile but tile 3, in slot (2,0), touches a hub region along a channel,
and tile 3's pins reach slot (1,1) through the channel that it shares with
tile 0. The farthest tile pin, tile 5's vertex bus, lies 237 um from the
inside corner, against 400 um in release 1.0.

14.3 Pins
---------

Pins go in pairs on two layers at steps of 0.192 um, and stand clear of the
straps of their layers. The table gives each edge, measured on the pin
placement of the compact top.

==============  =================================  =========  ======================
Edge            Ports                              Layers     Span (um)
==============  =================================  =========  ======================
West            ``clk``, ``rst_n``, vertex input   M4, M6     y 182.4 to 202.8
                (164 ports)
West            ``scan_en``, ``test_mode``, scan   M4, M6     y 161.5 to 182.2
                chains (162 ports)
Notch west      ``quad_valid``, ``quad_ready``,    M4, M6     y 212.0 to 281.1,
                ``quad_data[191:0]``                          of 207.36
Notch south     ``quad_data[383:192]``             M5, M7     x 263.5 to 332.2,
                                                              of 259.20
South           ``hclk``, ``hresetn``, AHB-Lite    M5, M7     x 164.4 to 170.1
                inputs (50 ports)
South           AHB-Lite outputs (34 ports)        M5, M7     x 337.2 to 341.0
==============  =================================  =========  ======================

On the notch edges a pair takes three steps, as in release 1.0, and each
row ends inside the hub: the notch south row ends 13 um short of tile 1's
slot at x 345.60 um. The south edge is all tiles, so the AHB-Lite pins
stand in the two channels of row 0, whose rows take the ports' buffers.
The inputs use the channel east of tile 5, which runs north to the fabric
cells in slot (0,1), and the outputs the channel east of tile 0, which runs
north to slot (1,1). A channel holds about 30 pairs between the straps, so
neither holds all 84 ports. The ports first stood on M7 over tile 5, where
their buffers had no row and their wires no layer to jog on (runs record,
compact top).

14.4 Routing at the inside corner
---------------------------------

Each tile has 77 result pins (64 data, beat, slot, cull, valid and credit)
and 140 vertex bus pins (138 data, valid and credit). Six result buses, six
branches of the vertex bus and the 386 quad pins meet in slot (1,1) and the
half column. Free signal tracks, less the straps and their spacing, are
20.8 a micron on M4, 18.5 on M5, 12.3 on M6 and 13.0 on M7. The table
compares the wires that cross each boundary with those tracks on M4 to M7.

=====================================  =======  ============  ==============
Boundary                               Wires    Length (um)   Tracks
=====================================  =======  ============  ==============
West edge of the half column           434      207.4         about 6,900
(tiles 2 and 4)
South edge of the half column, from    860      86.4          about 2,700
slot (1,1)
Channel east of tile 0 (vertex buses   314      8.64          about 270,
of tiles 0 and 3, AHB-Lite outputs)                           and M3
Strip under the notch above tile 1     104      8.64          about 290
(its north-edge pins)
Channel east of tile 5 (vertex bus of  190      8.64          about 270,
tile 5, AHB-Lite inputs)                                      and M3
Slot (1,1) east edge (tile 1)          217      95.0          about 2,800
Notch south row into slot (1,1)        192      68.7          about 2,000
Notch west row into the half column    194      69.1          about 2,300
=====================================  =======  ============  ==============

The channel east of tile 0 is the fullest boundary. It also has the
channel's M3 tracks, about 240, which its buffers' pins share. The south
edge of the half column carries one wire in three of its tracks. The
global route of the compact top judges these boundaries (runs record,
compact top).

14.5 Power grid and bumps
-------------------------

The strap pattern, widths and layers are those of section 12.3, and the
M8 and M9 straps span the compact L. The bump checkerboard of 34.56 um
holds 66 bumps of each rail over the compact L, against 90 in release 1.0,
and sign-off is fed at 396 points a rail. The share of the IR limit stays
1% in a tile and 2% in the top. The top draws the same current from fewer
bumps, so its drop is checked by sign-off on the routed compact top and the
sum with the tile's drop by the IR share script.

14.6 Clock trunk
----------------

The trunk is built by the same script as in release 1.0, from the compact
floorplan, and balanced by the rule of section 13.1. The ``clk`` pin stands
on the west edge of slot (0,1) at y = 202.8 um, and the trunk's centre lies
midway between the westmost and eastmost tile clock pins, at (254.9, 202.8)
um beside the inside corner. The root is 218 um from the centre, against 304
um in release 1.0, and the farthest tile pin (tile 3) is 228 um from it,
against 314 um. The table gives the late arrivals at SS on the routed
compact top's extracted wires, from the trunk report of the targets.

==============================================  ============  ===========
Part                                            Length (um)   Delay (ps)
==============================================  ============  ===========
``clk`` pin to the root's output                37            49
Root to the centre, two stages                  218           82
Centre split                                                  24
Centre to tile 3's pin, two stages and one      228           101
delay buffer
Tile's own tree, mean of its view                             206
Tile's flops, mean                                            457
Centre to the hub's root, one stage and six     34            157
delay buffers
Hub's tree below its root, clock gates                        142
included
Hub's flops, mean                                             452
==============================================  ============  ===========

Each chain to a tile has two or three trunk stages and one or two delay
buffers, and the hub's chain six, because the hub's own tree is shorter
than a tile's. The top's flops see 439.7 to 462.2 ps at SS (skew 22.5 ps)
and 283.9 to 303.0 ps at FF (skew 19.1 ps), against 498.1 to 532.0 ps and
330.4 to 359.4 ps in release 1.0. The tiles' flops arrive 4.1 ps after the
hub's mean at SS and 10.5 ps after it at FF, within one delay buffer.

15. 1.2 GHz speed grade
=======================

Release 1.2 adds a faster speed grade of the compact six-lane block. It runs
``clk`` at 833 ps (1.2 GHz) and keeps every other target of this
specification: SS setup with 5% on-chip variation and 27 ps of uncertainty,
hold at SS and FF with 8 ps, the port budgets in picoseconds, ``hclk`` at
2.5 ns, scan shift at 10 ns, full scan and clock gating, the Vt mix, static
IR drop within 3% per rail, channels of at most 12 um, and the throughput
and latency of section 10 in cycles. The RTL is that of the other levels, so
no output moves by a cycle.

The grade has two levels of its own, built by the same scripts as the
released levels from a settings file of the grade. That file gives the
period, the repair and Vt recovery margins, the tile's width and the
abstract whose pins the tile keeps. The constraints of every level take the
period from it.

==========================  ===================================================
Level                       Contents
==========================  ===================================================
``wlx_tile_1200``           the lane tile at 833 ps, with the released tile's
                            outline (164.16 x 95.04 um), pins and strap grid
``wlx_top_compact_1200``    the compact outline of section 14 with six
                            ``wlx_tile_1200`` tiles, taken by their views
==========================  ===================================================

15.1 Failing endpoints at 833 ps
--------------------------------

The routed release 1.1 tile and compact top were timed at 833 ps on their
own extracted wires, with the grade's constraints and no other change. The
grade's constraints also time the reset synchronisers' asynchronous clear
arcs, which carry the drop of ``vtx_ready`` and ``quad_valid`` by ``rst_n``
and which the timer otherwise leaves out. The table gives the setup misses
at SS by class. Hold at SS and FF does not change with the period, and no
endpoint of either level misses it.

===============================  =========  ===========  ==========================
Class                            Failing    Worst (ps)   Fix
===============================  =========  ===========  ==========================
Tile, multiply-add units         1,918      -40.8        Vt and sizing
(``units[0]`` to ``units[6]``)
Tile, ``u_datapath`` operand     402        -35.7        Vt and sizing
selection
Tile, screen, clip and result    408        -36.0        Vt and sizing
units
Tile, sequencer, config, queue,  76         -38.8        Vt and sizing
unorm, band and stipple units
Tile ports, SRAMs, crossings     0          \-           none
Hub feeder (``u_feeder``)        162        -50.4        Vt, sizing and buffering
Hub reorder buffer               91         -50.2        Vt, sizing and buffering
(``u_reorder``)
Hub broadcast and collection     40         -50.9        Vt, sizing and buffering
(``u_broadcast`` and
``u_collect``)
``rst_n`` to ``quad_valid``,     1          -2.9         repair with the clear
asynchronous drop                                         arcs timed
Top ports, tile to hub, hub to   0          \-           none
tile, SRAM reads and writes,
crossings and scan
===============================  =========  ===========  ==========================

Every register miss lies inside one unit, between registers of the same
clock, and none is longer than 51 ps, which is 6% of the period. The reset
drop to ``quad_valid`` misses by 2.9 ps only because no flow had timed it:
at 889 ps it keeps +53.1 ps (design review, row G3). Each was repaired at
889 ps to within 20 ps of the clock with cells that are mostly RVT (88.5% of
the tile and 78.8% of the compact top), so LVT and SLVT cells and the usual
sizing and buffering reach them. No class needs placement bounds, useful
skew or a change of logic, so the grade plans none. The closest hold paths
at FF are the tile's ``vin_data[22]`` input at +5.4 ps and the top's AHB
registers at +12.9 ps, as at 889 ps.

The figures come from ``make plan`` on the release 1.1 layouts, which the
grade's scripts rebuild with unchanged routed DEFs.

15.2 Budgets at 833 ps
----------------------

Each class of path gets the time below at SS. A register-to-register path
has the period less the setup uncertainty, and its cells and wires are
derated by 5%. The SRAMs have a typical view only, and the top's
constraints derate their cell delays by 10% each way. Setup and hold
times are not derated.

==============================  =======================================  ==========  ==========
Class                           Rule                                     889 ps      833 ps
==============================  =======================================  ==========  ==========
Register to register            period less 27 ps                        862         806
SRAM read, clock to output      218 ps, derated to 240 ps, leaves        622         566
                                for the logic after it
SRAM write, address and data    setup 50 ps leaves for the logic         812         756
                                before it
Vertex input, inside            period less 400 ps and 27 ps             462         406
``vtx_ready`` output, inside    period less 400 ps and 27 ps             462         406
Quad output, inside             period less 355 ps and 27 ps             507         451
``quad_ready`` input, inside    period less 355 ps and 27 ps             507         451
AHB-Lite, inside                2.5 ns less 1.25 ns and 27 ps            1,223       1,223
Crossings, each way             one core period, latency ignored         889         833
``rst_n`` to ``vtx_ready``      one core period less 400 ps              489         433
(asynchronous drop)
``rst_n`` to ``quad_valid``     one core period less 355 ps              534         478
(asynchronous drop)
Test inputs                     period less 30% of it and 27 ps          595         556
==============================  =======================================  ==========  ==========

The port budgets of the neighbours stay in picoseconds, so the inside
share of each vertex and quad path shrinks by the whole 56 ps. A port's
budget counts from the reference flop's late arrival and the capture from
an early one, so about 67 ps of the clock's derate also falls inside the
406 and 451 ps. On the released compact top timed at 833 ps, the closest
input paths are ``quad_ready`` to the enable of the reorder buffer's skid
clock gate, at +4.6 ps, and the vertex beat's wire through nine buffers to
the hub's beat register (``vtx_data[41]``), at +31.4 ps. ``vtx_ready``
keeps +129.4 ps and the quad outputs +99.0 ps. The SRAM read, at 566 ps,
is the tightest register budget, but the slowest read (vertex-cache bank 1
to ``u_broadcast``) keeps +224.0 ps, with the SRAM's clock 34.7 ps after
the capturing flop's. The SRAM writes keep +20.6 ps (``u_collect`` into
reorder bank 4). The grade's repair therefore treats the input paths as
the critical port class.

15.3 Clock trunk and skew
-------------------------

The trunk is built by the script of section 13.1 from the compact
floorplan, and balanced to the mean arrival that the ``wlx_tile_1200`` view
gives for its own tree. Its delay buffers therefore follow the tile's tree,
and its stages and wires do not change. The grade uses no useful skew. The
hub's tree is built with a bound of 30 ps of skew, as in release 1.1, and
the extracted skew can stand a few picoseconds above that bound. Skew
between a launching and a capturing flop is taken from the 806 ps of a
register path, and sign-off times every path with the extracted arrivals,
so the skew needs no budget of its own. Release 1.1 measured 22.5 ps at SS
and 19.1 ps at FF at the compact top's flops.

15.4 Threshold voltages
-----------------------

The rules of section 12.5 hold, with the grade's margins. Synthesis and
repair may use SLVT in any logic cell, flops and clock gates stay RVT, and
the clock trees' buffers SLVT. The tile's Vt recovery keeps 20 ps of setup
and 10 ps of hold on every path through a moved cell, because flat timing
across the hierarchy reads a tile's paths up to 11.4 ps worse than the tile
alone (release 1.1). The top's recovery keeps 5 ps of setup and 10 ps of
hold. SLVT must stay at 35% of each level's cells or less, and RVT at 30%
or more.

Unlike section 12.5, the grade's top recovery times the ECO's layout on
parasitics extracted again as sign-off extracts them, and the top's final
parasitics come from the same extraction. On them the flow and sign-off
read every path into or out of a tile or SRAM, and every path inside the
hub, within 0.6 ps, where the router's own extraction read single paths up
to 14.2 ps better than sign-off. The cells on the paths to and from the
tiles and SRAMs are therefore free to move toward RVT. The cells on the
paths of the ports keep their Vt, because flat timing across the tiles
counts the port budgets from another reference register than the top
alone and read a freed ``scan_out`` path 27.5 ps under the top's figure.

The misses of section 15.1 cover 2,804 tile endpoints and 293 hub
endpoints. Their paths hold 25,372 of the tile's 58,976 logic cells, so the
repair picks cells by need and sizes them, and does not swap whole paths:
every logic cell of those paths in SLVT would make 43.8% of the tile SLVT,
over the ceiling, and still miss by 11.1 ps (design review, row G6). The
grade expects about 5% of the tile's cells and about 15% of the top's to
end in SLVT after repair, far below the ceiling, and less after recovery.

15.5 Static IR drop
-------------------

Each rail may drop 3% of VDD, as in section 12.3. The grade gives 0.5% to the
tile and 2.5% to the top, against 1% and 2% at 1.125 GHz, because the tile
measures 0.254% on VDD and 0.323% on VSS there. Drop follows the switching
current, which scales with the clock by 1.2 / 1.125 = 1.067, so the grade
expects about 0.27% and 0.35% at the tile and 1.58% and 1.88% at the top
(from 1.485% and 1.760%), within both shares.

15.6 Expected cost
------------------

The grade costs leakage, power and cell area, and no outline area. The
table gives the estimate against release 1.1.

===========================  ==============================  ==============================
Item                         Release 1.1, compact top         Grade, expected
===========================  ==============================  ==============================
Outline                      214,991 um2 box, tile            unchanged
                             164.16 x 95.04 um
Tile cell area at synthesis  7,677.4 um2                      about 0.2% more
Tile SLVT share              2.9%                             about 5%
Top SLVT share               11.3%                            about 15%
Top leakage at TT            65.37 uW, own cells              about 1.5 times
Power at TT, workload        237.9 mW                         about 254 mW (x 1.067), plus
                                                              the leakage above
===========================  ==============================  ==============================

The measured figures are in the README's targets table.
