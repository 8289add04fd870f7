#!/usr/bin/env python3
# =============================================================
# tsunami_lct.py  Bit-exact reference model at the ports
# =============================================================

import math
import os
import zlib
from dataclasses import dataclass, field

# Shared machine, two threads at most
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

import gen_pss_rom

FRAME_SAMPLES = 76800
SLOT_SAMPLES = 1920
HISTORY_WORDS = 1024
WINDOW = 128
LAGS = 128
DECIMATION = 8
CIC_BITS = 22

# Ring fields
CONFIG_FIELDS = {
    "adapt_en":      (0, 1, 0),
    "adapt_force":   (1, 1, 0),
    "lms_mu":        (2, 4, 8),
    "cp_delay":      (6, 8, 0),
    "freq_k":        (14, 11, 0),
    "quant_shift":   (25, 5, 14),
    "search_en":     (32, 1, 0),
    "pss_nid2":      (33, 2, 0),
    "ssb_period":    (35, 20, 76800),
    "pss_threshold": (55, 13, 1024),
    "lock_count":    (68, 3, 3),
    "miss_limit":    (71, 3, 3),
    "frame_offset":  (74, 17, 0),
    "tdd_period":    (91, 17, 7680),
    "tdd_dl_len":    (108, 17, 0),
}

STATUS_FIELDS = {
    "ssb_lock":      (0, 1),
    "ssb_pos":       (1, 20),
    "loop_valid":    (21, 1),
    "loop_delay":    (22, 7),
    "loop_mag":      (29, 13),
    "est_state":     (42, 2),
    "hist_full":     (44, 1),
    "res_sat_count": (45, 16),
}

SEARCH, CANDIDATE, LOCKED = 0, 1, 2


def default_config():
    return {name: default for name, (_, _, default) in CONFIG_FIELDS.items()}


def pack_config(config):
    ring = 0
    for name, (low, width, _) in CONFIG_FIELDS.items():
        ring |= (config[name] & ((1 << width) - 1)) << low
    return ring


def unpack_config(ring):
    config = {}
    for name, (low, width, _) in CONFIG_FIELDS.items():
        value = (ring >> low) & ((1 << width) - 1)
        if name == "freq_k" and value >= 1 << (width - 1):
            value -= 1 << width
        config[name] = value
    return config


def pack_status(status):
    ring = 0
    for name, (low, width) in STATUS_FIELDS.items():
        ring |= (status.get(name, 0) & ((1 << width) - 1)) << low
    return ring


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def rotator_table():
    cosine = []
    sine = []
    for i in range(128):
        theta = 2 * math.pi * i / 128
        cosine.append(round_half_away(511 * math.cos(theta)))
        sine.append(round_half_away(511 * math.sin(theta)))
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


# -------------------------------------------------------------
# Sample domain
# -------------------------------------------------------------

@dataclass
class SampleResult:
    residue_i: np.ndarray
    residue_q: np.ndarray
    valid: np.ndarray
    clamped: np.ndarray
    sat_count: int
    history: dict = field(default_factory=dict)


def cancel(rx_i, rx_q, cp_i, cp_q, config, taps=8, downlink=None):
    """Residue e[n] for every sample n, and its clamp flags.

    downlink holds the downlink state seen at each update, None for 0 throughout.
    """
    count = len(rx_i)
    delay = config["cp_delay"] + 3
    mu = config["lms_mu"]
    adapt = config["adapt_en"] == 1
    force = config["adapt_force"] == 1

    if not adapt or (not force and downlink is None):
        e_i = np.clip(rx_i, -2048, 2047)
        e_q = np.clip(rx_q, -2048, 2047)
        return e_i.astype(np.int64), e_q.astype(np.int64), np.zeros(count, dtype=bool)

    c_i = [0] * (delay + taps) + [int(v) for v in cp_i]
    c_q = [0] * (delay + taps) + [int(v) for v in cp_q]
    rx_i = [int(v) for v in rx_i]
    rx_q = [int(v) for v in rx_q]
    w_i = [0] * taps
    w_q = [0] * taps
    e_i = [0] * count
    e_q = [0] * count
    clamped = [False] * count
    high = (1 << 23) - 1
    low = -(1 << 23)
    # c[m - k] = cp[m - k - delay] sits at list index m + taps - k
    offset = taps

    for m in range(count):
        n = m - 3
        if n >= 0 and (force or downlink[n]):
            s_i = 1 if e_i[n] >= 0 else -1
            s_q = 1 if e_q[n] >= 0 else -1
            base = n + offset
            for k in range(taps):
                ci = c_i[base - k]
                cq = c_q[base - k]
                d_i = (s_i * ci + s_q * cq) * 1024 >> mu
                d_q = (s_q * ci - s_i * cq) * 1024 >> mu
                value = w_i[k] + d_i
                w_i[k] = high if value > high else low if value < low else value
                value = w_q[k] + d_q
                w_q[k] = high if value > high else low if value < low else value

        base = m + offset
        sum_i = 0
        sum_q = 0
        for k in range(taps):
            ci = c_i[base - k]
            cq = c_q[base - k]
            mi = w_i[k] >> 8
            mq = w_q[k] >> 8
            sum_i += ci * mi - cq * mq
            sum_q += ci * mq + cq * mi
        value_i = rx_i[m] - (sum_i >> 14)
        value_q = rx_q[m] - (sum_q >> 14)
        if value_i > 2047 or value_i < -2048 or value_q > 2047 or value_q < -2048:
            clamped[m] = True
            value_i = max(-2048, min(2047, value_i))
            value_q = max(-2048, min(2047, value_q))
        e_i[m] = value_i
        e_q[m] = value_q

    return np.array(e_i, dtype=np.int64), np.array(e_q, dtype=np.int64), np.array(clamped)


def rotate(x_i, x_q, freq_k):
    cosine, sine = rotator_table()
    n = np.arange(len(x_i), dtype=np.int64)
    phase = (n * freq_k) % 2048
    index = phase >> 4
    c = cosine[index]
    s = sine[index]
    r_i = (x_i * c + x_q * s) >> 9
    r_q = (x_q * c - x_i * s) >> 9
    return r_i, r_q


def decimate(r, quant_shift):
    """CIC by 8 of third order, 22-bit wrap-around, then the 4-bit quantizer."""
    mask = (1 << CIC_BITS) - 1
    a1 = np.cumsum(r) & mask
    a2 = np.cumsum(a1) & mask
    a3 = np.cumsum(a2) & mask
    count = len(r) // DECIMATION
    u = a3[DECIMATION - 1:count * DECIMATION:DECIMATION]
    padded = np.concatenate([np.zeros(3, dtype=np.int64), u])
    v = (padded[3:] - 3 * padded[2:-1] + 3 * padded[1:-2] - padded[:-3]) & mask
    v = np.where(v >> (CIC_BITS - 1), v - (1 << CIC_BITS), v)
    return np.clip(v >> quant_shift, -8, 7)


def run_samples(rx_i, rx_q, cp_i, cp_q, valid, config, taps=8):
    """Run the sample domain. Zero samples must already be zero in rx and cp."""
    rx_i = np.asarray(rx_i, dtype=np.int64)
    rx_q = np.asarray(rx_q, dtype=np.int64)
    cp_i = np.asarray(cp_i, dtype=np.int64)
    cp_q = np.asarray(cp_q, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    e_i, e_q, clamped = cancel(rx_i, rx_q, cp_i, cp_q, config, taps)

    freq_k = wrap(config["freq_k"], 11)
    history = {}
    for name, (x_i, x_q) in (("res", (e_i, e_q)), ("cp", (cp_i, cp_q))):
        r_i, r_q = rotate(x_i, x_q, freq_k)
        history[name + "_i"] = decimate(r_i, config["quant_shift"])
        history[name + "_q"] = decimate(r_q, config["quant_shift"])

    sat_count = min(int(np.count_nonzero(clamped & valid)), 65535)
    return SampleResult(e_i, e_q, valid, clamped, sat_count, history)


def history_words(history):
    """FIFO words {cp_q, cp_i, res_q, res_i}, 4 bits each."""
    return ((history["cp_q"] & 15) << 12) | ((history["cp_i"] & 15) << 8) \
        | ((history["res_q"] & 15) << 4) | (history["res_i"] & 15)


def residue_crc(e_i, e_q):
    """Running CRC-32 of each residue as 3 bytes, {res_q, res_i} least significant first."""
    words = ((e_q & 0xfff) << 12) | (e_i & 0xfff)
    data = np.stack([words & 0xff, (words >> 8) & 0xff, (words >> 16) & 0xff], axis=1)
    return data.astype(np.uint8).tobytes()


def crc_checkpoints(e_i, e_q, every):
    data = residue_crc(e_i, e_q)
    points = []
    crc = 0
    for start in range(0, len(e_i) - every + 1, every):
        crc = zlib.crc32(data[3 * start:3 * (start + every)], crc)
        points.append(crc)
    return points


# -------------------------------------------------------------
# Correlation engine
# -------------------------------------------------------------

def correlate(x_i, x_q, a, b):
    """mag(p) = |C_i| + |C_q| for every p with a whole window, as int64."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    c_i = np.correlate(x_i, a, "valid") + np.correlate(x_q, b, "valid")
    c_q = np.correlate(x_q, a, "valid") - np.correlate(x_i, b, "valid")
    return np.abs(c_i) + np.abs(c_q)


def pss_reference(nid2):
    return gen_pss_rom.pss_signs(0 if nid2 == 3 else nid2)


def pss_magnitudes(history, nid2):
    a, b = pss_reference(nid2)
    return correlate(history["res_i"].astype(np.int64), history["res_q"].astype(np.int64), a, b)


def sweep(history, h):
    """128 cross-correlation magnitudes of the copy against the residue signs at h."""
    a = np.where(history["res_i"][h:h + WINDOW] >= 0, 1, -1)
    b = np.where(history["res_q"][h:h + WINDOW] >= 0, 1, -1)
    x_i = history["cp_i"][h:h + LAGS + WINDOW - 1].astype(np.int64)
    x_q = history["cp_q"][h:h + LAGS + WINDOW - 1].astype(np.int64)
    mags = correlate(x_i, x_q, a, b)
    lag = int(np.argmax(mags))
    return mags, lag, int(mags[lag])


# -------------------------------------------------------------
# Timing estimator
# -------------------------------------------------------------

@dataclass
class Event:
    kind: str
    position: int   # history sample whose PSS output decides the event
    h: int = -1     # history sample of the hit
    value: int = 0
    written: int = 0  # approximate history samples written when it shows


def search_start(words_written):
    oldest = 0 if words_written < HISTORY_WORDS else words_written - HISTORY_WORDS
    return 4 * (oldest + 2)


def estimate(mags, config, first, last):
    """Walk the PSS outputs p = first .. last - 1 through the estimator."""
    period = config["ssb_period"]
    threshold = config["pss_threshold"]
    # A lock always rests on a window hit, so 0 and 1 read as 2
    lock_count = max(2, config["lock_count"])
    miss_limit = max(1, config["miss_limit"])

    events = []
    state = SEARCH
    span_open = False
    best = -1
    best_h = -1
    expected = 0
    hits = 0
    misses = 0

    def locked_hit(p, h):
        events.append(Event("confirm", p, h, h % period))

    for p in range(first, min(last, len(mags))):
        mag = int(mags[p])
        if state == SEARCH:
            if not span_open:
                if p % period != 0:
                    continue
                span_open = True
                best = -1
            if mag > best:
                best = mag
                best_h = p
            if p % period == period - 1:
                span_open = False
                if best >= threshold:
                    state = CANDIDATE
                    hits = 1
                    misses = 0
                    expected = best_h + period
                    events.append(Event("candidate", p, best_h, best))
                    # A candidate at position 0 or 1 has its first window begin
                    # inside this span, so the window starts from its last outputs.
                    if expected - 2 <= p:
                        best = -1
                        for q in range(expected - 2, p + 1):
                            if int(mags[q]) > best:
                                best = int(mags[q])
                                best_h = q
            continue

        if p < expected - 2:
            continue
        if p == expected - 2:
            best = -1
        if mag > best:
            best = mag
            best_h = p
        if p < expected + 2:
            continue

        if best >= threshold:
            misses = 0
            expected = best_h + period
            if state == CANDIDATE:
                hits += 1
                events.append(Event("hit", p, best_h, best))
                if hits >= lock_count:
                    state = LOCKED
                    events.append(Event("lock", p, best_h, best))
                    locked_hit(p, best_h)
            else:
                locked_hit(p, best_h)
        else:
            misses += 1
            expected += period
            events.append(Event("miss", p, -1, best))
            if misses >= miss_limit:
                events.append(Event("drop" if state == CANDIDATE else "unlock", p))
                state = SEARCH
                span_open = False
    return events, state


def output_times(first, count, start_written):
    """Approximate history samples written when each PSS output from first appears.

    The search takes one window a slot (0.75 history samples of writing) once the
    window is ready, that is once the words up to (p >> 2) + 32 are written.
    """
    p = np.arange(first, first + count)
    ready = 4 * ((p >> 2) + 33)
    index = np.arange(count)
    limit = np.maximum.accumulate(np.maximum(ready, start_written) - 0.75 * index)
    return limit + 0.75 * index


# -------------------------------------------------------------
# Frame timer and TDD
# -------------------------------------------------------------

def frame_time(written, lock_h, frame_offset, correction=0):
    """Frame timer T while exactly `written` history samples have been written."""
    return (frame_offset + written - lock_h - correction) % FRAME_SAMPLES


def tdd_events(first, last, lock_h, frame_offset, tdd_period, tdd_dl_len, correction=0):
    """Switch and slot-start events for written counts first .. last - 1."""
    written = np.arange(first, last)
    t = frame_time(written, lock_h, frame_offset, correction)
    downlink = (t % tdd_period) < tdd_dl_len
    events = []
    for index in range(1, len(written)):
        if downlink[index] != downlink[index - 1]:
            events.append(("switch", int(written[index]), int(downlink[index])))
        if t[index] % SLOT_SAMPLES == 0:
            events.append(("slot", int(written[index]), int(t[index])))
    return events, downlink


# -------------------------------------------------------------
# Case files
# -------------------------------------------------------------

def read_hex(path):
    values = []
    for line in open(path):
        text = line.split("//")[0].split()
        values += [int(word, 16) for word in text]
    return values


def signed12(value):
    return value - 4096 if value & 2048 else value


def read_case(directory):
    """Played stream, tail included, and the reset configuration of a case."""
    header = read_hex(f"{directory}/header.hex")
    words = read_hex(f"{directory}/stim.hex")
    config = unpack_config(header[2])
    parts = []
    start = 0
    for index in range(header[3]):
        lines = header[4 + index]
        parts += [words[start:start + lines]] * header[8 + index]
        start += lines
    stream = np.array([w for part in parts for w in part] + [0] * header[12], dtype=np.int64)
    fields = {}
    for name, low in (("rx_i", 0), ("rx_q", 12), ("cp_i", 24), ("cp_q", 36)):
        raw = (stream >> low) & 0xfff
        fields[name] = np.where(raw & 2048, raw - 4096, raw)
    fields["valid"] = ((stream >> 48) & 1).astype(bool)
    return header, config, fields


def check_case(directory, residues=None, history=None):
    """Rerun the sample domain and the PSS search of a case against its files."""
    header, config, fields = read_case(directory)
    result = run_samples(fields["rx_i"], fields["rx_q"], fields["cp_i"], fields["cp_q"],
                         fields["valid"], config, header[1])
    valid = fields["valid"]
    e_i = result.residue_i[valid]
    e_q = result.residue_q[valid]
    expected = read_hex(f"{directory}/residue.hex")
    full = header[15]
    first = [((int(q) & 0xfff) << 12) | (int(i) & 0xfff) for i, q in zip(e_i[:full], e_q[:full])]
    points = crc_checkpoints(e_i, e_q, header[16])
    mags = pss_magnitudes(result.history, config["pss_nid2"])
    good = {
        "residues": first == expected[:full] and points == expected[full:],
        "res_sat_count": result.sat_count == header[18],
        "pss": list(mags) == read_hex(f"{directory}/pss.hex"),
    }
    if residues:
        with open(residues, "w") as out:
            out.writelines(f"{((int(q) & 0xfff) << 12) | (int(i) & 0xfff):06x}\n" for i, q in zip(e_i, e_q))
    if history:
        with open(history, "w") as out:
            out.writelines(f"{int(word):04x}\n" for word in history_words(result.history))
    return good


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Rerun a testbench case through the model")
    parser.add_argument("case", help="case directory, e.g. tests/cases/raster")
    parser.add_argument("--residues", help="write every residue with res_valid here")
    parser.add_argument("--history", help="write every FIFO word here")
    args = parser.parse_args()
    good = check_case(args.case, args.residues, args.history)
    for name, passed in good.items():
        print(("PASS " if passed else "FAIL ") + name)
    return 0 if all(good.values()) else 1


if __name__ == "__main__":
    raise SystemExit(main())
