#!/usr/bin/env python3
# =============================================================
# selftest.py  Checks of the reference model and the PSS ROM
# =============================================================

import argparse
import filecmp
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import zlib

# Shared machine, two threads at most
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

import gen_pss_rom
import tsunami_lct as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
failures = []


def check(name, condition, detail=""):
    print(("PASS " if condition else "FAIL ") + name + (f"  {detail}" if detail and not condition else ""))
    if not condition:
        failures.append(name)


# -------------------------------------------------------------
# PSS ROM
# -------------------------------------------------------------

def rom_entries(path):
    pattern = re.compile(r"5'b([01]{2})_([01]{3}): entry = \{16'h([0-9a-f]{4}), 16'h([0-9a-f]{4})\};")
    entries = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            key = (int(match.group(1), 2), int(match.group(2), 2))
            entries[key] = (int(match.group(4), 16), int(match.group(3), 16))
    return entries


def test_rom(path):
    # d_PSS(0 .. 6) of N_ID(2) 0 from x(0 .. 6) = 0 1 1 0 1 1 1
    check("d_PSS start", gen_pss_rom.pss_sequence(0)[:7] == [1, -1, -1, 1, -1, -1, -1])
    check("d_PSS shift of N_ID(2) 1",
          gen_pss_rom.pss_sequence(1) == gen_pss_rom.pss_sequence(0)[43:] + gen_pss_rom.pss_sequence(0)[:43])

    entries = rom_entries(path)
    check("ROM has 32 entries", len(entries) == 32, f"{len(entries)} found")
    for nid2 in range(4):
        # Inverse DFT by FFT, an independent route to z(t)
        d = np.array(gen_pss_rom.pss_sequence(nid2 % 3), dtype=float)
        spectrum = np.zeros(128, dtype=complex)
        spectrum[(np.arange(127) - 63) % 128] = d
        z = np.fft.ifft(spectrum) * 128
        real = np.where(np.abs(z.real) < 1e-9, 0.0, z.real)
        imag = np.where(np.abs(z.imag) < 1e-9, 0.0, z.imag)
        good = True
        for segment in range(8):
            neg_i, neg_q = entries.get((nid2, segment), (None, None))
            for j in range(16):
                k = 16 * segment + j
                if neg_i is None or ((neg_i >> j) & 1) != (real[k] < 0) or ((neg_q >> j) & 1) != (imag[k] < 0):
                    good = False
        check(f"ROM equals the definition for pss_nid2 {nid2}", good)


# -------------------------------------------------------------
# Sample domain
# -------------------------------------------------------------

def test_canceller_hand():
    count = 8
    rx_i = np.zeros(count, dtype=np.int64)
    cp_i = np.zeros(count, dtype=np.int64)
    zeros = np.zeros(count, dtype=np.int64)
    rx_i[3] = 50
    cp_i[0] = 100
    cp_i[3] = 1000
    config = dict(model.default_config(), adapt_en=1, adapt_force=1, lms_mu=0, cp_delay=0)
    e_i, e_q, _ = model.cancel(rx_i, zeros, cp_i, zeros, config, taps=8)
    # e[3] = 50 before any update; the update from e[3] adds 102400 + j 102400 to w[0],
    # which first shows in e[6] as -(1000 * 400 >> 14) = -24 on both components
    check("canceller hand case", list(e_i[:7]) == [0, 0, 0, 50, 0, 0, -24] and list(e_q[:7]) == [0] * 6 + [-24],
          f"{list(e_i)} {list(e_q)}")


def test_canceller_converges():
    count = 20000
    generator = np.random.Generator(np.random.PCG64(5))
    cp_i = generator.choice([-300, 300], count)
    cp_q = generator.choice([-300, 300], count)
    cp_delay = 7
    taps = [(0.5, -0.25), (0.0, 0.0), (-0.125, 0.0625)]
    rx_i = np.zeros(count, dtype=np.int64)
    rx_q = np.zeros(count, dtype=np.int64)
    for k, (h_i, h_q) in enumerate(taps):
        c_i = np.roll(cp_i, cp_delay + 3 + k)
        c_q = np.roll(cp_q, cp_delay + 3 + k)
        c_i[:cp_delay + 3 + k] = 0
        c_q[:cp_delay + 3 + k] = 0
        rx_i += np.rint(h_i * c_i - h_q * c_q).astype(np.int64)
        rx_q += np.rint(h_i * c_q + h_q * c_i).astype(np.int64)
    config = dict(model.default_config(), adapt_en=1, adapt_force=1, lms_mu=10, cp_delay=cp_delay)
    e_i, e_q, _ = model.cancel(rx_i, rx_q, cp_i, cp_q, config, taps=8)
    before = np.sqrt(np.mean(rx_i[-2000:] ** 2 + rx_q[-2000:] ** 2))
    after = np.sqrt(np.mean(e_i[-2000:] ** 2 + e_q[-2000:] ** 2))
    check("canceller converges on a known leakage", after < before / 50, f"{before:.1f} to {after:.1f}")

    config["adapt_force"] = 0
    e_i, e_q, _ = model.cancel(rx_i, rx_q, cp_i, cp_q, config, taps=8)
    check("no adaptation without force or downlink", np.array_equal(e_i, rx_i) and np.array_equal(e_q, rx_q))


def test_rotator():
    cosine, sine = model.rotator_table()
    check("rotator table ends", cosine[0] == 511 and sine[0] == 0 and cosine[32] == 0 and sine[32] == 511
          and cosine[16] == 361 and sine[96] == -511)
    x_i = np.full(16, 1000, dtype=np.int64)
    x_q = np.zeros(16, dtype=np.int64)
    r_i, r_q = model.rotate(x_i, x_q, 64)
    # n = 8 is theta = pi / 2, so 1000 becomes -j 1000, floored to -999 after the shift
    check("rotator quarter turn", r_i[8] == 0 and r_q[8] == -999, f"{r_i[8]} {r_q[8]}")
    r_i, r_q = model.rotate(x_i, x_q, -64)
    check("rotator negative step", r_i[8] == 0 and r_q[8] == 998, f"{r_i[8]} {r_q[8]}")


def test_decimator():
    v = model.decimate(np.ones(40, dtype=np.int64), 0)
    check("CIC step response", list(v) == [7, 7, 7, 7, 7], f"{list(v)}")
    v = model.decimate(np.ones(40, dtype=np.int64), 6)
    check("CIC with quant_shift 6", list(v) == [1, 7, 7, 7, 7], f"{list(v)}")
    v = model.decimate(np.ones(40, dtype=np.int64), 7)
    check("CIC with quant_shift 7", list(v) == [0, 3, 4, 4, 4], f"{list(v)}")
    v = model.decimate(-np.ones(40, dtype=np.int64), 31)
    check("CIC with quant_shift 31", list(v) == [-1] * 5, f"{list(v)}")


# -------------------------------------------------------------
# Engine and estimator
# -------------------------------------------------------------

def test_correlation():
    a, b = model.pss_reference(1)
    x_i = np.zeros(300, dtype=np.int64)
    x_q = np.zeros(300, dtype=np.int64)
    x_i[100:228] = a
    x_q[100:228] = b
    mags = model.correlate(x_i, x_q, a, b)
    check("PSS magnitude at the reference", mags[100] == 256, f"{mags[100]}")
    x_i[:] = 0
    x_q[:] = 0
    x_i[50] = 7
    mags = model.correlate(x_i, x_q, a, b)
    check("PSS magnitude of one sample", mags[50] == 14 and mags[51] == 0, f"{mags[50]}")
    check("PSS reference of 3 is that of 0", model.pss_reference(3) == model.pss_reference(0))

    history = {"res_i": np.zeros(600, dtype=np.int64), "res_q": np.zeros(600, dtype=np.int64)}
    history["res_i"][200:328] = a
    history["res_q"][200:328] = b
    history["cp_i"] = np.roll(history["res_i"], 40) * 5
    history["cp_q"] = np.roll(history["res_q"], 40) * 5
    mags, lag, mag = model.sweep(history, 200)
    check("sweep finds the loop delay", lag == 40 and mag == 1280 and len(mags) == 128, f"{lag} {mag}")


def test_estimator():
    period = 1024
    mags = np.zeros(8 * period, dtype=np.int64)
    mags[1024 + 100] = 900
    mags[2048 + 100] = 900
    mags[3072 + 101] = 900
    mags[3072 + 99] = 900
    config = dict(model.default_config(), ssb_period=period, pss_threshold=500,
                  lock_count=2, miss_limit=2)
    events, state = model.estimate(mags, config, 8, len(mags))
    found = [(e.kind, e.position, e.h) for e in events]
    expected = [("candidate", 2047, 1124), ("hit", 2150, 2148), ("lock", 2150, 2148),
                ("confirm", 2150, 2148), ("confirm", 3174, 3171), ("miss", 4197, -1),
                ("miss", 5221, -1), ("unlock", 5221, -1)]
    check("estimator hand case", found == expected and state == model.SEARCH, f"{found}")

    for lock_count in (0, 1):
        config["lock_count"] = lock_count
        events, _ = model.estimate(mags, config, 8, 2200)
        found = [(e.kind, e.position, e.h) for e in events]
        check(f"lock_count {lock_count} reads as 2", found == expected[:4], f"{found}")

    config["miss_limit"] = 0
    mags[3072 + 101] = 0
    mags[3072 + 99] = 0
    events, _ = model.estimate(mags, config, 8, 4000)
    found = [(e.kind, e.position) for e in events]
    check("miss_limit 0 reads as 1", found[-2:] == [("miss", 3174), ("unlock", 3174)], f"{found}")

    check("search start", model.search_start(0) == 8 and model.search_start(1500) == 4 * (1500 - 1024 + 2))


def test_window_at_span_end():
    period = 1024
    config = dict(model.default_config(), ssb_period=period, pss_threshold=500,
                  lock_count=2, miss_limit=1)

    # candidate at position 0, next SSB one sample early at position P - 1
    mags = np.zeros(4 * period, dtype=np.int64)
    mags[1024] = 900
    mags[2047] = 900
    mags[3070] = 900
    events, _ = model.estimate(mags, config, 8, len(mags))
    found = [(e.kind, e.position, e.h) for e in events]
    expected = [("candidate", 2047, 1024), ("hit", 2050, 2047), ("lock", 2050, 2047),
                ("confirm", 2050, 2047), ("confirm", 3073, 3070)]
    check("window of a candidate at position 0", found == expected, f"{found[:8]}")

    # first maximum on a tie between positions P - 2 and 0
    mags[:] = 0
    mags[1024] = 900
    mags[2046] = 700
    mags[2048] = 700
    events, _ = model.estimate(mags, config, 8, 2100)
    found = [(e.kind, e.position, e.h) for e in events]
    check("window tie at the span end", found[1:3] == [("hit", 2050, 2046), ("lock", 2050, 2046)], f"{found[:8]}")

    # candidate at position 1, whose window holds the last output of the span
    mags[:] = 0
    mags[1025] = 900
    mags[2047] = 600
    events, _ = model.estimate(mags, config, 8, len(mags))
    found = [(e.kind, e.position, e.h) for e in events]
    check("window of a candidate at position 1", found[:3] == [("candidate", 2047, 1025), ("hit", 2051, 2047),
                                                               ("lock", 2051, 2047)], f"{found[:8]}")

    # a window that the span's outputs cannot decide alone
    mags[:] = 0
    mags[1024] = 900
    events, _ = model.estimate(mags, config, 8, len(mags))
    found = [(e.kind, e.position) for e in events]
    check("window after a lone candidate at position 0", found == [("candidate", 2047), ("miss", 2050),
                                                                  ("drop", 2050)], f"{found[:8]}")


def test_frame_timer():
    check("frame time at the SSB", model.frame_time(1000, 1000, 500) == 500)
    check("frame time wraps", model.frame_time(200, 1000, 500) == 76500)
    events, downlink = model.tdd_events(1000, 1000 + 7680, 1000, 0, 7680, 3000)
    switches = [e[1] for e in events if e[0] == "switch"]
    slots = [e[1] for e in events if e[0] == "slot"]
    check("TDD switch points", switches == [4000] and downlink[0], f"{switches}")
    check("slot starts", slots == [1000 + 1920 * k for k in range(1, 4)], f"{slots}")


def test_ring():
    ring = model.pack_config(model.default_config())
    hand = (8 << 2) | (14 << 25) | (76800 << 35) | (1024 << 55) | (3 << 68) | (3 << 71) | (7680 << 91)
    check("ring defaults", ring == hand, f"{ring:x}")
    config = dict(model.default_config(), freq_k=-13, frame_offset=76799, tdd_dl_len=5)
    check("ring round trip", model.unpack_config(model.pack_config(config)) == config)
    status = model.pack_status({"ssb_lock": 1, "ssb_pos": 5, "loop_delay": 127, "res_sat_count": 65535})
    check("status map", status == 1 | (5 << 1) | (127 << 22) | (65535 << 45))


def test_crc():
    e_i = np.array([1, -1, 2047], dtype=np.int64)
    e_q = np.array([0, -2048, 5], dtype=np.int64)
    data = bytes([0x01, 0x00, 0x00, 0xff, 0x0f, 0x80, 0xff, 0x57, 0x00])
    check("residue bytes", model.residue_crc(e_i, e_q) == data)
    check("CRC checkpoint", model.crc_checkpoints(e_i, e_q, 3) == [zlib.crc32(data)])


def test_cases():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / "gen_cases.py"),
                        "--output", directory, "no_force"], check=True, capture_output=True)
        committed = ROOT / "tests" / "cases" / "no_force"
        names = sorted(path.name for path in committed.glob("*.hex"))
        same = bool(names) and all(filecmp.cmp(committed / name, pathlib.Path(directory) / "no_force" / name,
                                               shallow=False) for name in names)
        check("committed case matches its generator", same)

    good = model.check_case(str(ROOT / "tests" / "cases" / "lag_high"))
    check("case files read back through the model", all(good.values()), f"{good}")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--rom", default=str(ROOT / "rtl" / "pss_rom.sv"))
    args = parser.parse_args()
    test_rom(args.rom)
    test_canceller_hand()
    test_canceller_converges()
    test_rotator()
    test_decimator()
    test_correlation()
    test_estimator()
    test_window_at_span_end()
    test_frame_timer()
    test_ring()
    test_crc()
    test_cases()
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
