#!/usr/bin/env python3
"""Bit-accurate model of the top's range filter, grid initialization and grid copy."""

import argparse
import random

SECTORS = 256
FRACTION_BITS = 8
FAR_RADIUS_RESET = 0xFFFF
RANGE_SHIFT_RESET = 2


def initial_grid(far_radius=FAR_RADIUS_RESET):
    """Stored words after a core reset: the far radius with 8 extra fraction bits."""
    return [far_radius << FRACTION_BITS] * SECTORS


def update(grid, sample, shift):
    """Apply one 32-bit range sample to a grid and return the new grid.

    The stored radius r (24 bits) moves by (sample - r) / 2^shift, rounded toward
    negative infinity, which Python's right shift of a negative integer gives.
    """
    sector = (sample >> 24) & 0xFF
    radius = sample & 0xFFFF
    stored = grid[sector]
    updated = list(grid)
    updated[sector] = stored + (((radius << FRACTION_BITS) - stored) >> shift)
    return updated


def copy_words(grid):
    """The 256 grid words sent to the slices: word s is {R(s + 1), R(s)} of 16 bits each."""
    words = []
    for sector in range(SECTORS):
        low = grid[sector] >> FRACTION_BITS
        high = grid[(sector + 1) % SECTORS] >> FRACTION_BITS
        words.append((high << 16) | low)
    return words


class RangeGrids:
    """The two grid macros, one of them the next grid that the filter updates."""

    def __init__(self, far_radius=FAR_RADIUS_RESET):
        self.grids = [initial_grid(far_radius), initial_grid(far_radius)]
        self.next_index = 0

    def sample(self, sample, shift=RANGE_SHIFT_RESET):
        self.grids[self.next_index] = update(self.grids[self.next_index], sample, shift)

    def view_start(self):
        """Swap the grids, copy the new current grid into the new next grid, return the words."""
        self.next_index ^= 1
        current = self.grids[self.next_index ^ 1]
        self.grids[self.next_index] = list(current)
        return copy_words(current)


def generate(seed, views, samples_per_view, shift):
    """Random samples and the expected grid words of every view."""
    rng = random.Random(seed)
    grids = RangeGrids()
    entries = []
    expected = []
    busy_sectors = [rng.randrange(SECTORS) for _ in range(8)]
    for view in range(views):
        # the first view shows the initialized grid
        count = samples_per_view if view > 0 else 0
        for _ in range(count):
            choice = rng.random()
            if choice < 0.3 and entries and entries[-1] is not None:
                sector = entries[-1] >> 24
            elif choice < 0.6:
                sector = rng.choice(busy_sectors)
            else:
                sector = rng.randrange(SECTORS)
            radius = rng.choice([0, 0xFFFF, rng.randrange(0x10000)])
            reserved = rng.randrange(256)
            sample = (sector << 24) | (reserved << 16) | radius
            grids.sample(sample, shift)
            entries.append(sample)
        entries.append(None)
        expected.extend(grids.view_start())
    return entries, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--views", type=int, default=4)
    parser.add_argument("--samples", type=int, default=300)
    parser.add_argument("--shift", type=int, default=RANGE_SHIFT_RESET)
    parser.add_argument("--samples-out", required=True)
    parser.add_argument("--expected-out", required=True)
    arguments = parser.parse_args()

    entries, expected = generate(arguments.seed, arguments.views, arguments.samples, arguments.shift)

    # samples file: {kind[3:0], sample[31:0]}, kind 0 sample, 1 view start, f end
    with open(arguments.samples_out, "w") as stream:
        for entry in entries:
            if entry is None:
                stream.write("1%08x\n" % 0)
            else:
                stream.write("0%08x\n" % entry)
        stream.write("f%08x\n" % 0)
    with open(arguments.expected_out, "w") as stream:
        for word in expected:
            stream.write("%08x\n" % word)


if __name__ == "__main__":
    main()
