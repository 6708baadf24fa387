"""Pixel arithmetic of pennon_hdr: window, filter bank, alias weights, chroma and merge."""

import numpy as np

FULL_SCALE = 4095


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat_u(x, bits):
    return np.clip(x, 0, (1 << bits) - 1)


def sat_s(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def mirror(i, n):
    if i < 0:
        return -i
    if i > n - 1:
        return 2 * (n - 1) - i
    return i


def black_clip(sample, black, clip):
    sample &= 0xFFF
    if sample >= clip:
        return FULL_SCALE
    return max(sample - black, 0)


def black_level(cfg, row, column):
    """Black level of the sample at frame row and column."""
    if cfg["phase_en"]:
        return cfg["black_phase"][2 * (row % 2) + column % 2]
    return cfg["black"]


def exposure_row(rows, y, height, cfg, filters):
    """Luma, pair chroma and clip flags of output row y for one exposure.

    rows maps sensor row index to a list of W stored samples.
    """
    width = len(rows[0])
    columns = [mirror(x, width) for x in range(-2, width + 2)]
    block = np.array([[rows[mirror(y + dy, height)][c] for c in columns] for dy in range(-2, 3)],
                     dtype=np.int64)

    def w(dy, dx):
        return block[dy + 2, dx + 2:dx + 2 + width]

    # symmetric sums
    p = [[None] * 3 for _ in range(3)]
    p[0][0] = w(0, 0)
    for j in (1, 2):
        p[0][j] = w(0, -j) + w(0, j)
    for i in (1, 2):
        p[i][0] = w(-i, 0) + w(i, 0)
        for j in (1, 2):
            p[i][j] = w(-i, -j) + w(-i, j) + w(i, -j) + w(i, j)

    # filter bank
    luma_k = []
    for k in range(filters):
        acc = np.zeros(width, dtype=np.int64)
        for i in range(3):
            for j in range(3):
                acc += cfg["coeff"][k][3 * i + j] * p[i][j]
        luma_k.append(sat_u(rnd(acc, 7), 12))

    # carrier energy and recursion
    energy_h = np.abs(w(0, -1) - w(0, 1)) + np.abs(2 * w(0, 0) - w(0, -2) - w(0, 2))
    energy_v = np.abs(w(-1, 0) - w(1, 0)) + np.abs(2 * w(0, 0) - w(-2, 0) - w(2, 0))
    smooth_h = smooth(energy_h.tolist(), cfg["shift_a"], cfg["shift_b"])
    smooth_v = smooth(energy_v.tolist(), cfg["shift_a"], cfg["shift_b"])

    # blend weights
    weights = blend_weights(smooth_h, smooth_v, cfg, filters)[3]
    acc = np.zeros(width, dtype=np.int64)
    for k in range(filters):
        acc += weights[k] * luma_k[k]
    luma = sat_u(rnd(acc, 6), 12)

    # chroma at half rate
    residual = w(0, 0) - luma
    r0 = residual[0::2]
    r1 = residual[1::2]
    if y % 2 == 0:
        c1 = -r1
        c2 = rnd(r0 + r1, 1)
    else:
        c1 = -r0
        c2 = rnd(-(r0 + r1), 1)
    c1 = np.repeat(c1, 2)
    c2 = np.repeat(c2, 2)

    # clip flag over the 5x5 window
    column_clip = (block == FULL_SCALE).any(axis=0)
    clip = np.zeros(width, dtype=bool)
    for dx in range(5):
        clip |= column_clip[dx:dx + width]
    return luma, c1, c2, clip


def smooth(energy, shift_a, shift_b):
    state = []
    s = 0
    for x, e in enumerate(energy):
        if x == 0:
            s = 16 * e
        else:
            d = 16 * e - s
            t_a = rnd(d, shift_a) if shift_a else 0
            t_b = rnd(d, shift_b) if shift_b else 0
            s = min(max(s + t_a + t_b, 0), (1 << 18) - 1)
        state.append(s)
    return state


def blend_weights(smooth_h, smooth_v, cfg, filters):
    """sh, sv, w_dir and the filter weights from the smoothed energies SH and SV."""
    sh = rnd(np.array(smooth_h, dtype=np.int64), 4)
    sv = rnd(np.array(smooth_v, dtype=np.int64), 4)
    w_dir = np.minimum(64, rnd(np.maximum(0, sh + sv - cfg["alias_threshold"]), cfg["gain_shift"]))
    q = np.clip(rnd(sv - sh, cfg["dir_shift"]) + 4, 0, 8)
    weights = [64 - w_dir]
    if filters == 2:
        weights.append(w_dir)
    elif filters == 3:
        w1 = rnd(w_dir * q, 3)
        weights += [w1, w_dir - w1]
    else:
        m = 4 - np.abs(q - 4)
        w3 = rnd(w_dir * m, 3)
        r = w_dir - w3
        w1 = rnd(r * q, 3)
        weights += [w1, r - w1, w3]
    return sh, sv, w_dir, weights


def merge(long, short, cfg):
    yl, c1l, c2l, fl = long
    ys, c1s, c2s, _ = short
    ratio = cfg["ratio"]
    ysr = ys * ratio
    motion = rnd(np.abs(64 * yl - ysr), 6) > cfg["motion_threshold"]
    w_lum = np.minimum(64, rnd(np.maximum(0, yl - cfg["knee"]), cfg["knee_shift"]))
    w_sat = np.where(fl, 64, w_lum)
    w = np.where(motion, np.where(w_sat >= 32, 64, 0), w_sat)
    luma = sat_u(rnd(64 * yl * (64 - w) + ysr * w, 9), 20)
    chroma1 = sat_s(rnd(64 * c1l * (64 - w) + c1s * ratio * w, 15), 14)
    chroma2 = sat_s(rnd(64 * c2l * (64 - w) + c2s * ratio * w, 15), 14)
    return luma, chroma1, chroma2


def output_row(long_rows, short_rows, y, height, cfg, filters):
    """Merged (luma, chroma1, chroma2) of output row y, each a list of W ints."""
    long = exposure_row(long_rows, y, height, cfg, filters)
    short = exposure_row(short_rows, y, height, cfg, filters)
    luma, c1, c2 = merge(long, short, cfg)
    return [int(v) for v in luma], [int(v) for v in c1], [int(v) for v in c2]


def pack_beat(luma, c1, c2):
    return (luma << 28) | ((c1 & 0x3FFF) << 14) | (c2 & 0x3FFF)
