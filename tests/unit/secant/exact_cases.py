#!/usr/bin/env python3
"""Writes ray lists for tb_rays and judges its hits against the exact bowl crossing in double precision."""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))
import measure_accuracy  # noqa: E402

# eye and FAR_T of the scale and alternating cases
EYE = (0.0, 0.0, 2.0)
FAR_T = 100.0
SCALES = (1.0, 2.0, 4.0, 8.0, 16.0, 32.0, 63.75)
INVERSE_KS = (0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5)

# pinhole camera that judges a hit on the wavy grid
FOCAL_PIXELS = 300.0
CAMERA_DISTANCE = 4.0
PIXEL_LIMIT = 3.0 / 64.0

# Horizontal wall rays of constant bowls started at FAR_T = 1500 to 2048 m, from eyes near the bowl axis and 2 m off
# it: eye (m), radius (m), 1/k (m), FAR_T (m) and a first direction of each case (specification, Secant loop, Start
# and steps: the first wall step lands near the wall whatever c is).
FAR_CASES = {
    "far_2000": ((0.012, -0.015, 1.8), 5.0, 2.0, 2000.0, (0.79492, 0.63502, 0.0)),
    "far_1500": ((-0.021, 0.027, 1.25), 7.5, 4.0, 1500.0, None),
    "far_offaxis": ((1.4, -1.3, 2.6), 6.0, 1.0, 2000.0, None),
    # walls 2 to 2.5 m from the eye, from FAR_T = 1500 m and from the register's top, 0xFFFFFF
    "near_1500": ((0.05, -0.04, 1.2), 2.0, 2.0, 1500.0, (-0.70711, -0.70711, 0.0)),
    "near_2048": ((0.05, -0.04, 1.2), 2.5, 4.0, 0xFFFFFF / 2 ** 13, (0.42262, 0.90631, 0.0)),
}

# one ray in this many is also traced by measure_accuracy.exact_crossing
CROSS_CHECK_SPACING = 16


def case_names():
    return [f"scale_{c:g}" for c in SCALES] + [f"alternating_{k:g}" for k in INVERSE_KS] + ["constant_2"] \
        + list(FAR_CASES)


def setup(name):
    if name in FAR_CASES:
        eye, radius, inverse_k, far_t, first = FAR_CASES[name]
        generator = random.Random(name)
        directions = [first] if first else []
        while len(directions) < 512:
            azimuth = 2 * math.pi * generator.random()
            direction = (math.cos(azimuth), math.sin(azimuth), 0.0)
            # FAR_T is legal while |E| + FAR_T |D| stays below 2047 m on each axis
            if max(abs(eye[a]) + far_t * abs(direction[a]) for a in range(3)) < 2047.0:
                directions.append(direction)
        return dict(kind="far", radii=[radius] * 256, inverse_k=inverse_k, scale=8.0, bounds=(0xFFFFFF, 0xFFFFFF),
                    directions=directions, eye=eye, far_t=far_t)
    kind, value = name.split("_")
    value = float(value)
    if kind == "scale":
        # wall rays of a constant 6 m bowl, started at FAR_T
        radii = [6.0] * 256
        inverse_k = 2.0
        scale = value
        bounds = (8, 8)
        directions = [(math.cos(2 * math.pi * i / 64), math.sin(2 * math.pi * i / 64), dz)
                      for dz in (-0.004, -0.02) for i in range(64)]
    else:
        # radial rays from the axis, 6 to 16 degrees below the horizon
        if kind == "alternating":
            radii = [5.8 if sector % 2 == 0 else 6.2 for sector in range(256)]
        else:
            radii = [6.0] * 256
        inverse_k = value
        scale = 8.0
        bounds = (0xFFFFFF, 0xFFFFFF)
        generator = random.Random(name)
        directions = []
        for _ in range(1024):
            azimuth = 2 * math.pi * generator.random()
            elevation = math.radians(6 + 10 * generator.random())
            directions.append((math.cos(elevation) * math.cos(azimuth), math.cos(elevation) * math.sin(azimuth),
                               -math.sin(elevation)))
    return dict(kind=kind, radii=radii, inverse_k=inverse_k, scale=scale, bounds=bounds, directions=directions,
                eye=EYE, far_t=FAR_T)


def registers(case):
    regs = [0] * 32
    for axis in range(3):
        regs[axis] = int(round(case["eye"][axis] * 2 ** 14)) & 0xFFFFFF
    scale = int(round(case["scale"] * 4))
    inverse_k = int(round(case["inverse_k"] * 2 ** 12))
    assert 4 <= scale <= 255 and 0 < inverse_k < 1 << 24
    regs[0x0E] = (scale << 24) | inverse_k
    regs[0x0F] = int(round(case["far_t"] * 2 ** 13))
    regs[0x10], regs[0x11] = case["bounds"]
    return regs


def grid_words(radii):
    quantized = [int(round(r * 256)) for r in radii]
    words = [quantized[s] | (quantized[(s + 1) % 256] << 16) for s in range(256)]
    return words, [q / 256 for q in quantized]


def direction_word(direction):
    # the ray generator's register in 2^-28, cut to 2^-18 by dropping 10 bits
    fields = [(int(round(c * 2 ** 28)) >> 10) & 0x3FFFFF for c in direction]
    return (fields[0] << 44) | (fields[1] << 22) | fields[2]


def radius_at(radii, azimuth):
    position = (azimuth % (2 * math.pi)) / (2 * math.pi) * 256
    sector = int(math.floor(position)) % 256
    fraction = position - math.floor(position)
    return radii[sector] + (radii[(sector + 1) % 256] - radii[sector]) * fraction


def crossing(case, radii, k, direction):
    """First crossing of a ray from an eye on the bowl axis, where R is constant along the ray, or from any eye of a
    constant bowl: the root of k (|E + t D|^2 - R^2) = E_z + t D_z."""
    eye = case["eye"]
    horizontal = math.hypot(direction[0], direction[1])
    radius = radius_at(radii, math.atan2(direction[1], direction[0]))
    if case["kind"] == "far":
        assert direction[2] == 0
        a = k * horizontal ** 2
        b = 2 * k * (eye[0] * direction[0] + eye[1] * direction[1])
        c = k * (eye[0] ** 2 + eye[1] ** 2 - radius ** 2) - eye[2]
        t = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    elif direction[2] < 0 and -eye[2] / direction[2] * horizontal <= radius:
        t = -eye[2] / direction[2]
    else:
        a = k * horizontal ** 2
        t = (direction[2] + math.sqrt(direction[2] ** 2 + 4 * a * (eye[2] + k * radius ** 2))) / (2 * a)
    assert 0 < t < case["far_t"]
    return t, np.array(eye) + t * np.array(direction)


def write(name, folder):
    case = setup(name)
    os.makedirs(folder, exist_ok=True)
    words, _ = grid_words(case["radii"])
    with open(os.path.join(folder, "regs.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in registers(case))
    with open(os.path.join(folder, "grid.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in words)
    with open(os.path.join(folder, "rays.hex"), "w") as handle:
        handle.writelines(f"{direction_word(d):017x}\n" for d in case["directions"])
    with open(os.path.join(folder, "count"), "w") as handle:
        handle.write(f"{len(case['directions'])}\n")


def read_hits(folder, count):
    hits = {}
    with open(os.path.join(folder, "hits.txt")) as handle:
        for line in handle:
            ray, x, y, z, _, accepted = (int(field) for field in line.split())
            hits[ray] = (np.array([x, y, z]) / 2 ** 14, bool(accepted))
    if sorted(hits) != list(range(count)):
        raise SystemExit(f"FAIL: {name_of(folder)}: {len(hits)} hits in hits.txt for {count} rays")
    return hits


def name_of(folder):
    return os.path.basename(os.path.normpath(folder))


def cross_check(case, k, exacts):
    # the closed form must agree with the project's sampled crossing
    view = dict(eye=case["eye"], diru=(0.0, 0.0, 0.0), dirv=(0.0, 0.0, 0.0), bowl_k=k, far_t=case["far_t"])
    _, radii = grid_words(case["radii"])
    worst = 0.0
    for ray in range(0, len(exacts), CROSS_CHECK_SPACING):
        view["dir0"] = case["directions"][ray]
        sampled = measure_accuracy.exact_crossing(view, radii, 0, 0)
        worst = max(worst, float(np.max(np.abs(sampled - exacts[ray][1]))))
    return worst


def pixel_shift(exact, hit):
    # ideal pinhole 4 m from the exact hit, looking along the wall, so the error along the radial ray is seen whole
    azimuth = math.atan2(exact[1], exact[0])
    axis = np.array([-math.sin(azimuth), math.cos(azimuth), 0.0])
    across = np.array([math.cos(azimuth), math.sin(azimuth), 0.0])
    up = np.array([0.0, 0.0, 1.0])
    relative = hit - (exact - CAMERA_DISTANCE * axis)
    depth = relative @ axis
    return FOCAL_PIXELS * math.hypot(relative @ across, relative @ up) / depth


def check(name, folder):
    case = setup(name)
    k = 2 ** 12 / int(round(case["inverse_k"] * 2 ** 12))
    _, radii = grid_words(case["radii"])
    exacts = [crossing(case, radii, k, d) for d in case["directions"]]
    hits = read_hits(folder, len(exacts))
    agreement = cross_check(case, k, exacts)
    misses = []
    if agreement > 1e-6:
        misses.append(f"closed-form crossing differs from exact_crossing by {agreement * 1e3:.4f} mm")

    shifts = []
    errors = []
    rejected = 0
    for ray, (_, exact) in enumerate(exacts):
        hit, accepted = hits[ray]
        rejected += not accepted
        shifts.append(pixel_shift(exact, hit))
        errors.append(float(np.linalg.norm(hit - exact)))
    shifts = np.array(shifts)
    errors = np.array(errors)
    worst = int(np.argmax(shifts))
    over = int(np.sum(shifts > PIXEL_LIMIT))
    print(f"{name}: {len(exacts)} wall rays, {rejected} rejected, worst hit error {errors.max() * 1e3:.3f} mm, "
          f"worst image shift {shifts[worst]:.4f} pixel (ray {worst}, limit {PIXEL_LIMIT:.4f}), "
          f"{over} over the limit")
    if rejected:
        misses.append(f"{rejected} of {len(exacts)} wall rays rejected")
    if over:
        misses.append(f"{over} of {len(exacts)} hits move the image by more than 3/64 pixel, "
                      f"worst {shifts[worst]:.4f} pixel, {errors.max() * 1e3:.3f} mm")

    if misses:
        print(f"FAIL: {name}: " + "; ".join(misses))
        return 1
    print(f"PASS: {name}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check", "list"))
    parser.add_argument("case", nargs="?", choices=case_names())
    parser.add_argument("folder", nargs="?")
    arguments = parser.parse_args()
    if arguments.action == "list":
        print(" ".join(case_names()))
        return 0
    if arguments.case is None or arguments.folder is None:
        parser.error("write and check take a case and a folder")
    if arguments.action == "write":
        write(arguments.case, arguments.folder)
        return 0
    return check(arguments.case, arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
