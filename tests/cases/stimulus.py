# =============================================================
# stimulus.py  Donor, copy and receive sample streams
# =============================================================

import numpy as np

import gen_pss_rom

SYMBOL = 1024
PREFIX = 72
MASK64 = (1 << 64) - 1


def hash64(seed, index):
    """Counter-based splitmix64, so every stream repeats on any machine."""
    z = (np.asarray(index, dtype=np.uint64) + np.uint64((seed * 0x9E3779B97F4A7C15) & MASK64))
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def qpsk(seed, count, level):
    bits = hash64(seed, np.arange(count))
    i = np.where(bits & np.uint64(1), level, -level)
    q = np.where(bits & np.uint64(2), level, -level)
    return i.astype(np.int64), q.astype(np.int64)


def pss_symbol(nid2, amplitude):
    """PSS symbol with its cyclic prefix at 30.72 Msps, 30 kHz subcarriers, integer."""
    d = np.array(gen_pss_rom.pss_sequence(nid2), dtype=float)
    bins = np.arange(127) - 63
    t = np.arange(-PREFIX, SYMBOL)
    z = np.exp(2j * np.pi * np.outer(t, bins) / SYMBOL) @ d
    z *= amplitude / np.sqrt(127)
    return z


def place_pss(donor_i, donor_q, start, nid2, amplitude, raster):
    """Add a PSS whose useful part begins at input sample start, offset by raster x 15 kHz."""
    z = pss_symbol(nid2, amplitude)
    n = np.arange(start - PREFIX, start + SYMBOL)
    z = z * np.exp(2j * np.pi * raster * n / 2048)
    donor_i[n] = np.rint(z.real).astype(np.int64)
    donor_q[n] = np.rint(z.imag).astype(np.int64)


def clamp12(x):
    return np.clip(x, -2048, 2047)


def loop_copy(donor_i, donor_q, loop_delay, gain_num, gain_shift):
    """Transmitted copy: the periodic donor delayed by loop_delay input samples and scaled."""
    cp_i = np.roll(donor_i, loop_delay) * gain_num >> gain_shift
    cp_q = np.roll(donor_q, loop_delay) * gain_num >> gain_shift
    return clamp12(cp_i), clamp12(cp_q)


def leakage(cp_i, cp_q, taps, delay):
    """Copy through a short integer FIR (taps in 1/256), first tap delay input samples late."""
    leak_i = np.zeros(len(cp_i), dtype=np.int64)
    leak_q = np.zeros(len(cp_q), dtype=np.int64)
    for j, (h_i, h_q) in enumerate(taps):
        x_i = np.roll(cp_i, delay + j)
        x_q = np.roll(cp_q, delay + j)
        leak_i += h_i * x_i - h_q * x_q
        leak_q += h_i * x_q + h_q * x_i
    return leak_i >> 8, leak_q >> 8
