#!/usr/bin/env python3
# ============================================================================
# reduction.py : crystals kept and fragment size against occupancy
# ============================================================================
"""Data reduction of the selective readout for random tower occupancies.

With --spread, each crystal of the board gets its own noise rms, drawn
once from a log-normal distribution around the nominal noise, and the same
events are filtered with one threshold for every crystal (k times the
nominal noise of a sum) and with a per-crystal table (k times each
crystal's own noise of a sum, rounded).

Usage: python3 model/reduction.py [--events N] [--seed S] [--spread W]
"""

import argparse
import random
import sys

import numpy as np

import pulses
import srp_model as srp

OCCUPANCIES = ((0.005, 0.10), (0.01, 0.10), (0.02, 0.20), (0.05, 0.20),
               (0.10, 0.30))
THRESHOLDS_SIGMA = (1, 2, 3, 5)
TABLE_SIGMA = (2, 3, 5)
HITS_MAX = 4
MEAN_AMPLITUDE = 12.0

SHAPE = np.array(pulses.SHAPE)
WEIGHTS = np.array(pulses.WEIGHTS, dtype=np.int64)


def threshold_counts(sigma):
    return int(round(sigma * pulses.SUM_NOISE))


def medium_unit_samples(rng, count, noise_rms=None, hit=None):
    """ADC words of count medium units, shape (count, 25, 10). noise_rms
    gives each crystal's rms, shape (count, 25); hit, if given, is filled
    with the crystals that carry a pulse."""
    hits = rng.integers(1, HITS_MAX + 1, size=count)
    amplitude = rng.exponential(MEAN_AMPLITUDE, size=(count, srp.CRYSTALS))
    crystal = np.arange(srp.CRYSTALS)[None, :]
    amplitude = np.where(crystal < hits[:, None], amplitude, 0.0)
    if hit is not None:
        hit[...] = crystal < hits[:, None]
    noise = rng.normal(0.0, 1.0, size=(count, srp.CRYSTALS, srp.SAMPLES))
    noise *= pulses.NOISE_RMS if noise_rms is None else noise_rms[:, :, None]
    adc = np.rint(pulses.PEDESTAL + amplitude[:, :, None] * SHAPE + noise)
    return np.clip(adc, 0, 0xFFF).astype(np.int64)


def crystal_sums(adc):
    return adc @ WEIGHTS


def draw_maps(rng, cfg, p_high, p_medium, events, units=None):
    """Counts of marked and of unmarked medium units per event; units, if
    given, collects the unmarked medium units in event order."""
    marked = []
    medium = []
    all_present = {p: srp.PRESENT for p in srp.PARTS}
    for _ in range(events):
        flags = {}
        for cell in srp.extended_cells():
            draw = rng.random()
            flags[cell] = 4 if draw < p_high else (
                2 if draw < p_high + p_medium else 0)
        own = [flags[srp.tower_position(t)] for t in range(srp.TOWERS)]
        entries = srp.make_map(cfg, own, all_present, flags)
        marked.append(sum(e.marked for e in entries))
        filtered = [u for u, e in enumerate(entries) if not e.marked
                    and e.class_code == srp.CLASS_MEDIUM]
        medium.append(len(filtered))
        if units is not None:
            units += filtered
    return np.array(marked), np.array(medium)


def reduction_table(events, seed):
    rows = []
    for window_5x5 in (False, True):
        cfg = srp.Config(window_5x5=window_5x5)
        for p_high, p_medium in OCCUPANCIES:
            py_rng = random.Random(seed)
            np_rng = np.random.default_rng(seed)
            marked, medium = draw_maps(py_rng, cfg, p_high, p_medium, events)
            sums = crystal_sums(medium_unit_samples(np_rng,
                                                    int(medium.sum())))
            row = dict(window=5 if window_5x5 else 3, p_high=p_high,
                       p_medium=p_medium, marked=marked.mean(),
                       medium=medium.mean(), results=[])
            for sigma in THRESHOLDS_SIGMA:
                kept = (sums >= threshold_counts(sigma)).sum(axis=1)
                kept_total = marked.sum() * srp.CRYSTALS + kept.sum()
                fixed = (srp.FRAGMENT_HEADER_WORDS + srp.TOWERS
                         + srp.FRAGMENT_MAP_WORDS + 1)
                words = (fixed * events + marked.sum() * (1 + srp.FRAME_WORDS)
                         + 3 * medium.sum() + srp.SAMPLES * kept.sum())
                row["results"].append(
                    (kept_total / (events * srp.UNITS * srp.CRYSTALS),
                     2.0 * words / events))
            rows.append(row)
    return rows


def crystal_noise(seed, spread):
    """Noise rms of the 600 crystals, log-normal around the nominal rms."""
    rng = np.random.default_rng(seed + 1000)
    return pulses.NOISE_RMS * np.exp(rng.normal(0.0, spread,
                                                size=(srp.UNITS,
                                                      srp.CRYSTALS)))


def table_counts(noise_rms, sigma):
    """Per-crystal table: sigma times each crystal's noise of a sum."""
    norm = np.sqrt((WEIGHTS ** 2).sum())
    return np.rint(sigma * noise_rms * norm).astype(np.int64)


def spread_table(events, seed, spread):
    board_noise = crystal_noise(seed, spread)
    rows = []
    for window_5x5 in (False, True):
        cfg = srp.Config(window_5x5=window_5x5)
        for p_high, p_medium in OCCUPANCIES:
            py_rng = random.Random(seed)
            np_rng = np.random.default_rng(seed)
            units = []
            marked, medium = draw_maps(py_rng, cfg, p_high, p_medium, events,
                                       units)
            noise_rms = board_noise[units]
            hit = np.zeros((len(units), srp.CRYSTALS), dtype=bool)
            sums = crystal_sums(medium_unit_samples(np_rng, len(units),
                                                    noise_rms, hit))
            row = dict(window=5 if window_5x5 else 3, p_high=p_high,
                       p_medium=p_medium, results=[])
            for sigma in TABLE_SIGMA:
                for thresholds in (threshold_counts(sigma),
                                   table_counts(noise_rms, sigma)):
                    kept = sums >= thresholds
                    total = marked.sum() * srp.CRYSTALS + kept.sum()
                    fixed = (srp.FRAGMENT_HEADER_WORDS + srp.TOWERS
                             + srp.FRAGMENT_MAP_WORDS + 1)
                    words = (fixed * events
                             + marked.sum() * (1 + srp.FRAME_WORDS)
                             + 3 * medium.sum() + srp.SAMPLES * kept.sum())
                    row["results"].append(
                        (total / (events * srp.UNITS * srp.CRYSTALS),
                         2.0 * words / events,
                         kept[~hit].mean() if (~hit).any() else 0.0))
            rows.append(row)
    return rows, board_noise


def format_spread(rows, board_noise, events, seed, spread):
    lines = ["reduction --events %d --seed %d --spread %.2f (crystal noise "
             "rms %.2f to %.2f, median %.2f ADC counts)"
             % (events, seed, spread, board_noise.min(), board_noise.max(),
                np.median(board_noise))]
    lines.append("per sigma: one threshold kept, bytes, noise kept | "
                 "per-crystal table kept, bytes, noise kept")
    lines.append("window  high  medium  " + "   ".join(
        "%-61s" % ("%d sigma" % s) for s in TABLE_SIGMA))
    for row in rows:
        cells = []
        for k in range(0, len(row["results"]), 2):
            one, table = row["results"][k], row["results"][k + 1]
            cells.append("%6.2f %% %6.0f %5.2f %% | %6.2f %% %6.0f %5.2f %%"
                         % (100 * one[0], one[1], 100 * one[2],
                            100 * table[0], table[1], 100 * table[2]))
        lines.append("%dx%d   %5.3f %5.2f  %s"
                     % (row["window"], row["window"], row["p_high"],
                        row["p_medium"], "   ".join(cells)))
    return "\n".join(lines)


def format_table(rows, events, seed):
    head = ("reduction --events %d --seed %d (noise %.1f ADC counts, "
            "threshold steps of %.0f)"
            % (events, seed, pulses.NOISE_RMS, pulses.SUM_NOISE))
    lines = [head]
    columns = "  ".join("%2d sigma kept, bytes" % s for s in THRESHOLDS_SIGMA)
    lines.append("window  high  medium  marked  zs   " + columns)
    for row in rows:
        cells = "  ".join("%6.2f %%  %6.0f   " % (100 * kept, size)
                          for kept, size in row["results"])
        lines.append("%dx%d   %5.3f %5.2f  %6.2f  %5.2f  %s"
                     % (row["window"], row["window"], row["p_high"],
                        row["p_medium"], row["marked"], row["medium"], cells))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--events", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spread", type=float, default=None,
                        help="log standard deviation of the crystal noise")
    args = parser.parse_args(argv)
    if args.spread is not None:
        rows, board_noise = spread_table(args.events, args.seed, args.spread)
        print(format_spread(rows, board_noise, args.events, args.seed,
                            args.spread))
        return 0
    print(format_table(reduction_table(args.events, args.seed), args.events,
                       args.seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
