"""Bit-accurate model of the ray generator and the secant loop (svc_ray_gen, svc_secant_loop)."""

import math

EYE_X = 0x00
EYE_Y = 0x01
EYE_Z = 0x02
DIR0_X = 0x03
DIRU_X = 0x06
DIRV_X = 0x09
RECT_ORIGIN = 0x0C
BOWL_K = 0x0E
FAR_T = 0x0F
RESIDUAL_BOUND = 0x10
STEP_BOUND = 0x11

PASSES = 4
DEFAULT_SCALE_M = 8.0


def _recip_entry(index):
    return int(math.floor(2 ** 24 / (256 + index + 0.5) + 0.5))


RECIP = [_recip_entry(i) for i in range(256)]

# the step's divide takes 10 bits below the leading one: a step from a far start spans nearly all of
# FAR_T, and the 8-bit table's 2**-9 would move its landing point by up to FAR_T/512
STEP_RECIP = [int(math.floor(2 ** 26 / (1024 + i + 0.5) + 0.5)) for i in range(1024)]

# atan(r) in 2^-20 turn, raised by half the chord's sag so that the interpolation error is centred;
# the seed's error takes the ratio up to 1 + 2^-9, so the last interval runs past 1
ATAN_A = [int(round((math.atan(i / 128) + (i / 128) / (1 + (i / 128) ** 2) ** 2 / 8 / 128 ** 2)
                    * 2 ** 20 / (2 * math.pi))) for i in range(130)]
ATAN_S = [ATAN_A[i + 1] - ATAN_A[i] for i in range(129)]

# square roots of (1 + (i + 1/2)/16) and twice that, in 2^-7
ROOT = [int(round(math.sqrt((1 + (i + 0.5) / 16) * (1 + odd)) * 128)) for odd in (0, 1) for i in range(16)]

# r / (1 + r^2) in 2^-18 turn at the middle of each interval, for the seed correction
ATAN_W = [int(round((i + 0.5) / 128 / (1 + ((i + 0.5) / 128) ** 2) * 2 ** 18 / (2 * math.pi))) for i in range(129)]


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


def _fold(value):
    # ones' complement magnitude, as in the rtl
    return value if value >= 0 else ~value


def _magnitude(value):
    return min(abs(value), (1 << 25) - 1)


def _normalize(magnitude, width):
    """Leading-one position and 16-bit mantissa of a magnitude below 2**width."""
    position = magnitude.bit_length() - 1 if magnitude else 0
    shifted = magnitude << (width - 1 - position)
    return position, shifted >> (width - 16)


def _root(value):
    """Square root of a non-negative integer within about 2%, from a 32-entry table."""
    if value <= 0:
        return 0
    position = value.bit_length() - 1
    index = ((value << 4) >> position) & 0xF
    return (ROOT[((position & 1) << 4) | index] << (position >> 1)) >> 7


def _recip(mantissa):
    return RECIP[(mantissa >> 7) & 0xFF]


def _step_recip(mantissa):
    return STEP_RECIP[(mantissa >> 5) & 0x3FF]


def _shift(value, amount):
    return value >> amount if amount >= 0 else value << -amount


# register encoders

def _fixed(value, fraction_bits, bits, signed=True, name="value"):
    word = int(round(value * (1 << fraction_bits)))
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if not low <= word <= high:
        raise ValueError(f"{name} = {value} is outside its register range")
    return word


def encode_registers(view):
    """Register words of the ray generator and the secant loop from physical values (metres, 1/m)."""
    regs = {}
    for axis in range(3):
        regs[EYE_X + axis] = _fixed(view["eye"][axis], 14, 24, name="eye") & 0xFFFFFFFF
        regs[DIR0_X + axis] = _fixed(view["dir0"][axis], 28, 32, name="dir0") & 0xFFFFFFFF
        regs[DIRU_X + axis] = _fixed(view["diru"][axis], 28, 32, name="diru") & 0xFFFFFFFF
        regs[DIRV_X + axis] = _fixed(view["dirv"][axis], 28, 32, name="dirv") & 0xFFFFFFFF
    if view["eye"][2] <= 0:
        raise ValueError("the eye must lie above the floor")
    if view["bowl_k"] <= 0:
        raise ValueError("bowl_k must be positive")
    inverse_k = _fixed(1.0 / view["bowl_k"], 12, 24, signed=False, name="1/bowl_k")
    scale = _fixed(view.get("residual_scale_m", DEFAULT_SCALE_M), 2, 8, signed=False, name="residual_scale_m")
    if scale < 4:
        raise ValueError("residual_scale_m must be at least 1 m")
    regs[BOWL_K] = (scale << 24) | inverse_k
    regs[FAR_T] = _fixed(view["far_t"], 13, 24, signed=False, name="far_t")
    regs[RESIDUAL_BOUND] = _fixed(view["residual_bound_m"], 12, 24, signed=False, name="residual_bound_m")
    regs[STEP_BOUND] = _fixed(view["step_bound_m"], 13, 24, signed=False, name="step_bound_m")
    return regs


def check_view_range(view, width, height):
    """Raise when a ray of a width x height rectangle could leave the point range of 2048 m."""
    worst = 0.0
    for u in (0, width - 1):
        for v in (0, height - 1):
            direction = [view["dir0"][a] + u * view["diru"][a] + v * view["dirv"][a] for a in range(3)]
            if max(abs(c) for c in direction) >= 8:
                raise ValueError("a ray direction component reaches 8")
            for axis in range(3):
                worst = max(worst, abs(view["eye"][axis]) + view["far_t"] * abs(direction[axis]))
    if worst >= 2047:
        raise ValueError("far_t times the largest direction reaches the 2048 m point range")


# ray generator

def ray_direction(regs, x, y):
    origin = regs.get(RECT_ORIGIN, 0)
    u = x - (origin & 0xFFFF)
    v = y - (origin >> 16)
    direction = []
    for axis in range(3):
        start = _signed(regs[DIR0_X + axis], 32)
        step_u = _signed(regs[DIRU_X + axis], 32)
        step_v = _signed(regs[DIRV_X + axis], 32)
        total = _signed(start + u * step_u + v * step_v, 32)
        direction.append(total >> 10)
    return direction


# secant loop pieces

def start_t(eye_z, dz, far_t):
    """Floor hit -E_z/D_z in 2**-15, from a seed reciprocal, clamped to far_t."""
    if dz >= 0:
        return far_t
    magnitude = -dz
    position, mantissa = _normalize(magnitude, 22)
    product = eye_z * _recip(mantissa)
    return _clamp(_shift(product, position - 3), 0, far_t)


def point(eye, direction, t):
    """Sums E + t D + 2**-13 m in 2**-16 m, and the pass point rounded to 2**-12 m."""
    sums = [(((eye[a] + 2) << 19) + t * direction[a]) >> 17 for a in range(3)]
    return sums, [_signed(total >> 4, 24) for total in sums]


def fine_point(sums):
    """P rounded to 2**-14 m."""
    return [(total >> 2) - 2 + ((total >> 1) & 1) for total in sums]


def hit_point(sums):
    """P rounded to 2**-14 m and saturated to 26 bits."""
    return [_clamp(total, -(1 << 25), (1 << 25) - 1) for total in fine_point(sums)]


def floor_residual(sums):
    """z rounded to 2**-15 m and saturated to 26 bits."""
    return _clamp((sums[2] >> 1) - 4 + (sums[2] & 1), -(1 << 25), (1 << 25) - 1)


def azimuth(x, y):
    """Azimuth in 2**-18 turn of a point in 2**-14 m, and its major leg in 2**-12 m."""
    ax = _magnitude(x)
    ay = _magnitude(y)
    swap = ay > ax
    b, a = (ay, ax) if swap else (ax, ay)
    position = b.bit_length() - 1 if b else 0
    b_mantissa = (b << (24 - position)) >> 8
    a_mantissa = (a << (24 - position)) >> 8
    reciprocal = _recip(b_mantissa >> 1)
    ratio = (a_mantissa * reciprocal + (1 << 13)) >> 14
    error = b_mantissa * reciprocal - (1 << 32)
    index = ratio >> 11
    low = ratio & 0x7FF
    base, sign = _octant(x < 0, y < 0, swap)

    # sum in 2^-43 turn, rounded to 2^-18 turn
    total = (base << 25) + (1 << 24) + sign * (ATAN_A[index] << 23) + sign * ATAN_S[index] * low * (1 << 12) \
        - sign * ATAN_W[index] * _signed(error >> 9, 18) * 4
    return (total >> 25) & 0x3FFFF, b >> 2


def _octant(x_negative, y_negative, swap):
    table = {
        (False, False, False): (0, 1),
        (False, False, True): (1 << 16, -1),
        (True, False, False): (1 << 17, -1),
        (True, False, True): (1 << 16, 1),
        (True, True, False): (1 << 17, 1),
        (True, True, True): (3 << 16, -1),
        (False, True, False): (1 << 18, -1),
        (False, True, True): (3 << 16, 1),
    }
    return table[(x_negative, y_negative, swap)]


def radius(grid_word, fraction):
    near = grid_word & 0xFFFF
    far = grid_word >> 16
    return (near * (1024 - fraction) + far * fraction + 32) >> 6


def _pass(regs, grid, eye, direction, state):
    inverse_k = regs[BOWL_K] & 0xFFFFFF
    scale = regs[BOWL_K] >> 24
    far_t = (regs[FAR_T] & 0xFFFFFF) << 2
    t = state["t"]

    sums, (x, y, z) = point(eye, direction, t)
    x_fine, y_fine, _ = fine_point(sums)
    theta, b = azimuth(x_fine, y_fine)

    rho2 = (x * x + y * y) >> 12
    w = (z * inverse_k) >> 12
    wr = w - rho2
    # P.D with the direction in its full 2**-18, cut to 2**-10 after the sum
    dot = ((x >> 6) * direction[0] + (y >> 6) * direction[1]) >> 8
    divisor = b + (scale << 10)
    divisor_position, divisor_mantissa = _normalize(divisor, 24)
    divisor_shift = divisor_position + 4

    grid_word = grid[theta >> 10]
    r = radius(grid_word, theta & 0x3FF)
    # step scale: the point's radius and the crossing's, each as the larger leg plus a share of the smaller
    a = _magnitude(y_fine if _magnitude(y_fine) <= _magnitude(x_fine) else x_fine) >> 2
    point_long = b - (b >> 3) + (a >> 1)
    point_radius = max(b, point_long)
    height_reference = max(w, (eye[2] * inverse_k) >> 14, 0)
    root = min(_root(height_reference) << 6, (1 << 20) - 1)
    high, low = (r, root) if r >= root else (root, r)
    step_divisor = point_radius + high + max(0, (low >> 1) - (high >> 3))
    r2 = r * r
    hw = wr + (r2 >> 12)
    on_floor = (r2 >> 12) >= rho2

    # a floor pass stays on the floor while the point is inside R, and a wall pass turns to the floor
    # only below it, since a point above the floor inside R lies in front of the wall
    z_fine = floor_residual(sums)
    floor = on_floor and t < far_t and direction[2] < 0 and (state["floor"] or z_fine < 0)

    g_raw = hw * _recip(divisor_mantissa)
    g = _clamp(g_raw >> divisor_shift, -(1 << 25), (1 << 25) - 1)
    residual = z_fine if floor else g

    # newton steps, with the step in 2**-15 after a right shift of position + offset + 14
    if floor:
        step_residual = residual
        magnitude, negative, exponent_offset = _fold(direction[2]), direction[2] < 0, -3
        dt = 1 << 13
    else:
        # newton on hw / (rho + rho*), which is nearly linear in the distance to the wall:
        # hw (rho + rho*) / ((w' - 2 p.d)(rho + rho*) - hw rho'), the change of R and rho* left out
        slope = ((direction[2] * inverse_k) >> 14) - 2 * dot
        term = (slope >> 10) * (step_divisor >> 6)
        major_is_y = _magnitude(y_fine) > _magnitude(x_fine)
        coordinate, rate = (y, direction[1]) if major_is_y else (x, direction[0])
        minor_coordinate, minor_rate = (x, direction[0]) if major_is_y else (y, direction[1])
        # the rates in the direction's full 2**-18, and the sum cut by 8 bits to the slope term's scale
        rate_negated = rate if coordinate < 0 else -rate
        minor_rate_negated = minor_rate if minor_coordinate < 0 else -minor_rate
        if point_long > b:
            rate_negated = rate_negated - (rate_negated >> 3) + (minor_rate_negated >> 1)
        denominator = ((term << 10) + (hw >> 8) * rate_negated) >> 8
        hw_position = _fold(hw).bit_length() - 1 if _fold(hw) else 0
        hw_shift = max(0, hw_position - 24)
        step_residual = hw >> hw_shift
        magnitude, negative, exponent_offset = _fold(denominator), denominator < 0, -2 - hw_shift
        dt = 2 * step_divisor
    position, mantissa = _normalize(magnitude, 64)
    zero = magnitude == 0

    reciprocal = _step_recip(mantissa)
    if negative:
        reciprocal = -reciprocal
    product = step_residual * dt
    quotient = product * reciprocal
    step = _clamp(_shift(quotient, position + exponent_offset + 14), -(1 << 27), (1 << 27) - 1)
    if zero:
        step = 0
    t_next = _clamp(t - step, 0, far_t)

    return {"t": t_next, "t_previous": t, "residual": residual, "floor": floor}


def trace(regs, grid_words, x, y):
    """Hit point of the output pixel (x, y): x, y, z in 2**-14 m, azimuth in 2**-16 turn."""
    eye = [_signed(regs[EYE_X + a], 24) for a in range(3)]
    direction = ray_direction(regs, x, y)
    far_t = (regs[FAR_T] & 0xFFFFFF) << 2
    state = {"t": start_t(eye[2], direction[2], far_t), "floor": True}
    for _ in range(PASSES):
        state = _pass(regs, grid_words, eye, direction, state)

    # a floor residual is in 2**-15 m and a step in 2**-15, against bounds in 2**-12 m and 2**-13
    residual_bound = (regs[RESIDUAL_BOUND] & 0xFFFFFF) << (3 if state["floor"] else 0)
    step_bound = (regs[STEP_BOUND] & 0xFFFFFF) << 2
    accepted = abs(state["residual"]) <= residual_bound and abs(state["t"] - state["t_previous"]) <= step_bound
    sums, _ = point(eye, direction, state["t"])
    hit = hit_point(sums)
    x_fine, y_fine, _ = fine_point(sums)
    theta, _ = azimuth(x_fine, y_fine)
    return {"x": hit[0], "y": hit[1], "z": hit[2], "azimuth": theta >> 2, "accepted": accepted, "t": state["t"]}
