#!/usr/bin/env python3
# ============================================================================
# wlx_golden.py
# Exact golden vectors for the model self-test
# ============================================================================

import os
import random
import sys
from fractions import Fraction
from math import isqrt

QNAN = 0x7FC00000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000
HALF = 0x3F000000
TWO = 0x40000000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MASK24 = (1 << 24) - 1
FIX_MAX = (1 << 23) - 1
FIX_MIN = -(1 << 23)


def pow2(k):
    return Fraction(2) ** k


# ============================================================================
# Number format
# ============================================================================

def decode(bits):
    """Returns ('nan',), ('inf', sign), ('zero', sign) or ('num', sign, value)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ('nan',) if fraction else ('inf', sign)
    if exponent == 0:
        return ('zero', sign)
    value = Fraction((1 << 23) | fraction) * pow2(exponent - 150)
    return ('num', sign, -value if sign else value)


def is_nan(bits):
    return decode(bits)[0] == 'nan'


def exact(d):
    return d[2] if d[0] == 'num' else Fraction(0)


def floor_log2(q):
    e = q.numerator.bit_length() - q.denominator.bit_length()
    if q < pow2(e):
        e -= 1
    return e


def nearest_even(q):
    low = q.numerator // q.denominator
    rest = q - low
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low % 2 == 1):
        return low + 1
    return low


def round_value(v):
    """Rounds a nonzero exact value as section 4 states."""
    sign = 1 if v < 0 else 0
    magnitude = abs(v)
    e = floor_log2(magnitude)
    significand = nearest_even(magnitude / pow2(e - 23))
    if significand == 1 << 24:
        significand >>= 1
        e += 1
    if e >= 128:
        return (sign << 31) | PLUS_INF
    if e < -126:
        return sign << 31
    return (sign << 31) | ((e + 127) << 23) | (significand & 0x7FFFFF)


# ============================================================================
# Arithmetic operations
# ============================================================================

def fma(a, b, c):
    da, db, dc = decode(a), decode(b), decode(c)
    if 'nan' in (da[0], db[0], dc[0]):
        return QNAN
    product_sign = ((a ^ b) >> 31) & 1
    product_inf = da[0] == 'inf' or db[0] == 'inf'
    product_zero = da[0] == 'zero' or db[0] == 'zero'
    if product_inf and product_zero:
        return QNAN
    if product_inf and dc[0] == 'inf' and dc[1] != product_sign:
        return QNAN
    if product_inf:
        return (product_sign << 31) | PLUS_INF
    if dc[0] == 'inf':
        return (dc[1] << 31) | PLUS_INF
    v = exact(da) * exact(db) + exact(dc)
    if v == 0:
        if product_zero and dc[0] == 'zero' and product_sign == 1 and dc[1] == 1:
            return MINUS_ZERO
        return PLUS_ZERO
    return round_value(v)


def neg(a):
    return a ^ 0x80000000


def fmul(a, b):
    return fma(a, b, MINUS_ZERO)


def fadd(a, b):
    return fma(a, ONE, b)


def fsub(a, b):
    return fadd(a, neg(b))


def order_key(bits):
    d = decode(bits)
    if d[0] == 'nan':
        return None
    if d[0] == 'inf':
        return -pow2(200) if d[1] else pow2(200)
    return exact(d)


def compare(a, b, relation):
    ka, kb = order_key(a), order_key(b)
    if ka is None or kb is None:
        return False
    return relation(ka, kb)


def lt(a, b):
    return compare(a, b, lambda x, y: x < y)


def gt(a, b):
    return compare(a, b, lambda x, y: x > y)


def le(a, b):
    return compare(a, b, lambda x, y: x <= y)


def ge(a, b):
    return compare(a, b, lambda x, y: x >= y)


def eq(a, b):
    return compare(a, b, lambda x, y: x == y)


def fmax(a, b):
    return a if gt(a, b) else b


def fmin(a, b):
    return a if lt(a, b) else b


def negative(a):
    return lt(a, PLUS_ZERO)


def recip_seed(i):
    q = Fraction(131072, 257 + 2 * i)
    n = nearest_even(q)
    assert q - (n - 1) != Fraction(1, 2) and n - q != Fraction(1, 2)
    assert 1 <= n - 256 <= 254
    return n - 256


def rsqrt_seed(j):
    m = j & 63
    v = Fraction(129 + 2 * m, 128 if j < 64 else 64)
    four_x = Fraction(4 * 512 * 512) / v
    root = isqrt(four_x.numerator // four_x.denominator)
    assert four_x != (2 * (root // 2) + 1) ** 2
    n = (root + 1) // 2
    big = 134217728 if j < 64 else 67108864
    assert (2 * n - 1) ** 2 * (129 + 2 * m) <= big < (2 * n + 1) ** 2 * (129 + 2 * m)
    assert 1 <= n - 256 <= 254
    return n - 256


def recip(d):
    dd = decode(d)
    sign = (d >> 31) & 1
    if dd[0] == 'nan':
        return QNAN
    if dd[0] == 'inf':
        return sign << 31
    if dd[0] == 'zero':
        return (sign << 31) | PLUS_INF
    e = ((d >> 23) & 0xFF) - 127
    if e >= 126:
        return sign << 31
    i = (d >> 16) & 0x7F
    x0 = (sign << 31) | ((-e - 1 + 127) << 23) | (recip_seed(i) << 15)
    err = fma(neg(d), x0, ONE)
    return fma(x0, err, x0)


def rsqrt(d):
    dd = decode(d)
    if dd[0] == 'nan':
        return QNAN
    if dd[0] == 'zero':
        return (dd[1] << 31) | PLUS_INF
    if (d >> 31) & 1:
        return QNAN
    if dd[0] == 'inf':
        return PLUS_ZERO
    e = ((d >> 23) & 0xFF) - 127
    k = e // 2
    j = ((e & 1) << 6) | ((d >> 17) & 0x3F)
    x0 = ((-k - 1 + 127) << 23) | (rsqrt_seed(j) << 15)
    t = fmul(d, x0)
    u = fma(neg(t), x0, ONE)
    h = fmul(x0, HALF)
    return fma(h, u, x0)


def to_fix(a):
    """Signed 16.8 as a Python integer."""
    d = decode(a)
    if d[0] == 'nan' or d[0] == 'zero':
        return 0
    if d[0] == 'inf':
        return FIX_MIN if d[1] else FIX_MAX
    return max(FIX_MIN, min(FIX_MAX, nearest_even(d[2] * 256)))


def to_unorm(a, n):
    d = decode(a)
    if d[0] == 'nan':
        return 0
    if d[0] == 'inf':
        v = Fraction(0) if d[1] else Fraction(1)
    else:
        v = min(Fraction(1), max(Fraction(0), exact(d)))
    return nearest_even(v * ((1 << n) - 1))


def to_float(k):
    if k == 0:
        return PLUS_ZERO
    return round_value(Fraction(k, 256))


# ============================================================================
# Configuration
# ============================================================================

CFG_FIELDS = ['vp_scale_x', 'vp_scale_y', 'vp_scale_z', 'vp_offset_x', 'vp_offset_y',
              'vp_offset_z', 'guard_x', 'guard_y', 'line_width', 'point_size',
              'stipple_pattern', 'stipple_repeat', 'stipple_enable', 'aa_enable', 'cap_mode']


def cfg_default(**changes):
    cfg = dict(vp_scale_x=ONE, vp_scale_y=ONE, vp_scale_z=ONE,
               vp_offset_x=0, vp_offset_y=0, vp_offset_z=0,
               guard_x=ONE, guard_y=ONE, line_width=ONE, point_size=ONE,
               stipple_pattern=0xFFFF, stipple_repeat=0, stipple_enable=0,
               aa_enable=0, cap_mode=0)
    for key, value in changes.items():
        assert key in cfg
        cfg[key] = value
    return cfg


def cfg_packet(cfg):
    word0 = (cfg['vp_offset_x'] << 96) | (cfg['vp_scale_z'] << 64) | \
            (cfg['vp_scale_y'] << 32) | cfg['vp_scale_x']
    word1 = (cfg['guard_y'] << 96) | (cfg['guard_x'] << 64) | \
            (cfg['vp_offset_z'] << 32) | cfg['vp_offset_y']
    word2 = (cfg['cap_mode'] << 90) | (cfg['aa_enable'] << 89) | \
            (cfg['stipple_enable'] << 88) | (cfg['stipple_repeat'] << 80) | \
            (cfg['stipple_pattern'] << 64) | (cfg['point_size'] << 32) | cfg['line_width']
    return (word2 << 256) | (word1 << 128) | word0


# ============================================================================
# Lane processing
# ============================================================================

def saturate(v):
    return max(FIX_MIN, min(FIX_MAX, v))


def bad_input(vertex):
    return any(decode(c)[0] in ('nan', 'inf') for c in vertex)


def distances(cfg, v):
    x, y, z, w = v
    gx, gy = cfg['guard_x'], cfg['guard_y']
    return [fma(gx, w, x), fma(gx, w, neg(x)), fma(gy, w, y), fma(gy, w, neg(y)),
            z, fsub(w, z)]


def project(cfg, v):
    x, y, z, w = v
    rw = recip(w)
    big_x = fma(fmul(x, cfg['vp_scale_x']), rw, cfg['vp_offset_x'])
    big_y = fma(fmul(y, cfg['vp_scale_y']), rw, cfg['vp_offset_y'])
    big_z = fma(fmul(z, cfg['vp_scale_z']), rw, cfg['vp_offset_z'])
    return {'X': big_x, 'Y': big_y, 'x': to_fix(big_x), 'y': to_fix(big_y),
            'z': to_unorm(big_z, 24),
            'nan': is_nan(big_x) or is_nan(big_y) or is_nan(big_z)}


def major_length(p, q):
    return max(abs(q['x'] - p['x']), abs(q['y'] - p['y']))


def pack_quad(corners, attributes):
    quad = 0
    for k, (x, y, z) in enumerate(corners):
        quad |= (x & MASK24) << (72 * k)
        quad |= (y & MASK24) << (72 * k + 24)
        quad |= (z & MASK24) << (72 * k + 48)
    for position, width, value in attributes:
        assert 0 <= value < (1 << width)
        quad |= value << position
    return quad


def segment(cfg, a, b, carry_in, first, trace=None):
    """Returns (cull, quad, carry)."""
    modulus = (cfg['stipple_repeat'] + 1) * 4096
    if bad_input(a) or bad_input(b):
        return 1, 0, carry_in

    dist_a = distances(cfg, a)
    dist_b = distances(cfg, b)
    out_a = [negative(d) for d in dist_a]
    out_b = [negative(d) for d in dist_b]
    clip_cull = any(out_a[p] and out_b[p] for p in range(6))

    t_in, t_out = PLUS_ZERO, ONE
    if not clip_cull:
        params = {}
        for p in range(6):
            if out_a[p] or out_b[p]:
                params[p] = fmul(dist_a[p], recip(fsub(dist_a[p], dist_b[p])))
        if any(is_nan(t) for t in params.values()):
            clip_cull = True
        for p in range(6):
            if out_a[p]:
                t_in = fmax(params[p], t_in)
            if out_b[p]:
                t_out = fmin(params[p], t_out)
        if gt(t_in, t_out):
            clip_cull = True
    start_clipped = any(out_a)
    end_clipped = any(out_b)
    if trace is not None:
        trace.update(dist_a=dist_a, dist_b=dist_b, t_in=t_in, t_out=t_out)

    if not clip_cull:
        deltas = [fsub(b[i], a[i]) for i in range(4)]
        start = [fma(t_in, deltas[i], a[i]) for i in range(4)] if start_clipped else list(a)
        end = [fma(t_out, deltas[i], a[i]) for i in range(4)] if end_clipped else list(b)
        if not gt(start[3], PLUS_ZERO) or not gt(end[3], PLUS_ZERO):
            clip_cull = True

    screen_a = project(cfg, a) if gt(a[3], PLUS_ZERO) else None
    screen_b = project(cfg, b) if gt(b[3], PLUS_ZERO) else None
    if screen_a is not None and (is_nan(screen_a['X']) or is_nan(screen_a['Y'])):
        screen_a = None
    if screen_b is not None and (is_nan(screen_b['X']) or is_nan(screen_b['Y'])):
        screen_b = None
    if not clip_cull:
        s = project(cfg, start)
        e = project(cfg, end)
        if s['nan'] or e['nan']:
            clip_cull = True
    if clip_cull:
        if screen_a is not None and screen_b is not None:
            return 1, 0, (carry_in + major_length(screen_a, screen_b)) % modulus
        return 1, 0, carry_in

    if trace is not None:
        trace.update(start=start, end=end, S=dict(s), E=dict(e))
    f_point = screen_a if screen_a is not None else s
    g_point = screen_b if screen_b is not None else e
    count = (carry_in + major_length(f_point, s)) % modulus
    carry = (carry_in + major_length(f_point, g_point)) % modulus

    sx, sy, ex, ey = s['x'], s['y'], e['x'], e['y']
    if cfg['aa_enable'] == 0 and cfg['line_width'] == ONE:
        dx, dy = ex - sx, ey - sy
        x_major = abs(dx) >= abs(dy)
        forward = (dx >= 0) if x_major else (dy >= 0)

        def inside(px, py):
            return abs((px & 255) - 128) + abs((py & 255) - 128) < 128

        def moved(c):
            base = c - (c & 255)
            return saturate(base if forward else base + 256)

        s_inside, e_inside = inside(sx, sy), inside(ex, ey)
        if s_inside:
            if x_major:
                sx = moved(sx)
            else:
                sy = moved(sy)
        if e_inside:
            if x_major:
                ex = moved(ex)
            else:
                ey = moved(ey)
    dx, dy = ex - sx, ey - sy
    if abs(dx) <= 1 and abs(dy) <= 1:
        return 1, 0, carry

    lw = cfg['line_width']
    cap = cfg['cap_mode'] if cfg['cap_mode'] != 3 else 0
    if cfg['aa_enable'] == 0:
        h = to_fix(fmul(lw, HALF))
        n = (0, h) if abs(dx) >= abs(dy) else (h, 0)
        c0 = (saturate(sx - n[0]), saturate(sy - n[1]))
        c1 = (saturate(sx + n[0]), saturate(sy + n[1]))
        c2 = (saturate(ex + n[0]), saturate(ey + n[1]))
        c3 = (saturate(ex - n[0]), saturate(ey - n[1]))
        cover_w = cover_l = 0
    else:
        fx, fy = to_float(dx), to_float(dy)
        len2 = fma(fx, fx, fmul(fy, fy))
        rl = rsqrt(len2)
        ramp = fadd(fmul(lw, HALF), HALF)
        ext = ramp if cap in (1, 2) else HALF
        ka, ke = fmul(ramp, rl), fmul(ext, rl)
        ox, oy = to_fix(fmul(neg(fy), ka)), to_fix(fmul(fx, ka))
        ddx, ddy = to_fix(fmul(fx, ke)), to_fix(fmul(fy, ke))
        c0 = (saturate(saturate(sx - ddx) - ox), saturate(saturate(sy - ddy) - oy))
        c1 = (saturate(saturate(sx - ddx) + ox), saturate(saturate(sy - ddy) + oy))
        c2 = (saturate(saturate(ex + ddx) + ox), saturate(saturate(ey + ddy) + oy))
        c3 = (saturate(saturate(ex + ddx) - ox), saturate(saturate(ey + ddy) - oy))
        cover_w = max(0, min(65535, to_fix(fadd(ramp, ramp))))
        cover_l = max(0, min(FIX_MAX, to_fix(fma(ext, TWO, fmul(len2, rl)))))
        if trace is not None:
            trace.update(len2=len2, rl=rl, O=(ox, oy), D=(ddx, ddy))

    corners = [(c0[0], c0[1], s['z']), (c1[0], c1[1], s['z']),
               (c2[0], c2[1], e['z']), (c3[0], c3[1], e['z'])]
    attributes = [
        (288, 2, cfg['aa_enable']),
        (290, 2, cap if cfg['aa_enable'] else 0),
        (292, 1, first),
        (293, 1, int(start_clipped)),
        (294, 1, int(end_clipped)),
        (296, 20, count),
        (316, 16, cfg['stipple_pattern']),
        (332, 8, cfg['stipple_repeat']),
        (340, 1, cfg['stipple_enable']),
        (344, 16, cover_w),
        (360, 24, cover_l),
    ]
    return 0, pack_quad(corners, attributes), carry


def point(cfg, p, trace=None):
    size = cfg['point_size']
    if bad_input(p) or not gt(p[3], PLUS_ZERO) or not gt(size, PLUS_ZERO):
        return 1, 0, 0
    s = project(cfg, p)
    if s['nan']:
        return 1, 0, 0
    h = fmul(size, HALF)
    left, right = fsub(s['X'], h), fadd(s['X'], h)
    bottom, top = fsub(s['Y'], h), fadd(s['Y'], h)

    def band(guard, scale, offset):
        low = fma(neg(guard), scale, offset)
        high = fma(guard, scale, offset)
        return fmin(low, high), fmax(low, high)

    xl, xh = band(cfg['guard_x'], cfg['vp_scale_x'], cfg['vp_offset_x'])
    yl, yh = band(cfg['guard_y'], cfg['vp_scale_y'], cfg['vp_offset_y'])
    if le(right, xl) or ge(left, xh) or le(top, yl) or ge(bottom, yh):
        return 1, 0, 0
    cl, cr = fmax(left, xl), fmin(right, xh)
    cb, ct = fmax(bottom, yl), fmin(top, yh)
    rs = recip(size)
    s0 = fmul(fsub(cl, left), rs)
    s1 = fmul(fsub(cr, left), rs)
    t0 = fmul(fsub(cb, bottom), rs)
    t1 = fmul(fsub(ct, bottom), rs)
    clipped = not (eq(cl, left) and eq(cr, right) and eq(cb, bottom) and eq(ct, top))
    if trace is not None:
        trace.update(S=dict(s), edges=(left, right, bottom, top), band=(xl, xh, yl, yh),
                     clip=(cl, cr, cb, ct), tex=(s0, s1, t0, t1))
    z = s['z']
    corners = [(to_fix(cl), to_fix(cb), z), (to_fix(cr), to_fix(cb), z),
               (to_fix(cr), to_fix(ct), z), (to_fix(cl), to_fix(ct), z)]
    attributes = [
        (288, 2, 2),
        (293, 1, int(clipped)),
        (296, 16, to_unorm(s0, 16)),
        (312, 16, to_unorm(s1, 16)),
        (328, 16, to_unorm(t0, 16)),
        (344, 16, to_unorm(t1, 16)),
    ]
    return 0, pack_quad(corners, attributes), 0


# ============================================================================
# Encoding helpers
# ============================================================================

def f32(text):
    """Binary32 bits of a decimal or fraction string that is exactly representable."""
    q = Fraction(text)
    if q == 0:
        return MINUS_ZERO if text.strip().startswith('-') else PLUS_ZERO
    bits = round_value(q)
    assert exact(decode(bits)) == q, text
    return bits


def exact_bits(q):
    if q == 0:
        return PLUS_ZERO
    bits = round_value(q)
    assert exact(decode(bits)) == q, q
    return bits


def nearest_bits(q):
    return PLUS_ZERO if q == 0 else round_value(q)


def vec(*components):
    return tuple(c if isinstance(c, int) else f32(c) for c in components)


def pack_vertex(v):
    x, y, z, w = v
    return (w << 96) | (z << 64) | (y << 32) | x


def name_bits(name):
    raw = name.encode('ascii')[:32]
    return int.from_bytes(raw.rjust(32, b'\0'), 'big')


# ============================================================================
# Arithmetic cases
# ============================================================================

OP_FMA, OP_MUL, OP_ADD, OP_SUB, OP_NEG, OP_RECIP, OP_RSQRT = range(7)
OP_FIX, OP_UNORM24, OP_UNORM16, OP_FLOAT, OP_RECIP_TABLE, OP_RSQRT_TABLE = range(7, 13)


def fp_expected(op, a, b, c):
    if op == OP_FMA:
        return fma(a, b, c)
    if op == OP_MUL:
        return fmul(a, b)
    if op == OP_ADD:
        return fadd(a, b)
    if op == OP_SUB:
        return fsub(a, b)
    if op == OP_NEG:
        return neg(a)
    if op == OP_RECIP:
        return recip(a)
    if op == OP_RSQRT:
        return rsqrt(a)
    if op == OP_FIX:
        return to_fix(a) & MASK24
    if op == OP_UNORM24:
        return to_unorm(a, 24)
    if op == OP_UNORM16:
        return to_unorm(a, 16)
    if op == OP_FLOAT:
        k = a & ((1 << 26) - 1)
        return to_float(k - (1 << 26) if k >> 25 else k)
    if op == OP_RECIP_TABLE:
        return recip_seed(a)
    if op == OP_RSQRT_TABLE:
        return rsqrt_seed(a)
    raise ValueError(op)


SPECIAL = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
           0x3F800000, 0xBF800000, 0x3F000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
           0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x3F7FFFFF, 0x3FFFFFFF,
           0x00FFFFFF, 0x01000000, 0x7F000000, 0x7E800000, 0x5E800000, 0x1F800000,
           0x20000000, 0x40400000]


def random_float(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice(SPECIAL)
    if pick < 0.25:
        return rng.getrandbits(32)
    if pick < 0.40:
        exponent = rng.choice([1, 2, 3, 125, 126, 127, 128, 252, 253, 254])
    elif pick < 0.55:
        exponent = rng.randint(0, 255)
    else:
        exponent = rng.randint(110, 145)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction &= ~((1 << rng.randint(10, 23)) - 1)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def fp_cases(rng, count):
    cases = []
    for i in range(128):
        cases.append((OP_RECIP_TABLE, i, 0, 0))
        cases.append((OP_RSQRT_TABLE, i, 0, 0))
    for a in SPECIAL:
        for op in (OP_NEG, OP_RECIP, OP_RSQRT, OP_FIX, OP_UNORM24, OP_UNORM16):
            cases.append((op, a, 0, 0))
        for b in SPECIAL:
            cases.append((OP_MUL, a, b, 0))
            cases.append((OP_ADD, a, b, 0))
            cases.append((OP_FMA, a, b, rng.choice(SPECIAL)))
    for k in [0, 1, -1, 2, 127, 128, 129, 255, 256, (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
              (1 << 24) + 2, (1 << 24) + 3, (1 << 25) - 1, -(1 << 25), -(1 << 25) + 1,
              (1 << 25) - 2, (1 << 25) - 3]:
        cases.append((OP_FLOAT, k & ((1 << 26) - 1), 0, 0))
    # exponent edges of the reciprocal and the square root
    for exponent in [1, 2, 126, 127, 128, 251, 252, 253, 254]:
        for fraction in [0, 1, 0x400000, 0x7FFFFF, 0x10000, 0x20000]:
            for sign in (0, 1):
                d = (sign << 31) | (exponent << 23) | fraction
                cases.append((OP_RECIP, d, 0, 0))
                cases.append((OP_RSQRT, d, 0, 0))
    # conversions around ties and limits
    for value in ['0.5', '-0.5', '1.5', '2.5', '0.001953125', '0.005859375', '-0.005859375',
                  '32767.99609375', '-32768', '32768', '-32768.00390625', '0.99999994',
                  '1', '-0', '1.00000012', '0.0000152587890625', '0.00000762939453125']:
        a = nearest_bits(Fraction(value))
        if value.startswith('-') and a == PLUS_ZERO:
            a = MINUS_ZERO
        for op in (OP_FIX, OP_UNORM24, OP_UNORM16):
            cases.append((op, a, 0, 0))
    while len(cases) < count:
        pick = rng.random()
        a, b, c = random_float(rng), random_float(rng), random_float(rng)
        if pick < 0.45:
            if rng.random() < 0.3:
                # near cancellation of the product and the addend
                product = fmul(a, b)
                c = neg(product) ^ rng.choice([0, 1, 2, 3, 0x100])
            cases.append((OP_FMA, a, b, c))
        elif pick < 0.55:
            cases.append((OP_MUL, a, b, 0))
        elif pick < 0.65:
            cases.append((rng.choice([OP_ADD, OP_SUB]), a, b, 0))
        elif pick < 0.75:
            cases.append((OP_RECIP, a, 0, 0))
        elif pick < 0.85:
            cases.append((OP_RSQRT, a & 0x7FFFFFFF if rng.random() < 0.8 else a, 0, 0))
        elif pick < 0.95:
            cases.append((rng.choice([OP_FIX, OP_UNORM24, OP_UNORM16]), a, 0, 0))
        else:
            cases.append((OP_FLOAT, rng.getrandbits(26), 0, 0))
    return [(op, a, b, c, fp_expected(op, a, b, c)) for op, a, b, c in cases]


# ============================================================================
# Lane cases
# ============================================================================

KIND_SEGMENT, KIND_POINT = 0, 1


def at(cfg, sx, sy, z='0.5', w='1'):
    """Clip-space vertex that projects exactly onto screen position (sx, sy) in pixels.

    The reciprocal of w is not exact, so x and y are moved by a few units in the
    last place until the projected X and Y equal the target."""
    ww = exact_bits(Fraction(w))
    rw = recip(ww)
    vertex = []
    for target, scale, offset in ((Fraction(sx), cfg['vp_scale_x'], cfg['vp_offset_x']),
                                  (Fraction(sy), cfg['vp_scale_y'], cfg['vp_offset_y'])):
        guess = nearest_bits((target - exact(decode(offset))) / exact(decode(scale)) *
                             Fraction(w))
        found = None
        for step in sorted(range(-4096, 4097), key=abs):
            candidate = guess + step
            if (candidate ^ guess) >> 31:
                continue
            projected = fma(fmul(candidate, scale), rw, offset)
            if decode(projected)[0] in ('num', 'zero') and exact(decode(projected)) == target:
                found = candidate
                break
        assert found is not None, (sx, sy)
        vertex.append(found)
    return (vertex[0], vertex[1], exact_bits(Fraction(z) * Fraction(w)), ww)


def directed_cases():
    """(name, kind, cfg, a, b, carry_in, first, chain)"""
    cases = []

    def seg(name, cfg, a, b, carry_in=0, first=1, chain=0):
        cases.append((name, KIND_SEGMENT, cfg, a, b, carry_in, first, chain))

    def pt(name, cfg, p):
        cases.append((name, KIND_POINT, cfg, p, (0, 0, 0, 0), 0, 0, 0))

    # Aliased lines
    screen = cfg_default(vp_scale_x=f32('16'), vp_scale_y=f32('16'),
                         vp_offset_x=f32('256'), vp_offset_y=f32('256'),
                         guard_x=f32('4'), guard_y=f32('4'), line_width=f32('3'),
                         stipple_repeat=7, stipple_pattern=0x0F0F, stipple_enable=1)
    seg('aliased x-major', screen, vec('-2', '-1', '0.25', '1'), vec('2', '1', '0.75', '1'))
    seg('aliased y-major', screen, vec('0.5', '-2', '0.25', '1'), vec('-1', '2', '0.75', '1'))
    seg('aliased x-major backward', screen, vec('2', '1', '0.75', '1'),
        vec('-2', '-1', '0.25', '1'), carry_in=1000, first=0)
    seg('aliased width 2.5', cfg_default(**dict(screen, line_width=f32('2.5'))),
        vec('-2', '-1', '0.25', '1'), vec('2', '1.5', '0.75', '2'))

    # Width-one snap, every combination of S and E inside or outside their
    # diamonds on both axes and in both directions
    unit = cfg_default(vp_scale_x=f32('16'), vp_scale_y=f32('16'),
                       vp_offset_x=f32('256'), vp_offset_y=f32('256'),
                       stipple_repeat=3, stipple_enable=1, stipple_pattern=0x3333)
    snaps = [
        ('snap S in E in +x', (256.5, 256.5), (260.5, 257.5)),
        ('snap S in E out +x', (256.5, 256.5), (260, 257.5)),
        ('snap S out E in +x', (256, 256.5), (260.5, 257.5)),
        ('snap S out E out +x', (256.0078125, 256.0078125), (260, 257.0078125)),
        ('snap S in E in -x', (260.5, 257.5), (256.5, 256.5)),
        ('snap S out E in -x', (260, 257.5), (256.5, 256.5)),
        ('snap S in E in +y', (256.5, 256.5), (257.5, 260.5)),
        ('snap S in E out +y', (256.5, 256.5), (257.5, 260)),
        ('snap S in E in -y', (257.5, 260.5), (256.5, 256.5)),
        ('snap S in E out -y', (257.5, 260.5), (256.5, 256)),
        ('snap on diamond edge', (256.25, 256.75), (259.25, 259.75)),
        ('snap inside diamond edge', (256.25390625, 256.75), (259.25390625, 259.75)),
        ('snap to zero length', (256.5, 256.5), (256.75, 256.5)),
        ('snap major flips', (256.0625, 256.5), (258.9375, 258.546875)),
        ('snap near 16.8 top', (32767.5, 0.5), (32760.5, 0.5)),
    ]
    for name, (x0, y0), (x1, y1) in snaps:
        cfg = unit
        if x0 > 30000:
            cfg = cfg_default(**dict(unit, vp_offset_x=f32('32764'), vp_offset_y=f32('0')))
        seg(name, cfg, at(cfg, Fraction(x0), Fraction(y0)), at(cfg, Fraction(x1), Fraction(y1)))

    # Clipping at each plane, at either end
    clip = cfg_default(vp_scale_x=f32('100'), vp_scale_y=f32('100'),
                       vp_offset_x=f32('200'), vp_offset_y=f32('200'),
                       guard_x=f32('1.5'), guard_y=f32('1.5'), line_width=f32('2'),
                       stipple_repeat=255, stipple_enable=1, stipple_pattern=0xA5A5)
    inner = vec('0.25', '0.125', '0.5', '1')
    outer = {
        'left': vec('-2', '0.25', '0.5', '1'),
        'right': vec('2', '-0.25', '0.5', '1'),
        'bottom': vec('0.5', '-2', '0.25', '1'),
        'top': vec('-0.5', '2', '0.75', '1'),
        'near': vec('0.5', '0.5', '-0.5', '1'),
        'far': vec('-0.25', '0.5', '1.5', '1'),
    }
    for plane, vertex in outer.items():
        seg('clip %s at start' % plane, clip, vertex, inner, carry_in=12345)
        seg('clip %s at end' % plane, clip, inner, vertex, carry_in=12345)
    seg('clip left and top', clip, outer['left'], vec('0.5', '2', '0.5', '1'))
    seg('clip left and right', clip, outer['left'], outer['right'])
    seg('clip near and far', clip, outer['near'], vec('0.25', '-0.25', '1.5', '1'))
    seg('clip both out left', clip, outer['left'], vec('-1.75', '1', '0.5', '1'), carry_in=77)
    seg('clip corner miss', clip, vec('-2', '1.375', '0.5', '1'), vec('-1', '2', '0.5', '1'),
        carry_in=77)
    seg('clip w crosses zero at end', clip, vec('0.25', '0.125', '0.5', '1'),
        vec('0.5', '0.25', '0.5', '-1'), carry_in=4321)
    seg('clip w crosses zero at start', clip, vec('0.5', '0.25', '0.5', '-1'),
        vec('0.25', '0.125', '0.5', '1'), carry_in=4321)
    seg('clip aa butt', cfg_default(**dict(clip, aa_enable=1)), outer['left'], inner)
    near_case = cfg_default(vp_scale_x=f32('100'), vp_scale_y=f32('100'),
                            vp_offset_x=f32('200'), vp_offset_y=f32('200'))
    seg('near plane P0 P1', near_case, vec('0.5', '0.25', '0.5', '1'),
        vec('0.5', '0.25', '-3', '-1'))
    seg('near plane P1 P0', near_case, vec('0.5', '0.25', '-3', '-1'),
        vec('0.5', '0.25', '0.5', '1'))

    # Degenerate segments
    seg('all-zero vertex', clip, vec('0', '0', '0', '0'), inner, carry_in=500)
    seg('all-zero segment', clip, vec('0', '0', '0', '0'), vec('0', '0', '0', '0'), carry_in=500)
    seg('P to -P', clip, vec('0.5', '0.25', '0.5', '1'), vec('-0.5', '-0.25', '-0.5', '-1'),
        carry_in=500)
    seg('P to -P w 2', clip, vec('0.75', '-0.5', '1', '2'), vec('-0.75', '0.5', '-1', '-2'),
        carry_in=500)
    seg('P to -P default', cfg_default(), vec('0.5', '0.25', '0.5', '1'),
        vec('-0.5', '-0.25', '-0.5', '-1'))
    # Rounding of the clip parameter leaves this one a unit long, so it is kept
    seg('P to -P kept by rounding', clip, (0xBE584A0E, 0x3DA01A37, 0x3E097247, 0x3E970A3D),
        (0x3E584A0E, 0xBDA01A37, 0xBE097247, 0xBE970A3D), carry_in=500)
    seg('same vertex', clip, inner, inner, carry_in=500)

    # Antialiased lines, each cap mode
    for cap in range(4):
        aa = cfg_default(**dict(screen, aa_enable=1, cap_mode=cap, line_width=f32('2.5')))
        seg('aa cap %d' % cap, aa, vec('-2', '-1', '0.25', '1'), vec('2', '1.5', '0.75', '1'))
    aa = cfg_default(**dict(screen, aa_enable=1, cap_mode=2, line_width=ONE))
    seg('aa width one, no snap', aa, at(aa, 256.5, 256.5), at(aa, 260.5, 257.5))
    aa = cfg_default(**dict(screen, aa_enable=1, cap_mode=1, line_width=f32('4')))
    seg('aa vertical', aa, vec('0.5', '-2', '0.25', '1'), vec('0.5', '3', '0.75', '1'))
    seg('aa diagonal backward', aa, vec('3', '3', '0.25', '1'), vec('-1', '-1', '0.75', '1'))
    aa = cfg_default(**dict(screen, aa_enable=1, cap_mode=1, line_width=f32('200000')))
    seg('aa saturated coverage', aa, vec('-2', '-1', '0.25', '1'), vec('2', '1.5', '0.75', '1'))

    # Points
    sprite = cfg_default(**dict(clip, point_size=f32('8'), vp_scale_x=f32('128'),
                                vp_scale_y=f32('128'), vp_offset_x=f32('256'),
                                vp_offset_y=f32('256')))
    pt('point inside', sprite, vec('0.25', '-0.125', '0.5', '1'))
    pt('point inside w 4', sprite, vec('1', '-0.5', '2', '4'))
    pt('point across left', sprite, at(sprite, 66, 200))
    pt('point across right', sprite, at(sprite, 445, 200))
    pt('point across bottom', sprite, at(sprite, 200, 67))
    pt('point across top', sprite, at(sprite, 200, 446))
    pt('point across corner', sprite, at(sprite, 65, 447))
    pt('point touches left', sprite, at(sprite, 60, 200))
    pt('point outside right', sprite, at(sprite, 460, 200))
    pt('point outside top', sprite, at(sprite, 200, 500))
    pt('point behind eye', sprite, vec('0.25', '0.25', '0.5', '-1'))
    pt('point w zero', sprite, vec('0', '0', '0', '0'))
    pt('point size zero', cfg_default(**dict(sprite, point_size=PLUS_ZERO)), inner)
    pt('point size negative', cfg_default(**dict(sprite, point_size=f32('-4'))), inner)
    pt('point size NaN', cfg_default(**dict(sprite, point_size=QNAN)), inner)
    pt('point size denormal', cfg_default(**dict(sprite, point_size=0x00000010)), inner)
    big = cfg_default(**dict(sprite, point_size=f32('1000')))
    pt('point larger than band', big, inner)
    flipped = cfg_default(**dict(sprite, vp_scale_y=f32('-128')))
    pt('point flipped y scale', flipped, at(flipped, 200, 67))

    # Stipple carry across the strip A-B-C-D, middle segment clipped away
    strip = cfg_default(**dict(clip, stipple_repeat=2, stipple_pattern=0x00FF))
    a, b = vec('0', '0', '0.5', '1'), vec('2', '0.5', '0.5', '1')
    c, d = vec('2', '1', '0.5', '1'), vec('0', '1', '0.5', '1')
    seg('strip A-B', strip, a, b, first=1)
    seg('strip B-C clipped away', strip, b, c, first=0, chain=1)
    seg('strip C-D', strip, c, d, first=0, chain=1)
    seg('strip D-A', strip, d, a, first=0, chain=1)
    # Middle segment behind the eye, so its carry does not advance
    c2 = vec('0.5', '0.25', '0.5', '-1')
    seg('strip2 A-B', strip, a, vec('0.5', '0.25', '-1', '1'), first=1)
    seg('strip2 B-C behind eye', strip, vec('0.5', '0.25', '-1', '1'), c2, first=0, chain=1)
    seg('strip2 C-D', strip, c2, d, first=0, chain=1)
    # Carry wraps modulo M
    seg('stipple wrap', cfg_default(**dict(strip, stipple_repeat=0)), a, b, carry_in=4000)

    # NaN and infinite inputs
    origin = vec('0', '0', '0.5', '1')
    seg('NaN in A', clip, (QNAN,) + inner[1:], inner, carry_in=321)
    seg('negative NaN in B w', clip, inner, inner[:3] + (0xFFC00001,), carry_in=321)
    seg('inf in B y', clip, inner, (inner[0], PLUS_INF) + inner[2:], carry_in=321)
    seg('-inf in A z', clip, inner[:2] + (MINUS_INF, inner[3]), inner, carry_in=321)
    seg('denormal inputs', clip, (0x00000001, 0x80400000) + inner[2:],
        (0x007FFFFF,) + vec('0.5', '0.5', '1'), carry_in=321)
    seg('huge vertex', clip, vec('0.25', '0.125', '0.5', '1'),
        (0x7F000000, 0x7F000000, 0x7F000000, 0x7F000000), carry_in=321)
    pt('point NaN', sprite, (QNAN,) + origin[1:])
    pt('point inf w', sprite, origin[:3] + (PLUS_INF,))
    pt('point huge w', sprite, (0x7E800000, 0, 0x7E800000, 0x7F000000))
    return cases


# ============================================================================
# Random lane cases
# ============================================================================

def random_scalar(rng, low, high, bits=10):
    return nearest_bits(Fraction(rng.randint(int(low * (1 << bits)), int(high * (1 << bits))),
                               1 << bits))


def random_cfg(rng):
    def pick(common, rare):
        return common() if rng.random() < 0.9 else rng.choice(rare)

    weird = [PLUS_ZERO, MINUS_ZERO, QNAN, PLUS_INF, 0x00000005, f32('-1'), 0x7F000000]
    cfg = cfg_default(
        vp_scale_x=pick(lambda: random_scalar(rng, -1200, 1200, 4), weird),
        vp_scale_y=pick(lambda: random_scalar(rng, -1200, 1200, 4), weird),
        vp_scale_z=pick(lambda: random_scalar(rng, -1, 1, 8), weird),
        vp_offset_x=pick(lambda: random_scalar(rng, -3000, 3000, 4), weird),
        vp_offset_y=pick(lambda: random_scalar(rng, -3000, 3000, 4), weird),
        vp_offset_z=pick(lambda: random_scalar(rng, -0.5, 1.5, 8), weird),
        guard_x=pick(lambda: random_scalar(rng, 0.5, 8, 6), weird),
        guard_y=pick(lambda: random_scalar(rng, 0.5, 8, 6), weird),
        line_width=ONE if rng.random() < 0.4 else pick(lambda: random_scalar(rng, 0, 40, 5),
                                                       weird),
        point_size=pick(lambda: random_scalar(rng, 0, 64, 4), weird),
        stipple_pattern=rng.getrandbits(16),
        stipple_repeat=rng.getrandbits(8),
        stipple_enable=rng.getrandbits(1),
        aa_enable=rng.getrandbits(1),
        cap_mode=rng.getrandbits(2))
    return cfg


def random_vertex(rng):
    if rng.random() < 0.03:
        return tuple(random_float(rng) for _ in range(4))
    w = random_scalar(rng, -1, 4, 8) if rng.random() < 0.9 else rng.choice(
        [PLUS_ZERO, MINUS_ZERO, 0x00000003, 0x0DA24260])
    ww = exact(decode(w))
    span = max(abs(ww), Fraction(1, 4)) * 3

    def component():
        return nearest_bits(Fraction(rng.randint(-1 << 14, 1 << 14), 1 << 14) * span *
                          Fraction(rng.randint(1, 1 << 10), 1 << 10))

    vertex = (component(), component(), nearest_bits(Fraction(rng.randint(-256, 1536), 1024) *
                                                  max(abs(ww), Fraction(1, 8))), w)
    return vertex


def random_cases(rng, count):
    cases = []
    while len(cases) < count:
        cfg = random_cfg(rng)
        if rng.random() < 0.3:
            for _ in range(rng.randint(1, 4)):
                cases.append(('random point', KIND_POINT, cfg, random_vertex(rng),
                              (0, 0, 0, 0), 0, 0, 0))
            continue
        length = rng.randint(1, 6)
        previous = random_vertex(rng)
        for index in range(length):
            vertex = random_vertex(rng)
            if rng.random() < 0.3:
                # short segments exercise snapping and zero length
                vertex = tuple(nearest_bits(exact(decode(previous[i])) + Fraction(
                    rng.randint(-64, 64), 1 << 14)) if i < 2 and decode(previous[i])[0] in
                               ('num', 'zero') else previous[i] for i in range(4))
            cases.append(('random strip', KIND_SEGMENT, cfg, previous, vertex, 0,
                          int(index == 0), int(index > 0)))
            previous = vertex
    return cases


# ============================================================================
# Vector files
# ============================================================================

ITEM_FIELDS = [('name', 256), ('kind', 4), ('first', 4), ('chain', 4), ('spare', 4),
               ('carry_in', 24), ('cfg', 384), ('a', 128), ('b', 128), ('cull', 4),
               ('carry', 24), ('quad', 384)]


def pack_fields(layout, values):
    word = 0
    for name, width in layout:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), name
        word = (word << width) | value
    return word


def evaluate(cases):
    rows = []
    carry = 0
    for name, kind, cfg, a, b, carry_in, first, chain in cases:
        if chain:
            carry_in = carry
        if kind == KIND_SEGMENT:
            cull, quad, carry = segment(cfg, a, b, carry_in, first)
        else:
            cull, quad, carry = point(cfg, a)
        rows.append(dict(name=name_bits(name), kind=kind, first=first, chain=chain,
                         carry_in=carry_in, cfg=cfg_packet(cfg), a=pack_vertex(a),
                         b=pack_vertex(b), cull=cull, carry=carry, quad=quad,
                         text=name))
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: wlx_golden.py OUTPUT_FOLDER')
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20261221)

    fp_rows = fp_cases(rng, 12000)
    with open(os.path.join(folder, 'fp_cases.hex'), 'w') as out:
        for op, a, b, c, expected in fp_rows:
            out.write('%02x%08x%08x%08x%08x\n' % (op, a, b, c, expected))
        out.write('ff%032x\n' % 0)

    items = evaluate(directed_cases()) + evaluate(random_cases(rng, 1500))
    width = sum(w for _, w in ITEM_FIELDS)
    with open(os.path.join(folder, 'item_cases.hex'), 'w') as out:
        for row in items:
            out.write('%0*x\n' % (width // 4, pack_fields(ITEM_FIELDS, row)))
        out.write('%0*x\n' % (width // 4, pack_fields(ITEM_FIELDS, dict(kind=15))))
    with open(os.path.join(folder, 'cases.txt'), 'w') as out:
        for index, row in enumerate(items):
            out.write('%4d %-32s cull %d carry %05x quad %096x\n' %
                      (index, row['text'], row['cull'], row['carry'], row['quad']))
    print('%d arithmetic cases, %d lane cases' % (len(fp_rows), len(items)))


if __name__ == '__main__':
    main()
