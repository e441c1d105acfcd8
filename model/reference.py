"""Double-precision reference of the bowl intersection and the camera model.

Nothing here uses the fixed-point parts. The camera model is the one of
"The Design of HD Image Rectification Architecture Using Floating Point IP",
sections 2 and 3: pose, five distortion coefficients and intrinsics without skew.
"""

from dataclasses import dataclass

import numpy as np

SECTORS = 256
SECTOR_ANGLE = 2.0 * np.pi / SECTORS
RADIUS_ONE = 256.0
SEARCH_STEP = 0.01
BISECTION_TOLERANCE = 1e-9


@dataclass
class Camera:
    rotation: np.ndarray
    translation: np.ndarray
    k1: float
    k2: float
    k3: float
    p1: float
    p2: float
    fx: float
    fy: float
    cx: float
    cy: float
    width: int
    height: int


def azimuth(x, y):
    return np.mod(np.arctan2(y, x), 2.0 * np.pi)


def wall_radius(radii, theta):
    """R(theta) in meters from the 256 grid radii (unsigned 8.8 m)."""
    table = np.asarray(radii, dtype=np.float64) / RADIUS_ONE
    position = np.mod(theta, 2.0 * np.pi) / SECTOR_ANGLE
    sector = np.minimum(np.floor(position).astype(np.int64), SECTORS - 1)
    fraction = position - sector
    low = table[sector]
    high = table[(sector + 1) % SECTORS]
    return low + fraction * (high - low)


def bowl_height(x, y, radii, k):
    rho_squared = x * x + y * y
    radius = wall_radius(radii, azimuth(x, y))
    return np.where(rho_squared <= radius * radius, 0.0, k * (rho_squared - radius * radius))


def clearance(eye, directions, t, radii, k):
    points = eye[None, :] + t[:, None] * directions
    return points[:, 2] - bowl_height(points[:, 0], points[:, 1], radii, k)


def intersect(eye, directions, radii, k, far_t):
    """First crossing of each ray E + t*D with the bowl, t clamped to far_t.

    Returns (t, points, clamped). A ray with no crossing up to far_t ends at far_t.
    """
    eye = np.asarray(eye, dtype=np.float64)
    directions = np.atleast_2d(np.asarray(directions, dtype=np.float64))
    count = directions.shape[0]
    length = np.linalg.norm(directions, axis=1)

    # march in steps of about one centimeter along each ray
    step = SEARCH_STEP / length
    low = np.zeros(count)
    high = np.full(count, far_t)
    found = np.zeros(count, dtype=bool)
    t = np.zeros(count)
    steps = int(np.ceil(np.max(far_t / step))) + 1
    for _ in range(steps):
        active = ~found & (t < far_t)
        if not active.any():
            break
        index = np.nonzero(active)[0]
        next_t = np.minimum(t[index] + step[index], far_t)
        crossed = clearance(eye, directions[index], next_t, radii, k) <= 0.0
        low[index[crossed]] = t[index[crossed]]
        high[index[crossed]] = next_t[crossed]
        found[index[crossed]] = True
        t[index] = next_t

    # bisection to a point error of 1e-9 m
    bracketed = np.nonzero(found)[0]
    while bracketed.size:
        middle = 0.5 * (low[bracketed] + high[bracketed])
        below = clearance(eye, directions[bracketed], middle, radii, k) <= 0.0
        high[bracketed[below]] = middle[below]
        low[bracketed[~below]] = middle[~below]
        open_interval = (high[bracketed] - low[bracketed]) * length[bracketed] > BISECTION_TOLERANCE
        bracketed = bracketed[open_interval]

    hit_t = np.where(found, high, far_t)
    points = eye[None, :] + hit_t[:, None] * directions
    return hit_t, points, ~found


def reemerges(eye, directions, hit_t, radii, k, far_t, margin=1e-3, window=8.0):
    """True for a ray that comes out above the bowl again within window meters of its first crossing.

    Such a ray passes through an obstacle's wall and has a later crossing, for example
    on the floor behind the obstacle.
    """
    eye = np.asarray(eye, dtype=np.float64)
    directions = np.atleast_2d(np.asarray(directions, dtype=np.float64))
    length = np.linalg.norm(directions, axis=1)
    step = 2.0 * SEARCH_STEP / length
    t = np.array(hit_t, dtype=np.float64)
    end = np.minimum(t + window / length, far_t)
    found = np.zeros(t.size, dtype=bool)
    active = t < end
    while active.any():
        index = np.nonzero(active)[0]
        t[index] = np.minimum(t[index] + step[index], end[index])
        above = clearance(eye, directions[index], t[index], radii, k) > margin
        found[index[above]] = True
        active[index] = ~above & (t[index] < end[index])
    return found


def floor_start(eye, directions, far_t):
    """Floor hit t = -E_z/D_z clamped to far_t (the secant start of the slice)."""
    directions = np.atleast_2d(directions)
    dz = directions[:, 2]
    with np.errstate(divide="ignore"):
        t = np.where(dz < 0.0, -eye[2] / np.where(dz < 0.0, dz, -1.0), far_t)
    return np.minimum(t, far_t)


def project(camera, points):
    """Source pixel (u, v) and in-front flag of world points (N, 3)."""
    points = np.atleast_2d(points)
    camera_points = points @ camera.rotation.T + camera.translation[None, :]
    depth = camera_points[:, 2]
    in_front = depth > 0.0
    safe_depth = np.where(in_front, depth, 1.0)
    x = camera_points[:, 0] / safe_depth
    y = camera_points[:, 1] / safe_depth

    # radial and tangential distortion
    r2 = x * x + y * y
    radial = 1.0 + r2 * (camera.k1 + r2 * (camera.k2 + r2 * camera.k3))
    xd = x * radial + 2.0 * camera.p1 * x * y + camera.p2 * (r2 + 2.0 * x * x)
    yd = y * radial + camera.p1 * (r2 + 2.0 * y * y) + 2.0 * camera.p2 * x * y

    u = camera.fx * xd + camera.cx
    v = camera.fy * yd + camera.cy
    return u, v, in_front


def inside(camera, u, v, in_front):
    """The whole 2x2 footprint lies in the image."""
    return in_front & (u >= 0.0) & (u < camera.width - 1) & (v >= 0.0) & (v < camera.height - 1)


def slot_camera(slice_id, slot):
    return (slice_id + (0, -1, 1)[slot]) % 4


def seam(theta, slice_id, band):
    """Primary slot, secondary slot (-1 for none) and weight of the primary, 0.5 to 1.

    Camera c serves the azimuths within 45 degrees of c * 90 degrees. Inside a band of
    half-width band (radians) around a seam, the neighbor is the secondary camera and
    the weight falls linearly from 1 at the band edge to 1/2 on the seam.
    """
    quarter = 0.5 * np.pi
    theta = np.mod(theta, 2.0 * np.pi)
    primary = np.mod(np.floor(theta / quarter + 0.5).astype(np.int64), 4)
    offset = theta - primary * quarter
    offset = np.where(offset > np.pi, offset - 2.0 * np.pi, offset)
    distance = 0.25 * np.pi - np.abs(offset)
    neighbor = np.mod(primary + np.where(offset >= 0.0, 1, -1), 4)
    relative = np.mod(primary - slice_id, 4)
    relative_neighbor = np.mod(neighbor - slice_id, 4)
    to_slot = np.array([0, 2, -1, 1])
    slot_a = to_slot[relative]
    in_band = distance < band
    slot_b = np.where(in_band, to_slot[relative_neighbor], -1)
    weight = np.where(in_band, 0.5 + 0.5 * distance / band, 1.0)
    return slot_a, slot_b, weight
