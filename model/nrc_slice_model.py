"""Bit-exact reference model of the range-gate slice."""

import math

LANES = 16
BLOCK_SAMPLES = 1024
FRAME_BLOCKS = 16
FRAME_SAMPLES = BLOCK_SAMPLES * FRAME_BLOCKS
FILTERS = 8
DELAY_MAX = 1023
HOLDBACK = 1088
ROUND_SHIFT = 11


def round_half_away(value):
    """Round to the nearest integer, ties away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap(value, bits):
    """Wrap an integer into a two's complement field of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


# Doppler coefficients (C, S) by phase index m, scaled by 2048
COEFF = [
    (clamp(round_half_away(2048 * math.cos(2 * math.pi * m / 16)), -2047, 2047),
     clamp(round_half_away(2048 * math.sin(2 * math.pi * m / 16)), -2047, 2047))
    for m in range(16)
]

COEFF_TABLE = [
    (2047, 0), (1892, 784), (1448, 1448), (784, 1892),
    (0, 2047), (-784, 1892), (-1448, 1448), (-1892, 784),
    (-2047, 0), (-1892, -784), (-1448, -1448), (-784, -1892),
    (0, -2047), (784, -1892), (1448, -1448), (1892, -784),
]

assert COEFF == COEFF_TABLE, "coefficient rule disagrees with the typed table"


def filter_doppler(f):
    """Doppler bin k of filter index f."""
    return f - FILTERS // 2


def phase_index(f, b):
    return (filter_doppler(f) * b) % 16


def rotate(x, m):
    """Rotate a block result by exp(-j 2 pi m / 16) and round back by 11 bits."""
    xi, xq = x
    c, s = COEFF[m]
    re = xi * c + xq * s
    im = xq * c - xi * s
    half = 1 << (ROUND_SHIFT - 1)
    return ((re + half) >> ROUND_SHIFT, (im + half) >> ROUND_SHIFT)


def lane_product(rx_sample, tx_sample):
    """rx * conj(tx) as an (I, Q) pair."""
    ri, rq = rx_sample
    ti, tq = tx_sample
    return (ri * ti + rq * tq, rq * ti - ri * tq)


def check_sample_ranges(tx, rx):
    for ti, tq in tx:
        if not (-8 <= ti <= 7 and -8 <= tq <= 7):
            raise ValueError("transmit sample out of 4-bit range")
    for ri, rq in rx:
        if not (-128 <= ri <= 127 and -128 <= rq <= 127):
            raise ValueError("receive sample out of 8-bit range")


def block_results(tx, rx, sof, delay, lanes=LANES):
    """Lane block results X(r, b) of the frame whose first sample is rx[sof].

    tx and rx are lists of (i, q) for the valid-sample stream. Returns
    results[b][r] = (I, Q) as 24-bit signed values.
    """
    if not 0 <= delay <= DELAY_MAX:
        raise ValueError("start delay %d outside 0..%d" % (delay, DELAY_MAX))
    if sof - delay - (lanes - 1) < 0:
        raise ValueError("frame needs transmit samples from before the stream")
    if sof + FRAME_SAMPLES > len(rx):
        raise ValueError("stream ends inside the frame")

    results = []
    for b in range(FRAME_BLOCKS):
        first = sof + b * BLOCK_SAMPLES
        row = []
        for r in range(lanes):
            acc_i = 0
            acc_q = 0
            for n in range(first, first + BLOCK_SAMPLES):
                ri, rq = rx[n]
                ti, tq = tx[n - delay - r]
                acc_i += ri * ti + rq * tq
                acc_q += rq * ti - ri * tq
            row.append((wrap(acc_i, 24), wrap(acc_q, 24)))
        results.append(row)
    return results


def doppler_cells(results, lanes=LANES):
    """Doppler bank of one frame, list of 8 * lanes (I, Q) at f * lanes + r."""
    cells = [(0, 0)] * (FILTERS * lanes)
    for b in range(FRAME_BLOCKS):
        for r in range(lanes):
            for f in range(FILTERS):
                address = f * lanes + r
                rot_i, rot_q = rotate(results[b][r], phase_index(f, b))

                # Write on block 0, add on later blocks
                if b == 0:
                    sum_i, sum_q = rot_i, rot_q
                else:
                    sum_i = cells[address][0] + rot_i
                    sum_q = cells[address][1] + rot_q
                cells[address] = (wrap(sum_i, 32), wrap(sum_q, 32))
    return cells


def frame_cells(tx, rx, sof, delay, lanes=LANES):
    return doppler_cells(block_results(tx, rx, sof, delay, lanes), lanes)


def beat(cell):
    """Result link word {Q[31:0], I[31:0]} of one cell."""
    cell_i, cell_q = cell
    return ((cell_q & 0xFFFFFFFF) << 32) | (cell_i & 0xFFFFFFFF)

