#!/usr/bin/env python3
"""Vectors for the cache, filter and blend unit bench, written into the given folder.

Source frames are not stored: every pixel pair is a hash of (view seed, camera, row, pair),
computed the same way by the bench's fill stand-in.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import sample  # noqa: E402

MASK = 0xFFFFFFFF
WIDTH = 4096
HEIGHT = 4096
PITCH = 2 * WIDTH
FILL_LATENCY = 120


def pair_word(seed, camera, y, pair):
    h = (y * 0x9E3779B1 + pair * 0x85EBCA77 + (seed * 4 + camera) * 0xC2B2AE3D) & MASK
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK
    h ^= h >> 15
    return h


class HashFrame:
    """A read-only YUYV frame of WIDTH x HEIGHT whose bytes come from pair_word."""

    def __init__(self, seed, camera):
        self.seed = seed
        self.camera = camera

    def byte(self, index):
        y, offset = divmod(index, PITCH)
        return pair_word(self.seed, self.camera, y, offset >> 2) >> (8 * (offset & 3)) & 0xFF

    def __getitem__(self, key):
        if isinstance(key, slice):
            return bytes(self.byte(i) for i in range(key.start, key.stop))
        return self.byte(key)


def tile_walk(origin_x, origin_y, tiles_x, tiles_y):
    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            for row in range(8):
                for column in range(8):
                    yield origin_x + 8 * tile_x + column, origin_y + 8 * tile_y + row


def clamp_coordinate(value, limit):
    return max(0, min(value, (limit - 2) * 64 + 63))


def blocks_of(u, v):
    x0, y0 = u >> 6, v >> 6
    return {((x0 + dx) >> 3, (y0 + dy) >> 3) for dx in (0, 1) for dy in (0, 1)}


def mapping_view(rng, tiles_x, tiles_y):
    """Smooth mappings with seams, far jumps, four-block footprints and invalid samples."""
    pixels = []
    walk = list(tile_walk(64, 32, tiles_x, tiles_y))
    for index, (x, y) in enumerate(walk):
        region = 2048 * ((x >> 6) & 1)
        u_a = int((0.93 * x + 0.11 * y + 40 + region) * 64) + rng.randrange(64)
        v_a = int((0.87 * y - 0.07 * x + 300 + (region >> 1)) * 64) + rng.randrange(64)
        if rng.random() < 0.05:
            u_a = rng.randrange(64 * (WIDTH - 1))
            v_a = rng.randrange(64 * (HEIGHT - 1))
        if rng.random() < 0.04:
            u_a |= 7 << 6
            v_a |= 7 << 6
        camera_a = (x >> 5) & 3
        seam = (x & 31) >= 24
        camera_b = (camera_a + 1) & 3
        u_b = int((0.9 * x + 3000) * 64) + rng.randrange(64)
        v_b = int((0.9 * y + 2100) * 64) + rng.randrange(64)
        if rng.random() < 0.1:
            u_b |= 7 << 6
        pixels.append({
            "a": (camera_a, clamp_coordinate(u_a, WIDTH), clamp_coordinate(v_a, HEIGHT), rng.random() > 0.03, False),
            "b": (camera_b, clamp_coordinate(u_b, WIDTH), clamp_coordinate(v_b, HEIGHT), rng.random() > 0.03, not seam),
            "weight": rng.randrange(256) if seam else 255,
            "accepted": rng.random() > 0.02,
            "x": x,
            "y": y,
            "last": index == len(walk) - 1,
        })
    return pixels


def repeat_tail(pixels, tiles):
    """The source coordinates of the last tiles of a view, walked again, so that they meet its cached lines."""
    tail = pixels[-64 * tiles:]
    walk = list(tile_walk(64, 32, tiles, 1))
    repeated = []
    for index, (pixel, (x, y)) in enumerate(zip(tail, walk)):
        repeated.append(dict(pixel, x=x, y=y, last=index == len(walk) - 1))
    return repeated


def latency_view(rng, tiles_x, tiles_y):
    """A small source region, so that once its blocks are in, every footprint hits."""
    pixels = []
    walk = list(tile_walk(0, 0, tiles_x, tiles_y))
    for index, (x, y) in enumerate(walk):
        u_a = (100 << 6) + rng.randrange(40 << 6)
        v_a = (200 << 6) + rng.randrange(20 << 6)
        if rng.random() < 0.3:
            u_a |= 7 << 6
        if rng.random() < 0.3:
            v_a |= 7 << 6
        seam = rng.random() < 0.5
        u_b = (100 << 6) + rng.randrange(40 << 6)
        v_b = (200 << 6) + rng.randrange(20 << 6)
        pixels.append({
            "a": (1, u_a, v_a, rng.random() > 0.05, False),
            "b": (1, u_b, v_b, True, not seam),
            "weight": rng.randrange(256) if seam else 255,
            "accepted": True,
            "x": x,
            "y": y,
            "last": index == len(walk) - 1,
        })

    # a footprint counts as an idle hit when its blocks came in at least 12 pixels earlier
    # and no new block was asked for in the 5 pixels before it
    first_touch = {}
    for index, pixel in enumerate(pixels):
        checks = []
        recent = False
        for key in ("a", "b"):
            camera, u, v, inside, skip = pixel[key]
            if inside and not skip:
                for block in blocks_of(u, v):
                    first_touch.setdefault((camera, block), index)
        for key in ("a", "b"):
            camera, u, v, inside, skip = pixel[key]
            if not inside or skip:
                checks.append(6)
                continue
            touched = [first_touch[(camera, block)] for block in blocks_of(u, v)]
            checks.append(5 + len(touched) if max(touched) <= index - 12 else 0)
        recent = any(index - 5 <= t <= index for t in first_touch.values())
        pixel["latency"] = [0, 0] if recent else checks
    return pixels


def expected_flits(pixels, seed, background):
    flits = []
    flags = 0
    row = []
    for pixel in pixels:
        values = []
        for key in ("a", "b"):
            camera, u, v, inside, skip = pixel[key]
            if inside and not skip:
                values.append(sample.footprint_sample(HashFrame(seed, camera), PITCH, u, v))
            else:
                values.append(None)
        y, u, v, pixel_flags = sample.blend(values[0], values[1], pixel["weight"], background,
                                            0 if pixel["accepted"] else sample.REJECTED)
        flags |= pixel_flags
        row.append((y, u, v))
        if len(row) == 8:
            word0, word1 = sample.pack_row(row)
            flits.append(sample.header_flit(pixel["x"] - 7, pixel["y"]))
            flits.append((sample.REQUEST_WRITE_DATA, word0))
            flits.append((sample.REQUEST_WRITE_DATA, word1))
            row = []
    flits.append(sample.status_flit(flags))
    return flits


def projection_line(view, pixel, key):
    camera, u, v, inside, skip = pixel[key]
    latency = pixel.get("latency", [0, 0])[0 if key == "a" else 1]
    value = camera | u << 2 | v << 20 | int(inside) << 38 | int(skip) << 39
    value |= int(key == "b") << 40 | pixel["weight"] << 41 | int(pixel["last"]) << 49
    value |= int(pixel["accepted"]) << 50 | pixel["x"] << 51 | pixel["y"] << 67
    value |= latency << 83 | view << 87
    return f"{value:032x}"


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)

    mapping = mapping_view(rng, 12, 6)
    views = [
        (mapping, 8, 11, (16, 128, 128)),
        (repeat_tail(mapping, 8), 8, 12, (235, 16, 240)),
        (latency_view(rng, 6, 2), 64, 13, (81, 90, 240)),
    ]

    projections = []
    expected = []
    view_lines = []
    for view, (pixels, interval, seed, background) in enumerate(views):
        flits = expected_flits(pixels, seed, background)
        for pixel in pixels:
            projections.append(projection_line(view, pixel, "a"))
            projections.append(projection_line(view, pixel, "b"))
        expected.extend(f"{kind:x}{data:016x}" for kind, data in flits)
        colour = background[0] | background[1] << 8 | background[2] << 16
        view_lines.append(f"{len(pixels):08x}{interval:04x}{seed:04x}{colour:08x}{len(flits):08x}")

    (folder / "projections.hex").write_text("\n".join(projections) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected) + "\n")
    (folder / "views.hex").write_text("\n".join(view_lines) + "\n")

    four = sum(1 for pixels, *_ in views for p in pixels for k in ("a", "b")
               if p[k][3] and not p[k][4] and len(blocks_of(p[k][1], p[k][2])) == 4)
    parities = {((p[k][1] >> 6) & 3, (p[k][2] >> 6) & 1) for pixels, *_ in views for p in pixels for k in ("a", "b")}
    checked = sum(1 for pixels, *_ in views for p in pixels for value in p.get("latency", [0, 0]) if value)
    print(f"vectors: {len(projections)} projections, {len(expected)} flits, {four} four-block footprints, "
          f"{len(parities)} of 8 (x0 mod 4, y0 mod 2) classes, {checked} latency checks")


if __name__ == "__main__":
    main()
