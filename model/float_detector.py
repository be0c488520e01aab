#!/usr/bin/env python3
"""Floating-point message-passing detector, compared with the bit-accurate model."""

import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases
import otfs_model as model

POINTS = make_cases.POINTS
SCALE = 1024


def float_transform(samples):
    """Unscaled forward 16-point transform of each delay row, as y[l, k]."""
    words = np.array(samples, dtype=np.int64)
    sample_i = ((words & 0xFFF) ^ 0x800) - 0x800
    sample_q = (((words >> 16) & 0xFFF) ^ 0x800) - 0x800
    rows = (sample_i + 1j * sample_q).reshape(16, model.ROWS).T
    return np.fft.fft(rows, axis=1)


def edges(paths):
    """Symbol of every (slot, cell) and its coefficient g, cells and symbols as 16 l + k."""
    l, k = np.meshgrid(np.arange(model.ROWS), np.arange(model.COLUMNS), indexing="ij")
    symbols = []
    coefficients = []
    for delay, doppler, gain_i, gain_q in paths:
        symbol_doppler = (k - doppler) % model.COLUMNS
        theta = doppler * (l - delay) - 32 * symbol_doppler * (l < delay)
        gain = complex(gain_i, gain_q) / 1024
        symbols.append((16 * ((l - delay) % model.ROWS) + symbol_doppler).ravel())
        coefficients.append((gain * np.exp(2j * np.pi * theta / 512)).ravel())
    return np.array(symbols), np.array(coefficients)


def detect_float(y, paths, noise_variance, iterations=8, damping=12):
    """Beliefs (512 x 4, rows 16 l + k) after the given iterations."""
    symbols, coefficients = edges(paths)
    slots = np.arange(len(paths))[:, None]
    cells = np.empty_like(symbols)
    cells[slots, symbols] = np.arange(model.CELLS)[None, :]
    symbol_coefficients = coefficients[slots, cells]
    power = np.abs(coefficients) ** 2
    symbol_power = power[slots, cells]
    received = np.asarray(y).reshape(model.CELLS)
    floor = max(noise_variance, 1024.0)
    weight = damping / 16

    beliefs = np.full((model.CELLS, 4), 0.25)
    for _ in range(model.iteration_count(iterations)):
        mean = SCALE * beliefs @ POINTS
        variance = np.maximum(0.0, 2 * SCALE ** 2 - np.abs(mean) ** 2)

        # observation pass
        residual = received - (coefficients * mean[symbols]).sum(axis=0)
        cell_variance = (power * variance[symbols]).sum(axis=0) + noise_variance

        # variable pass
        own = np.conj(symbol_coefficients) * residual[cells] + symbol_power * mean[None, :]
        spread = np.maximum(cell_variance[cells] - symbol_power * variance[None, :], floor)
        scores = (2 * SCALE * (own[:, :, None] * np.conj(POINTS)[None, None, :]).real
                  / spread[:, :, None]).sum(axis=0)
        scores -= scores.max(axis=1, keepdims=True)
        probability = np.exp(scores)
        probability /= probability.sum(axis=1, keepdims=True)
        beliefs = weight * probability + (1 - weight) * beliefs
    return beliefs


def errors(decided, points):
    """Symbol and bit errors between point indices."""
    symbol = decided != points
    bit_0 = (decided >= 2) != (points >= 2)
    bit_1 = ((decided == 1) | (decided == 2)) != ((points == 1) | (points == 2))
    return int(symbol.sum()), int(bit_0.sum() + bit_1.sum())


def run_frame(task):
    snr_db, seed = task
    rng = np.random.default_rng(seed)
    paths = make_cases.random_paths(rng)
    frame = make_cases.make_frame(rng, paths, snr_db)
    words = model.path_words(0, frame["noise"], paths)
    fixed = make_cases.hard_decisions(model.detect(model.transform(frame["samples"]), words))
    floating = detect_float(float_transform(frame["samples"]), paths, 64.0 * frame["noise"])
    floating = floating.argmax(axis=1).reshape(model.ROWS, model.COLUMNS)
    return snr_db, errors(fixed, frame["points"]), errors(floating, frame["points"])


def main():
    snrs = (6, 9, 12, 15)
    frames = int(sys.argv[1]) if len(sys.argv) > 1 else 400
    tasks = [(snr, 1000 * snr + index) for snr in snrs for index in range(frames)]
    start = time.time()
    with multiprocessing.Pool(2) as pool:
        results = pool.map(run_frame, tasks, chunksize=10)

    print("random 4-path channels (power about 1), 8 iterations, damping 12, %d frames per SNR" % frames)
    print("%-7s %-9s %-11s %-11s %-11s %-11s" % ("SNR dB", "symbols", "SER fixed", "SER float", "BER fixed", "BER float"))
    for snr in snrs:
        fixed = np.sum([result[1] for result in results if result[0] == snr], axis=0)
        floating = np.sum([result[2] for result in results if result[0] == snr], axis=0)
        symbols = frames * model.CELLS
        print("%-7d %-9d %-11.2e %-11.2e %-11.2e %-11.2e" % (
            snr, symbols, fixed[0] / symbols, floating[0] / symbols, fixed[1] / (2 * symbols), floating[1] / (2 * symbols)))
    print("%.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
