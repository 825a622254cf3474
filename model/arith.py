"""Sample arithmetic of the chain: rotator, filters, gate ramp and CRC-32."""

import math
import zlib

import numpy as np

CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5]

# Filter taps by FILTER_COLUMNS, first half of each symmetric set
FILTER_COLUMNS = 3

HALF_TAPS = {
    4: ([2, -41, -103, -97, 67, 341, 483, 190, -575, -1356, -1317, 228, 3199, 6563, 8800],
        [7, -122, -309, -290, 200, 1024, 1448, 571, -1726, -4069, -3950, 684, 9598, 19689, 26397]),
    3: ([-16, 30, 182, 268, -47, -815, -1347, -450, 2497, 6558, 9524],
        [-49, 91, 545, 803, -140, -2445, -4041, -1350, 7490, 19673, 28575]),
}

DECIMATOR_TAPS = HALF_TAPS[FILTER_COLUMNS][0] + HALF_TAPS[FILTER_COLUMNS][0][::-1]
INTERPOLATOR_TAPS = HALF_TAPS[FILTER_COLUMNS][1] + HALF_TAPS[FILTER_COLUMNS][1][::-1]

RAMP = [20, 177, 491, 958, 1573, 2331, 3224, 4244, 5381, 6624, 7961, 9379,
        10864, 12403, 13980, 15580, 17187, 18787, 20364, 21903, 23388, 24806,
        26143, 27386, 28523, 29543, 30436, 31194, 31809, 32276, 32590, 32747]


def sat16(values):
    return np.clip(values, -32768, 32767)


def rotate(i_in, q_in, angle):
    """Rotate (I, Q) by angle (units of 2^-32 turn), exactly as the hardware rotator.

    Returns the rotated rails and the largest magnitude reached inside, which
    must stay within the 20-bit datapath.
    """
    i_in = np.asarray(i_in, dtype=np.int64)
    q_in = np.asarray(q_in, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64) & 0xFFFFFFFF

    z0 = (angle >> 12) & 0xFFFFF
    top = z0 >> 18
    z0 = np.where(z0 >= 1 << 19, z0 - (1 << 20), z0)
    x0 = i_in << 2
    y0 = q_in << 2

    # quadrant pre-rotation
    x = np.where(top == 1, -y0, np.where(top == 2, y0, x0))
    y = np.where(top == 1, x0, np.where(top == 2, -x0, y0))
    z = np.where(top == 1, z0 - (1 << 18), np.where(top == 2, z0 + (1 << 18), z0))

    peak = 0
    for i, step in enumerate(CORDIC_ANGLES):
        up = z >= 0
        dx = y >> i
        dy = x >> i
        x, y = np.where(up, x - dx, x + dx), np.where(up, y + dy, y - dy)
        z = np.where(up, z - step, z + step)
        if x.size:
            peak = max(peak, int(np.abs(x).max()), int(np.abs(y).max()), int(np.abs(z).max()))

    return sat16((x + 4) >> 3), sat16((y + 4) >> 3), peak


def fir_full(samples, taps):
    """Exact integer convolution, output n = sum over j of taps[j] * samples[n - j]."""
    if len(samples) == 0:
        return np.zeros(0, dtype=np.int64)
    return np.convolve(np.asarray(samples, dtype=np.int64), np.asarray(taps, dtype=np.int64))[:len(samples)]


def decimate(c_i, c_q):
    """D[g] for every complete group of a slot sequence starting at a group boundary."""
    groups = len(c_i) // 3
    out = []
    for rail in (c_i, c_q):
        acc = fir_full(rail, DECIMATOR_TAPS)
        acc = acc[2:3 * groups:3]
        out.append(sat16((acc + (1 << 14)) >> 15))
    return out[0], out[1]


def interpolate(e_i, e_q):
    """U[3g+p] for a sequence of E[g]; returns arrays shaped (groups, 3)."""
    out = []
    for rail in (e_i, e_q):
        phases = []
        for p in range(3):
            acc = fir_full(rail, INTERPOLATOR_TAPS[p::3])
            phases.append(sat16((acc + (1 << 14)) >> 15))
        out.append(np.stack(phases, axis=1) if len(rail) else np.zeros((0, 3), dtype=np.int64))
    return out[0], out[1]


def gate(d_i, d_q, gain):
    """Gate product: gain < 0 passes, 0 closes, otherwise a ramp step."""
    gain = np.asarray(gain, dtype=np.int64)
    out = []
    for rail in (d_i, d_q):
        rail = np.asarray(rail, dtype=np.int64)
        ramped = (rail * gain + (1 << 14)) >> 15
        out.append(np.where(gain < 0, rail, np.where(gain == 0, 0, ramped)))
    return out[0], out[1]


# CRC-32, polynomial 04C11DB7, MSB first, initial FFFFFFFF, no final XOR

def _crc_table():
    table = []
    for byte in range(256):
        reg = byte << 24
        for _ in range(8):
            reg = ((reg << 1) ^ 0x04C11DB7) if reg & 0x80000000 else (reg << 1)
            reg &= 0xFFFFFFFF
        table.append(reg)
    return table


CRC_TABLE = _crc_table()
BIT_REVERSE = bytes(int(f"{b:08b}"[::-1], 2) for b in range(256))


def crc32_bytes(data, reg=0xFFFFFFFF):
    for byte in data:
        reg = ((reg << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(reg >> 24) ^ byte]
    return reg


def crc32_fast(data):
    """Same CRC as crc32_bytes, through zlib on bit-reversed bytes."""
    reflected = zlib.crc32(bytes(data).translate(BIT_REVERSE)) ^ 0xFFFFFFFF
    return int(f"{reflected:032b}"[::-1], 2)


def signature(cycles, words):
    """CRC over (cycle, data) pairs, each as two big-endian 32-bit words."""
    pairs = np.empty((len(cycles), 2), dtype=">u4")
    pairs[:, 0] = np.asarray(cycles, dtype=np.int64) & 0xFFFFFFFF
    pairs[:, 1] = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    return crc32_fast(pairs.tobytes())


def pack(i_rail, q_rail):
    return ((np.asarray(i_rail, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(q_rail, dtype=np.int64) & 0xFFFF)


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    i_rail = ((words >> 16) & 0xFFFF).astype(np.int64)
    q_rail = (words & 0xFFFF).astype(np.int64)
    return np.where(i_rail >= 32768, i_rail - 65536, i_rail), np.where(q_rail >= 32768, q_rail - 65536, q_rail)


def cordic_gain():
    gain = 1.0
    for i in range(16):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain * 4 / 8
