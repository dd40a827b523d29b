#!/usr/bin/env python3
# ============================================================================
# reduction.py : crystals kept and fragment size against occupancy
# ============================================================================
"""Data reduction of the selective readout for random tower occupancies.

Usage: python3 model/reduction.py [--events N] [--seed S]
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
HITS_MAX = 4
MEAN_AMPLITUDE = 12.0

SHAPE = np.array(pulses.SHAPE)
WEIGHTS = np.array(pulses.WEIGHTS, dtype=np.int64)


def threshold_counts(sigma):
    return int(round(sigma * pulses.SUM_NOISE))


def medium_unit_samples(rng, count):
    """ADC words of count medium units, shape (count, 25, 10)."""
    hits = rng.integers(1, HITS_MAX + 1, size=count)
    amplitude = rng.exponential(MEAN_AMPLITUDE, size=(count, srp.CRYSTALS))
    crystal = np.arange(srp.CRYSTALS)[None, :]
    amplitude = np.where(crystal < hits[:, None], amplitude, 0.0)
    noise = rng.normal(0.0, pulses.NOISE_RMS,
                       size=(count, srp.CRYSTALS, srp.SAMPLES))
    adc = np.rint(pulses.PEDESTAL + amplitude[:, :, None] * SHAPE + noise)
    return np.clip(adc, 0, 0xFFF).astype(np.int64)


def crystal_sums(adc):
    return adc @ WEIGHTS


def draw_maps(rng, cfg, p_high, p_medium, events):
    """Counts of marked and of unmarked medium units per event."""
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
        medium.append(sum(1 for e in entries if not e.marked
                          and e.class_code == srp.CLASS_MEDIUM))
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
    args = parser.parse_args(argv)
    print(format_table(reduction_table(args.events, args.seed), args.events,
                       args.seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
