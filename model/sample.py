"""Bit-accurate model of the slice back end: footprint filter, seam blend and output packing.

Frames are pitch-linear YUYV 4:2:2 byte strings. Source coordinates u and v are unsigned
12.6 fixed point. Every rounding below is the one the RTL does.
"""

NO_CAMERA = 1
REJECTED = 2

REQUEST_WRITE_HEADER = 0
REQUEST_WRITE_DATA = 1
REQUEST_BLOCK = 2
REQUEST_STATUS = 3


def pixel(frame, pitch, x, y):
    """Y, U, V of one pixel; chroma comes from the pixel's own pair."""
    base = y * pitch + (x >> 1) * 4
    return frame[base + 2 * (x & 1)], frame[base + 1], frame[base + 3]


def bilinear(p00, p10, p01, p11, fx, fy):
    top = (64 - fx) * p00 + fx * p10
    bottom = (64 - fx) * p01 + fx * p11
    return ((64 - fy) * top + fy * bottom + 2048) >> 12


def footprint_sample(frame, pitch, u, v):
    x0, fx = u >> 6, u & 63
    y0, fy = v >> 6, v & 63
    corners = [pixel(frame, pitch, x0 + dx, y0 + dy) for dy in (0, 1) for dx in (0, 1)]
    return tuple(bilinear(*(c[channel] for c in corners), fx, fy) for channel in range(3))


def blend(a, b, weight, background, flags=0):
    """Seam blend of samples a and b (None when the sample is invalid).

    weight is the share of a in 1/256, 0 to 255. flags carries REJECTED when the ray
    failed its bounds, which makes both samples invalid. Returns (Y, U, V, flags).
    """
    if flags & REJECTED:
        a = b = None
    if a is not None and b is not None:
        mixed = tuple((weight * ca + (256 - weight) * cb + 128) >> 8 for ca, cb in zip(a, b))
        return mixed + (flags & REJECTED,)
    if a is not None:
        return tuple(a) + (flags & REJECTED,)
    if b is not None:
        return tuple(b) + (flags & REJECTED,)
    return tuple(background) + ((flags & REJECTED) | NO_CAMERA,)


def pack_pair(even, odd):
    u = (even[1] + odd[1] + 1) >> 1
    v = (even[2] + odd[2] + 1) >> 1
    return even[0] | u << 8 | odd[0] << 16 | v << 24


def pack_row(pixels8):
    """Two 64-bit write data words of one tile row; pixel x + 0 in the low bytes."""
    pairs = [pack_pair(pixels8[2 * k], pixels8[2 * k + 1]) for k in range(4)]
    return pairs[0] | pairs[1] << 32, pairs[2] | pairs[3] << 32


def pack_beat(pixels8):
    """The 16-byte output beat: word 0 in bytes 0 to 7, word 1 in bytes 8 to 15."""
    word0, word1 = pack_row(pixels8)
    return (word0 | word1 << 64).to_bytes(16, "little")


def beat_address(out_base, out_pitch, x, y):
    return (out_base & ~15) + y * out_pitch + 2 * x


def header_flit(x, y):
    return REQUEST_WRITE_HEADER, (y & 0xFFFF) << 16 | (x & 0xFFFF)


def status_flit(flags):
    return REQUEST_STATUS, flags & 3


def block_flit(camera, line, bx, by):
    return REQUEST_BLOCK, by << 17 | bx << 8 | line << 2 | camera


def fill_words(frame, pitch, bx, by):
    """The 16 bank words of block (bx, by) in fill order: (row, half, word)."""
    words = []
    for row in range(8):
        base = (8 * by + row) * pitch + 16 * bx
        pairs = [int.from_bytes(frame[base + 4 * k:base + 4 * k + 4], "little") for k in range(4)]
        for half in (0, 1):
            words.append((row, half, pairs[half] | pairs[half + 2] << 32))
    return words
