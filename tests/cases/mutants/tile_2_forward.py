#!/usr/bin/env python3
"""Every forward state pair that the model reaches under the tie rule as written and the rule of tile mutant 2.

The search stops with a difference when the metrics differ, or when the
survivors differ at a state less than 63 above the best.
"""

import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

# the script runs from outside the package, so the checkout goes on the path
sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model.snook_model import SYMBOLS, add_compare_select, branch_metric, survivor_symbols  # noqa: E402

SAMPLES = np.arange(-32, 32)
CHUNK = 8192


def step(alpha, bits, tap, rule):
    """One forward step of F states for all 64 samples: (F, 64, 4) metrics and bits."""
    u = survivor_symbols(bits)[:, None, :, None]
    y = SAMPLES[None, :, None, None]
    x = SYMBOLS[None, None, None, :]
    distance = 4 * y - 16 * x - tap * u
    bm = branch_metric(y, x, u, tap)
    lower = bm[..., 0:4]
    upper = bm[..., 4:8]
    if rule == "written":
        upper_wins = upper < lower
    elif rule == "mutant":
        upper_wins = (upper < lower) | (distance[..., 0:4] == 64)
    else:
        upper_wins = upper <= lower

    # lowest source state on a tie, as in the model
    candidates = alpha[:, None, :, None] + np.minimum(lower, upper)
    winner = np.argmin(candidates, axis=2)
    metrics = np.take_along_axis(candidates, winner[:, :, None, :], axis=2)[:, :, 0, :]
    survivors = np.take_along_axis(upper_wins, winner[:, :, None, :], axis=2)[:, :, 0, :].astype(np.int64)
    return metrics - metrics.min(axis=2, keepdims=True), survivors


def encode(alpha, gold_bits, other_bits):
    key = np.zeros(alpha.shape[:-1], dtype=np.int64)
    for column in range(4):
        key = key * 64 + alpha[..., column]
    for column in range(4):
        key = key * 2 + gold_bits[..., column]
    for column in range(4):
        key = key * 2 + other_bits[..., column]
    return key


def trace(parent, key):
    samples = []
    while parent[key] is not None:
        key, sample = parent[key]
        samples.append(sample)
    return samples[::-1]


def check_model(alpha, bits, tap, rng):
    """The vectorized step as written must match the model's own step."""
    picks = rng.choice(len(alpha), size=min(200, len(alpha)), replace=False)
    metrics, survivors = step(alpha[picks], bits[picks], tap, "written")
    for row, pick in enumerate(picks):
        for column in rng.choice(64, size=4, replace=False):
            y = SAMPLES[column]
            bm = branch_metric(y, SYMBOLS[None, :], survivor_symbols(bits[pick])[:, None], tap)
            reference, reference_bits = add_compare_select(alpha[pick], bm)
            reference = reference - reference.min()
            if not (np.array_equal(reference, metrics[row, column]) and np.array_equal(reference_bits, survivors[row, column])):
                raise SystemExit(f"tap {tap}: vectorized step differs from the model at metrics {alpha[pick]}, bits {bits[pick]}, sample {y}")


def search(tap, rule):
    started = time.time()
    rng = np.random.default_rng(tap + 100)
    alpha = np.zeros((1, 4), dtype=np.int64)
    gold_bits = np.zeros((1, 4), dtype=np.int64)
    other_bits = np.zeros((1, 4), dtype=np.int64)
    keys = encode(alpha, gold_bits, other_bits)
    parent = {int(keys[0]): None}
    depth = 0
    split = 0

    while len(alpha):
        depth += 1
        check_model(alpha, gold_bits, tap, rng)
        next_alpha, next_gold, next_other, next_keys = [], [], [], []
        for first in range(0, len(alpha), CHUNK):
            block = slice(first, first + CHUNK)
            gold_alpha, gold_next = step(alpha[block], gold_bits[block], tap, "written")
            other_alpha, other_next = step(alpha[block], other_bits[block], tap, rule)

            differs = np.any(gold_alpha != other_alpha, axis=2) | np.any((gold_next != other_next) & (gold_alpha < 63), axis=2)
            if differs.any():
                state, column = np.argwhere(differs)[0]
                samples = trace(parent, int(keys[first + state])) + [int(SAMPLES[column])]
                return tap, depth, len(parent), split, samples, time.time() - started
            split += int(np.count_nonzero(np.any(gold_next != other_next, axis=2)))

            new_keys = encode(gold_alpha, gold_next, other_next).reshape(-1)
            unique, index = np.unique(new_keys, return_index=True)
            fresh = np.fromiter((key not in parent for key in unique.tolist()), dtype=bool, count=len(unique))
            unique = unique[fresh]
            index = index[fresh]
            for key, flat in zip(unique.tolist(), index.tolist()):
                parent[key] = (int(keys[first + flat // 64]), int(SAMPLES[flat % 64]))
            next_alpha.append(gold_alpha.reshape(-1, 4)[index])
            next_gold.append(gold_next.reshape(-1, 4)[index])
            next_other.append(other_next.reshape(-1, 4)[index])
            next_keys.append(unique)
        alpha = np.concatenate(next_alpha)
        gold_bits = np.concatenate(next_gold)
        other_bits = np.concatenate(next_other)
        keys = np.concatenate(next_keys)

    return tap, depth, len(parent), split, None, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["mutant", "any_tie"], default="mutant",
                        help="any_tie takes the upper symbol at every tie, which must give a difference")
    parser.add_argument("--taps", type=int, nargs="*", default=list(range(-16, 16)))
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    differences = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for tap, depth, states, split, samples, seconds in pool.map(search, args.taps, [args.rule] * len(args.taps)):
            if samples is None:
                print(f"tap {tap:3d}: {states} state pairs, closed at depth {depth}, {split} transitions that split a survivor at 63, "
                      f"no difference ({seconds:.0f} s)")
            else:
                differences += 1
                print(f"tap {tap:3d}: difference at depth {depth} after {states} state pairs, samples {samples}")

    if args.rule == "mutant":
        print(f"TILE 2 FORWARD {'PASS' if differences == 0 else 'FAIL'}: {differences} of {len(args.taps)} taps differ")
        return 0 if differences == 0 else 1
    print(f"TILE 2 FORWARD BAD RULE {'FAILS AS IT MUST' if differences else 'PASSED'}: {differences} of {len(args.taps)} taps differ")
    return 0 if differences else 1


if __name__ == "__main__":
    sys.exit(main())
