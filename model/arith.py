# Bit-exact pixel arithmetic

import numpy as np

# Divider
SEED_BITS = 9


def seed_table(bits):
    """Reciprocal seeds of a U1.17 mantissa indexed by its top bits fraction bits."""
    return np.array([min((1 << 18) - 1, int(round((1 << 18) / (1 + (i + 0.5) / (1 << bits)))))
                     for i in range(1 << bits)], dtype=np.int64)


SEED = seed_table(SEED_BITS)
SEEDS = {SEED_BITS: SEED}

# Merge
PLANE_BITS = 24
PLANE_MAX = (1 << PLANE_BITS) - 1
WEIGHT_BITS = 9
MOTION_ONE = 4096
ALPHA_BITS = 17

# Reconstruction
MANT_BITS = 17
MANT_MAX = (1 << MANT_BITS) - 1
COEF_FRAC = 14
RATIO_FRAC = 16
RATIO_MAX = (1 << 17) - 1

# Tone and YUV
TONE_ENTRIES = 353
TONE_MAX = 4095
YUV_SHIFT = 20


def bitlen(value):
    """Return the bit length of every element (0 for 0)."""
    value = np.asarray(value, dtype=np.int64)
    out = np.zeros(value.shape, dtype=np.int64)
    work = value.copy()
    for step in (32, 16, 8, 4, 2, 1):
        big = work >= (1 << step)
        out += np.where(big, step, 0)
        work = np.where(big, work >> step, work)
    return out + (work > 0)


def recip(divisor, seed_bits=SEED_BITS):
    """Return (r1, p): r1 / 2**18 approximates 2**p / divisor, divisor >= 1."""
    divisor = np.asarray(divisor, dtype=np.int64)
    assert np.all(divisor >= 1), "divisor below one"
    p = bitlen(divisor) - 1

    # normalize to U1.17
    mant = np.where(p >= 17, divisor >> np.maximum(p - 17, 0), divisor << np.maximum(17 - p, 0))

    # seed and one Newton-Raphson step
    if seed_bits not in SEEDS:
        SEEDS[seed_bits] = seed_table(seed_bits)
    r0 = SEEDS[seed_bits][(mant >> (17 - seed_bits)) & ((1 << seed_bits) - 1)]
    t = mant * r0
    e = ((1 << 36) - t) >> 18
    r1 = np.minimum((r0 * e) >> 17, (1 << 18) - 1)
    return r1, p


def scale(numerator, r1, p):
    """Return round(numerator * r1 / 2**(18 + p)), the quotient of a divide."""
    numerator = np.asarray(numerator, dtype=np.int64)
    shift = 18 + p
    return (numerator * r1 + (np.int64(1) << (shift - 1))) >> shift


def divide(numerator, divisor, seed_bits=SEED_BITS):
    r1, p = recip(divisor, seed_bits)
    return scale(numerator, r1, p)


def channel_of(rows, cols):
    """Return the CFA channel (0 R, 1 C, 2 B) of each site."""
    rows = np.asarray(rows) & 1
    cols = np.asarray(cols) & 1
    return np.where((rows == 0) & (cols == 0), 0, np.where((rows == 1) & (cols == 1), 2, 1))


def neighbours(row, offset):
    """Return row shifted by offset along the last axis, edge sites marked invalid."""
    out = np.zeros_like(row)
    valid = np.zeros(row.shape, dtype=bool)
    if offset > 0:
        out[..., :-offset] = row[..., offset:]
        valid[..., :-offset] = True
    else:
        out[..., -offset:] = row[..., :offset]
        valid[..., -offset:] = True
    return out, valid


def merge(lpd_code, spd_code, lpd_black, spd_black, rows, cfg, tables,
          weight_bits=WEIGHT_BITS + 8, alpha_bits=ALPHA_BITS, seed_bits=SEED_BITS,
          motion_bits=MOTION_ONE.bit_length() - 1, detail=None, flicker=None):
    """Merge one frame of defect-corrected codes into the 24-bit plane.

    lpd_code, spd_code: codes after defect correction (H x W).
    lpd_black, spd_black: the same after black level (H x W).
    rows: row index of each line (H), for the CFA phase.
    Returns (plane, select) with select 0 weighted, 1 SPD alone, 2 LPD alone, 3 zero-weight rule,
    4 flicker PS.

    The word lengths default to the RTL's: scaled weights of weight_bits (the
    9-bit table entry and its fraction), the blend factor in U0.alpha_bits, the
    divider seed index of seed_bits and the motion factor in U1.motion_bits. A
    narrower weight drops fraction bits. A dict passed as detail receives the
    motion factor, both scaled weights, the whole motion index and the dark
    sign (PS >= PL at the site and at each neighbour in its motion sum).
    flicker is None with the LED-flicker mode off, or {"active": H x W bool of
    sites in active tiles, "margin": MARGIN}.
    """
    lc = np.asarray(lpd_code, dtype=np.int64)
    sc = np.asarray(spd_code, dtype=np.int64)
    width = lc.shape[1]
    chan = channel_of(np.asarray(rows)[:, None], np.arange(width)[None, :])

    ratio = np.asarray(cfg["ratio"], dtype=np.int64)[chan]
    sat = np.asarray(cfg["lpd_saturation"], dtype=np.int64)[chan]
    floor = np.asarray(cfg["spd_floor"], dtype=np.int64)[chan]

    # normalize
    pl = np.asarray(lpd_black, dtype=np.int64) << 4
    ps = (np.asarray(spd_black, dtype=np.int64) * ratio + 8) >> 4

    # motion sum over same-channel sites x-2, x, x+2
    usable = (lc < sat) & (sc > floor)
    diff = np.abs(pl - ps)
    total = np.where(usable, diff, 0)
    count = usable.astype(np.int64)
    for offset in (-2, 2):
        nd, nvalid = neighbours(diff, offset)
        nu, _ = neighbours(usable, offset)
        take = nvalid & nu
        total = total + np.where(take, nd, 0)
        count = count + take

    noise = np.asarray(tables["noise"], dtype=np.int64)
    entry = noise[sc >> 4]
    threshold = entry & ((1 << 18) - 1)
    inverse = entry >> 18
    excess = total - count * threshold

    # motion index U8.8 from the excess, block-floated to 18 bits
    excess = np.clip(excess, 0, None)
    shift = np.maximum(bitlen(excess) - 18, 0)
    index = ((excess >> shift) * inverse) >> np.maximum(14 - shift, 0)
    index = np.where(shift > 14, (1 << 16) - 1, index)
    index = np.minimum(index, (1 << 16) - 1)

    # motion factor in U1.motion_bits from the U1.8 table
    motion = np.asarray(tables["motion"], dtype=np.int64)
    whole = index >> 8
    frac = index & 255
    lower = motion[whole]
    upper = motion[whole + 1]
    one = 1 << motion_bits
    k = (lower << (motion_bits - 8)) + (((upper - lower) * frac + (1 << (15 - motion_bits))) >> (16 - motion_bits))
    k = np.clip(k, 0, one)
    k = np.where((count == 0) | (total <= count * threshold), one, k)

    # scaled weights with weight_bits - 9 fraction bits
    wl = np.asarray(tables["lpd_weight"], dtype=np.int64)[lc]
    ws = np.asarray(tables["spd_weight"], dtype=np.int64)[sc]
    fraction = weight_bits - WEIGHT_BITS
    drop = motion_bits - fraction
    half = (1 << (drop - 1)) if drop > 0 else 0
    if bool(cfg["prefer_spd"]):
        wl2 = (wl * k + half) >> drop
        ws2 = ws << fraction
    else:
        wl2 = wl << fraction
        ws2 = (ws * k + half) >> drop

    # weighted branch
    total_weight = wl2 + ws2
    safe = np.maximum(total_weight, 1)
    alpha = np.minimum(divide(ws2 << alpha_bits, safe, seed_bits), (1 << alpha_bits) - 1)
    blend = pl + (((ps - pl) * alpha + (1 << (alpha_bits - 1))) >> alpha_bits)

    # LED-flicker sites of active tiles
    flicker_ps = np.zeros(lc.shape, dtype=bool)
    if flicker is not None:
        flicker_ps = np.asarray(flicker["active"], dtype=bool) & (whole >= int(flicker["margin"]))

    # priority select
    plane = np.where(lc >= sat, ps,
             np.where(flicker_ps, ps,
              np.where(sc <= floor, pl,
               np.where(total_weight == 0, pl, blend))))
    select = np.where(lc >= sat, 1,
              np.where(flicker_ps, 4,
               np.where(sc <= floor, 2, np.where(total_weight == 0, 3, 0))))
    if detail is not None:
        # dark sign: PS >= PL at the site and at each neighbour that entered the motion sum
        above = ps >= pl
        dark_sign = above.copy()
        for offset in (-2, 2):
            na, nvalid = neighbours(above, offset)
            nu, _ = neighbours(usable, offset)
            dark_sign &= ~(nvalid & nu) | na
        detail.update(motion=k, motion_one=one, lpd_weight=wl2, spd_weight=ws2, alpha=alpha,
                      whole=whole, dark_sign=dark_sign)
    plane = np.clip(plane, 0, PLANE_MAX)
    return plane, select


def merge_float(lpd_code, spd_code, lpd_black, spd_black, rows, cfg, tables, flicker=None):
    """Float64 reference of merge with the same tables and discrete decisions.

    flicker is None, or the H x W bool mask of the sites that the bit-exact
    merge sent to flicker PS (select code 4), which take PS here too.
    """
    lc = np.asarray(lpd_code, dtype=np.int64)
    sc = np.asarray(spd_code, dtype=np.int64)
    height, width = lc.shape
    chan = channel_of(np.asarray(rows)[:, None], np.arange(width)[None, :])
    ratio = np.asarray(cfg["ratio"], dtype=np.float64)[chan] / 256.0
    sat = np.asarray(cfg["lpd_saturation"], dtype=np.int64)[chan]
    floor = np.asarray(cfg["spd_floor"], dtype=np.int64)[chan]

    pl = np.asarray(lpd_black, dtype=np.float64) * 16.0
    ps = np.asarray(spd_black, dtype=np.float64) * ratio * 16.0

    usable = (lc < sat) & (sc > floor)
    diff = np.abs(pl - ps)
    total = np.where(usable, diff, 0.0)
    count = usable.astype(np.int64)
    for offset in (-2, 2):
        nd, nvalid = neighbours(diff, offset)
        nu, _ = neighbours(usable, offset)
        take = nvalid & nu
        total = total + np.where(take, nd, 0.0)
        count = count + take

    noise = np.asarray(tables["noise"], dtype=np.int64)
    threshold = (noise[sc >> 4] & ((1 << 18) - 1)).astype(np.float64)
    excess = np.clip(total - count * threshold, 0.0, None)
    index = np.clip(16.0 * excess / np.maximum(threshold, 1.0), 0.0, 256.0 - 1.0 / 256)
    motion = np.asarray(tables["motion"], dtype=np.float64)
    whole = np.floor(index).astype(np.int64)
    frac = index - whole
    k = (motion[whole] + (motion[whole + 1] - motion[whole]) * frac) / 256.0
    k = np.where((count == 0) | (total <= count * threshold), 1.0, np.clip(k, 0.0, 1.0))

    wl = np.asarray(tables["lpd_weight"], dtype=np.float64)[lc]
    ws = np.asarray(tables["spd_weight"], dtype=np.float64)[sc]
    if bool(cfg["prefer_spd"]):
        wl = wl * k
    else:
        ws = ws * k
    total_weight = wl + ws
    blend = np.where(total_weight > 0, (wl * pl + ws * ps) / np.where(total_weight > 0, total_weight, 1.0), pl)
    flicker_ps = np.zeros(lc.shape, dtype=bool) if flicker is None else np.asarray(flicker, dtype=bool)
    plane = np.where(lc >= sat, ps, np.where(flicker_ps, ps, np.where(sc <= floor, pl, blend)))
    return plane


def mirror(index, size):
    """Reflect an index about the first and last site, keeping the CFA phase."""
    index = np.where(index < 0, -index, index)
    return np.where(index >= size, 2 * (size - 1) - index, index)


SITE_SCALE = {0: (4, 3, 9), 1: (13, 6, 13), 2: (9, 3, 4)}


def reconstruct(plane, cfg):
    """Return (red, green, blue, exponent) mantissas of one frame of the plane."""
    plane = np.asarray(plane, dtype=np.int64)
    height, width = plane.shape
    ys = np.arange(height)
    xs = np.arange(width)

    def at(dy, dx):
        return plane[mirror(ys + dy, height)[:, None], mirror(xs + dx, width)[None, :]]

    chan = channel_of(ys[:, None], xs[None, :])
    sums = [np.zeros_like(plane) for _ in range(3)]
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            site = channel_of((ys + dy)[:, None], (xs + dx)[None, :])
            value = at(dy, dx)
            for c in range(3):
                sums[c] = sums[c] + np.where(site == c, value, 0)

    # equalize site counts by phase
    centre = np.where(chan == 1, 1, np.where(chan == 0, 0, 2))
    scaled = []
    for c in range(3):
        factor = np.choose(centre, [SITE_SCALE[0][c], SITE_SCALE[1][c], SITE_SCALE[2][c]])
        scaled.append(sums[c] * factor)

    # ratio divide on block-floated sums
    largest = np.maximum(np.maximum(scaled[0], scaled[1]), scaled[2])
    shift = np.maximum(bitlen(largest) - 18, 0)
    red_sum = scaled[0] >> shift
    clear_sum = np.maximum(scaled[1] >> shift, 1)
    blue_sum = scaled[2] >> shift
    r1, p = recip(clear_sum)
    ratio_red = np.minimum(scale(red_sum << RATIO_FRAC, r1, p), RATIO_MAX)
    ratio_blue = np.minimum(scale(blue_sum << RATIO_FRAC, r1, p), RATIO_MAX)

    # clear at every site
    left, right = at(0, -1), at(0, 1)
    up, down = at(-1, 0), at(1, 0)
    grad_h = np.abs(left - right)
    grad_v = np.abs(up - down)
    interp = np.where(grad_h < grad_v, (left + right + 1) >> 1,
              np.where(grad_v < grad_h, (up + down + 1) >> 1, (left + right + up + down + 2) >> 2))
    clear = np.where(chan == 1, plane, interp)

    # per-pixel block float
    exponent = np.maximum(bitlen(clear) - 16, 0)
    clear_m = clear >> exponent
    native = np.minimum(plane >> exponent, MANT_MAX)
    red_m = np.minimum((clear_m * ratio_red + (1 << 15)) >> 16, MANT_MAX)
    blue_m = np.minimum((clear_m * ratio_blue + (1 << 15)) >> 16, MANT_MAX)
    red_m = np.where(chan == 0, native, red_m)
    blue_m = np.where(chan == 2, native, blue_m)

    # green derivation
    g_c, g_r, g_b = (int(v) for v in cfg["green"])
    rounding = 1 << (COEF_FRAC - 1)
    green_m = np.clip((g_c * clear_m + g_r * red_m + g_b * blue_m + rounding) >> COEF_FRAC, 0, MANT_MAX)

    # colour matrix
    matrix = np.asarray(cfg["matrix"], dtype=np.int64).reshape(3, 3)
    source = (red_m, green_m, blue_m)
    out = []
    for r in range(3):
        acc = sum(int(matrix[r, c]) * source[c] for c in range(3))
        out.append(np.clip((acc + rounding) >> COEF_FRAC, 0, MANT_MAX))
    return out[0], out[1], out[2], exponent


def tone_index(mantissa, exponent):
    """Return (index, fraction) of the tone table for value mantissa * 2**exponent."""
    value = np.asarray(mantissa, dtype=np.int64) << np.asarray(exponent, dtype=np.int64)
    top = bitlen(value) - 1
    small = value < 16
    e = np.maximum(top, 4)
    index = (e - 3) * 16 + ((value >> (e - 4)) & 15)
    frac = np.where(e >= 12, value >> np.maximum(e - 12, 0), value << np.maximum(12 - e, 0)) & 255
    index = np.where(small, value, index)
    frac = np.where(small, 0, frac)
    return index, frac


def tone(mantissa, exponent, curve):
    curve = np.asarray(curve, dtype=np.int64)
    index, frac = tone_index(mantissa, exponent)
    lower = curve[index]
    upper = curve[index + 1]
    return np.clip(lower + (((upper - lower) * frac + 128) >> 8), 0, TONE_MAX)


def yuv_coefficients():
    """BT.709 limited-range coefficients scaled by 2**20 / 4096."""
    kr, kb = 0.2126, 0.0722
    kg = 1.0 - kr - kb
    unit = 256.0
    luma = [round(219 * k * unit) for k in (kr, kg, kb)]
    cb = [round(224 * v * unit) for v in (-kr / (2 * (1 - kb)), -kg / (2 * (1 - kb)), 0.5)]
    cr = [round(224 * v * unit) for v in (0.5, -kg / (2 * (1 - kr)), -kb / (2 * (1 - kr)))]
    return luma, cb, cr


def to_yuv422(red, green, blue, gray_rows=None):
    """Return the 16-bit output words {Y, C} of one frame of 12-bit R'G'B'."""
    red = np.asarray(red, dtype=np.int64)
    green = np.asarray(green, dtype=np.int64)
    blue = np.asarray(blue, dtype=np.int64)
    height, width = red.shape
    luma_k, cb_k, cr_k = yuv_coefficients()
    half = 1 << (YUV_SHIFT - 1)

    luma = (luma_k[0] * red + luma_k[1] * green + luma_k[2] * blue + (16 << YUV_SHIFT) + half) >> YUV_SHIFT
    luma = np.clip(luma, 1, 254)

    # filter [1 2 1] / 4 before the chroma matrix
    xs = np.arange(width)
    left = mirror(xs - 1, width)
    right = mirror(xs + 1, width)
    filt = [(c[:, left] + 2 * c + c[:, right] + 2) >> 2 for c in (red, green, blue)]
    cb = (cb_k[0] * filt[0] + cb_k[1] * filt[1] + cb_k[2] * filt[2] + (128 << YUV_SHIFT) + half) >> YUV_SHIFT
    cr = (cr_k[0] * filt[0] + cr_k[1] * filt[1] + cr_k[2] * filt[2] + (128 << YUV_SHIFT) + half) >> YUV_SHIFT
    cb = np.clip(cb, 1, 254)
    cr = np.clip(cr, 1, 254)

    # co-site Cb and Cr on the even pixel
    chroma = np.where((xs & 1) == 0, cb, np.roll(cr, 1, axis=1))
    words = (luma << 8) | chroma
    if gray_rows is not None:
        words[np.asarray(gray_rows, dtype=bool)] = 0x8080
    return words
