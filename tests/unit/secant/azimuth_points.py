#!/usr/bin/env python3
"""Writes points for tb_azimuth and judges its angles against atan2 in double precision."""

import argparse
import math
import os
import random
import sys

import numpy as np

TURN = 1 << 18
SWEEP_RADIUS = 6.0
SWEEP_POINTS = 1 << 17
RANDOM_POINTS = 1 << 16
MAXIMUM_LIMIT = 1.0
FAR_RADIUS = 16.0
FAR_LIMIT = 1.5
MEAN_LIMIT = 0.25


def point_sets(fraction):
    unit = 2 ** fraction
    sweep = []
    # golden-ratio steps, so that the angles fall evenly between the output's units
    for i in range(SWEEP_POINTS):
        angle = 2 * math.pi * ((i * 0.6180339887498949) % 1.0)
        sweep.append((int(round(SWEEP_RADIUS * unit * math.cos(angle))),
                      int(round(SWEEP_RADIUS * unit * math.sin(angle)))))

    # random points from 0.5 to 200 m, then the octant edges and their neighbours
    generator = random.Random(2718)
    scattered = []
    for _ in range(RANDOM_POINTS):
        radius = 0.5 * 400 ** generator.random()
        angle = 2 * math.pi * generator.random()
        scattered.append((int(round(radius * unit * math.cos(angle))), int(round(radius * unit * math.sin(angle)))))
    for radius in (0.5, 1.0, 2.0, 6.0, 50.0, 140.0):
        leg = int(round(radius * unit))
        for offset in (-2, -1, 0, 1, 2):
            for sx in (-1, 1):
                for sy in (-1, 1):
                    scattered += [(sx * leg, sy * offset), (sx * offset, sy * leg), (sx * leg, sy * (leg + offset))]
    return sweep, scattered


def write(folder, width, fraction):
    sweep, scattered = point_sets(fraction)
    mask = (1 << width) - 1
    digits = (2 * width + 3) // 4
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "points.hex"), "w") as handle:
        for x, y in sweep + scattered:
            assert -(1 << (width - 1)) <= min(x, y) and max(x, y) < 1 << (width - 1)
            handle.write(f"{((x & mask) << width) | (y & mask):0{digits}x}\n")
    with open(os.path.join(folder, "count"), "w") as handle:
        handle.write(f"{len(sweep) + len(scattered)}\n")


def errors_of(points, angles):
    points = np.array(points, dtype=np.float64)
    exact = np.arctan2(points[:, 1], points[:, 0]) / (2 * np.pi) * TURN
    return np.mod(np.array(angles) - exact + TURN / 2, TURN) - TURN / 2


def judge(label, points, errors, misses, limit=MAXIMUM_LIMIT):
    worst = int(np.argmax(np.abs(errors)))
    x, y = points[worst]
    print(f"{label}: {len(errors)} points, error {errors.min():+.3f} to {errors.max():+.3f} units of 2^-18 turn, "
          f"mean {errors.mean():+.4f}, worst at ({x}, {y})")
    if np.abs(errors).max() > limit:
        misses.append(f"{label} max |error| {np.abs(errors).max():.3f} > {limit}")
    if abs(errors.mean()) > MEAN_LIMIT:
        misses.append(f"{label} |mean error| {abs(errors.mean()):.4f} > {MEAN_LIMIT}")


def check(folder, fraction):
    sweep, scattered = point_sets(fraction)
    points = sweep + scattered
    read = []
    with open(os.path.join(folder, "angles.txt")) as handle:
        for line in handle:
            read.append(tuple(int(field) for field in line.split()))
    if len(read) != len(points) or any((x, y) != point for (x, y, _), point in zip(read, points)):
        print(f"FAIL: azimuth: angles.txt holds {len(read)} lines that do not match the {len(points)} points")
        return 1
    angles = [angle for _, _, angle in read]
    misses = []
    judge(f"sweep at {SWEEP_RADIUS:g} m", sweep, errors_of(sweep, angles[:len(sweep)]), misses)
    scattered_errors = errors_of(scattered, angles[len(sweep):])
    radii = np.hypot(*np.array(scattered, dtype=np.float64).T) / 2 ** fraction
    near = radii < FAR_RADIUS
    judge(f"random and octant-edge points, 0.5 to {FAR_RADIUS:g} m", [p for p, n in zip(scattered, near) if n],
          scattered_errors[near], misses)
    judge(f"random and octant-edge points, {FAR_RADIUS:g} to 200 m", [p for p, n in zip(scattered, near) if not n],
          scattered_errors[~near], misses, FAR_LIMIT)

    # radius bands, for the record
    for low in (0.5, 2.0, 8.0, 32.0, 128.0):
        band = (radii >= low) & (radii < 4 * low)
        if band.any():
            print(f"  {low:g} to {4 * low:g} m: max |error| {np.abs(scattered_errors[band]).max():.3f}, "
                  f"mean {scattered_errors[band].mean():+.4f}")
    if misses:
        print("FAIL: azimuth: " + "; ".join(misses))
        return 1
    print("PASS: azimuth")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=29, help="bits of the x and y ports")
    parser.add_argument("--fraction", type=int, default=14, help="fraction bits of x and y (2^-fraction m)")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder, arguments.width, arguments.fraction)
        return 0
    return check(arguments.folder, arguments.fraction)


if __name__ == "__main__":
    sys.exit(main())
