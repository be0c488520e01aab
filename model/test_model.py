#!/usr/bin/env python3
"""Self-test of the otfs_demod reference model and its test frame library."""

import os
import sys
import time
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import float_detector
import make_cases
import otfs_model as model

failures = []


def check(condition, label, detail=""):
    print("%-4s %s%s" % ("ok" if condition else "FAIL", label, ("  (%s)" % detail) if detail else ""))
    if not condition:
        failures.append(label)


def read_hex(name):
    with open(os.path.join(make_cases.CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# tables
def test_tables():
    check(len(model.PHASE_C) == 512 and len(model.PHASE_S) == 512, "phase table has 512 entries")
    check((model.PHASE_C[0], model.PHASE_S[0], model.PHASE_C[128], model.PHASE_S[128], model.PHASE_C[256])
          == (1024, 0, 0, 1024, -1024), "phase table quarter points")
    check((model.PHASE_C[511], model.PHASE_S[511]) == (1024, -13), "phase table last entry 1024, -13")
    check(len(model.TWIDDLE_C) == 16 and model.TWIDDLE_C[:5] == [16384, 15137, 11585, 6270, 0]
          and model.TWIDDLE_S[15] == -6270, "transform twiddles")
    check(len(model.EXP_TABLE) == 128 and model.EXP_TABLE[0] == 255 and model.EXP_TABLE[16] == 94
          and model.EXP_TABLE[127] == 0, "exponent table 128 entries, 255 to 0")
    check(sorted(model.RECIP_TABLE) == list(range(128, 256)) and model.RECIP_TABLE[128] == 512
          and model.RECIP_TABLE[255] == 257, "reciprocal table M 128..255, 512 to 257")
    check(len(model.LLR_TABLE) == 256 and model.LLR_TABLE[0] == 0 and model.LLR_TABLE[1] == 0
          and model.LLR_TABLE[255] == 25 and model.LLR_TABLE == sorted(model.LLR_TABLE),
          "LLR table 256 entries, 0 to 25, monotonic")


# channel relation
TEST_PATHS = [(0, 0, 700, 300), (5, -3, -350, 420), (20, 7, 250, -280), (31, -8, -150, -190), (12, -1, 180, 90)]


def relation(points, paths, phase=model.phase_index):
    """Noiseless y[l, k] from the delay-Doppler relation, exact phases."""
    x = make_cases.AMPLITUDE * make_cases.POINTS[points]
    y = np.zeros((model.ROWS, model.COLUMNS), dtype=complex)
    for delay, doppler, gain_i, gain_q in paths:
        gain = complex(gain_i, gain_q) / 1024
        for l in range(model.ROWS):
            for k in range(model.COLUMNS):
                symbol_doppler = (k - doppler) % model.COLUMNS
                theta = phase(l, delay, doppler, symbol_doppler)
                y[l, k] += 4 * gain * np.exp(2j * np.pi * theta / 512) * x[(l - delay) % model.ROWS, symbol_doppler]
    return y


def unsigned_doppler(cell_delay, path_delay, doppler, symbol_doppler):
    return model.phase_index(cell_delay, path_delay, doppler % 16, symbol_doppler)


def flipped_slot(cell_delay, path_delay, doppler, symbol_doppler):
    theta = doppler * (cell_delay - path_delay) + 32 * symbol_doppler * (cell_delay < path_delay)
    return theta % 512


def test_relation():
    rng = np.random.default_rng(7)
    points = rng.integers(0, 4, size=(model.ROWS, model.COLUMNS))
    received = make_cases.channel(make_cases.modulate(points), TEST_PATHS)
    direct = np.fft.fft(received.reshape(16, model.ROWS).T, axis=1)
    scale = np.abs(direct).max()

    error = np.abs(relation(points, TEST_PATHS) - direct).max()
    check(error < 1e-9 * scale, "relation matches the time-domain channel", "max error %.1e of %.0f" % (error, scale))
    for name, phase in (("unsigned Doppler", unsigned_doppler), ("flipped slot term", flipped_slot)):
        error = np.abs(relation(points, TEST_PATHS, phase) - direct).max()
        check(error > 0.1 * scale, "relation with %s disagrees" % name, "max error %.0f" % error)

    # fixed-point transform and the detector's own edge coefficients
    samples = make_cases.quantise(received)
    y = np.array([complex(*cell) for cell in model.transform(samples)]).reshape(model.ROWS, model.COLUMNS)
    error = np.abs(y - direct).max()
    check(error < 8, "fixed-point transform of 12-bit samples", "max error %.2f" % error)

    cell_edges, _ = model.build_edges([path[:4] for path in TEST_PATHS[:4]])
    x = make_cases.POINTS[points].ravel() * 1024
    predicted = np.array([sum(complex(gi, gq) * x[symbol] for symbol, gi, gq, _ in cell_edges[cell]) / 1024
                          for cell in range(model.CELLS)])
    target = relation(points, TEST_PATHS[:4]).ravel()
    error = np.abs(predicted - target).max()
    check(error < 8, "edge coefficients reproduce the relation", "max error %.2f" % error)
    check(model.path_words(0, 0, TEST_PATHS[:4])[4] & 0xF00 == 0x800
          and model.parse_path_words(model.path_words(0, 0, TEST_PATHS[:4]))[1] == TEST_PATHS[:4],
          "path words carry a signed Doppler")


# transform fields
def test_transform_fields():
    rng = np.random.default_rng(3)
    samples = make_cases.quantise(1500 * (rng.standard_normal(512) + 1j * rng.standard_normal(512)))
    dirty = [word ^ (int(rng.integers(0, 16)) << 12) ^ (int(rng.integers(0, 16)) << 28) for word in samples]
    check(model.transform(dirty) == model.transform(samples), "bits above the 12-bit sample fields are ignored")


# noise field
def test_noise_field():
    rng = np.random.default_rng(11)
    variances = []
    noise = None
    for _ in range(20):
        frame = make_cases.make_frame(rng, [(0, 0, 0, 0)], 9)
        y = np.fft.fft(frame["received"].reshape(16, model.ROWS).T, axis=1)
        variances.append(np.mean(np.abs(y) ** 2))
        noise = frame["noise"]
    ratio = np.mean(variances) / (64 * noise)
    check(abs(ratio - 1) < 0.03, "noise field N gives the transform-domain variance as 64 N",
          "N %d, measured / 64 N = %.3f" % (noise, ratio))


# frame library
def test_library():
    if not os.path.exists(os.path.join(make_cases.CASES, "llrs.hex")):
        check(False, "test frame library present", "run python3 model/make_cases.py")
        return
    frames = read_hex("frames.hex")
    words = read_hex("paths.hex")
    beats = read_hex("llrs.hex")
    signatures = read_hex("signatures.hex")
    controls = read_hex("config.hex")
    count = len(make_cases.LIBRARY)
    check((len(frames), len(words), len(beats), len(signatures), len(controls))
          == (512 * count, 5 * count, 512 * count, count, count), "library file sizes for %d frames" % count)
    for name in ("frames.hex", "paths.hex", "llrs.hex", "signatures.hex", "config.hex", "index.txt"):
        with open(os.path.join(make_cases.CASES, name)) as handle:
            first = handle.readline()
        check("generated by model/make_cases.py" in first.lower(), "%s starts with the generator line" % name)

    divisors = []
    floored = 0
    saturations = {"y": 0, "step": 0, "score": 0}
    for index, (name, _, _, _, _) in enumerate(make_cases.LIBRARY):
        frame = make_cases.library_frame(index)
        control = controls[index]
        samples = frames[512 * index:512 * index + 512]
        check(samples == frame["samples"] and words[5 * index:5 * index + 5] == frame["words"]
              and control == frame["control"], "%s inputs match the generator" % name)

        y = model.transform(samples)
        trace = []
        beliefs = model.detect(y, words[5 * index:5 * index + 5], control & 15, (control >> 4) & 15, trace)
        expected = model.llr_beats(beliefs)
        crc = model.signature(expected)
        data = b"".join(bytes((beat & 0xFF, beat >> 8)) for beat in expected)
        check(expected == beats[512 * index:512 * index + 512] and crc == signatures[index],
              "%s LLRs and signature match the model" % name)
        check(crc == zlib.crc32(data), "%s signature equals zlib.crc32" % name, "%08x" % crc)
        check(len(trace) == model.iteration_count(control & 15), "%s runs %d iterations" % (name, len(trace)))

        divisors += [entry["min_v"] for entry in trace]
        floored += sum(entry["floored"] for entry in trace)
        saturations["y"] += sum(1 for cell in y for part in cell if part in (-32768, 32767))
        saturations["step"] += sum(entry["saturated"]["step"] for entry in trace)
        saturations["score"] += sum(entry["saturated"]["score"] for entry in trace)

        decided = make_cases.hard_decisions(beliefs)
        symbol_errors = int((decided != frame["points"]).sum())
        if name in ("single_path_high_snr", "four_paths_high_snr", "zero_noise", "score_saturation"):
            check(symbol_errors == 0, "%s has no symbol errors" % name, "%d errors" % symbol_errors)
        if name == "four_paths_high_snr":
            check(all(max(belief) == 255 for belief in beliefs), "four_paths_high_snr beliefs are certain")
        if name == "no_paths":
            check(expected == [1 << 12] + [0] * 511, "no_paths gives every LLR 0")
        if name.startswith("workload"):
            floating = float_detector.detect_float(float_detector.float_transform(samples), frame["paths"],
                                                   64.0 * frame["noise"])
            agree = float((floating.argmax(axis=1).reshape(32, 16) == decided).mean())
            check(agree > 0.99, "%s decisions agree with the float detector" % name, "%.4f" % agree)

    check(bool(divisors) and min(divisors) >= model.VARIANCE_MINIMUM and floored > 0,
          "variable-pass divisor at least 1024 on every edge, floor used",
          "smallest %d, %d edges floored" % (min(divisors), floored))
    check(all(saturations.values()), "library saturates the transform, score steps and score sums", str(saturations))


# iteration field and timing
def test_iterations():
    frame = make_cases.library_frame(0)
    y = model.transform(frame["samples"])
    start = time.time()
    beliefs = model.detect(y, frame["words"], 8)
    elapsed = time.time() - start
    check(model.detect(y, frame["words"], 0) == beliefs and model.detect(y, frame["words"], 15) == beliefs,
          "iteration field 0 and 15 run 8 iterations")
    check(elapsed < 2.0, "eight iterations in under 2 s", "%.2f s" % elapsed)


def main():
    check(__debug__, "assertions enabled (the divisor check needs them)")
    test_tables()
    test_relation()
    test_transform_fields()
    test_noise_field()
    test_library()
    test_iterations()
    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
