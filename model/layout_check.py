#!/usr/bin/env python3
"""Checks the row layout of the deinterleaver memory for every coprime (I, D)."""

import random
import sys
from math import gcd
from pathlib import Path

if __name__ == "__main__" and not __package__:
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.interleaver import deinterleave, layout_conflicts, region_size, transmit


def sweep(depths, interleavings=range(1, 256)):
    checked = 0
    failed = []
    for depth in depths:
        for interleaving in interleavings:
            if gcd(interleaving, depth) != 1:
                continue
            checked += 1
            rows = layout_conflicts(interleaving, depth)
            if rows:
                failed.append((interleaving, depth, rows))
    return checked, failed


def simulate(interleaving, depth, rng, periods=2):
    """Location-by-location run through start-up and full occupancy."""
    length = periods * interleaving * depth + 4 * interleaving
    data = [rng.randrange(256) for _ in range(length)]
    line = transmit(data, interleaving, [(depth, None)], fill=lambda: rng.randrange(256))
    output, path = deinterleave(line, interleaving, depth)
    full = (interleaving - 1) * (depth - 1) // 2
    return output[:length] == data and path.peak_live == full, path.peak_span <= region_size(interleaving, depth)


def main():
    checked, failed = sweep(range(1, 41))
    print(f"D 1..40: {checked} coprime (I, D) checked, {len(failed)} failed {failed[:10]}")
    checked, failed = sweep(range(41, 512))
    print(f"D 41..511: {checked} coprime (I, D) checked, {len(failed)} failed {failed[:10]}")

    rng = random.Random(7)
    samples = [(i, d) for i in range(1, 256) for d in range(1, 41) if gcd(i, d) == 1]
    samples = rng.sample(samples, 300) + [(96, 511), (191, 257), (97, 64), (3, 2), (2, 511)]
    bad = [(i, d) for i, d in samples if simulate(i, d, rng) != (True, True)]
    print(f"full simulation: {len(samples)} (I, D) run, {len(bad)} failed {bad[:10]}")


if __name__ == "__main__":
    main()
