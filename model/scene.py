"""Test scenes: the vehicle, its cameras, the source images, the range grid and the views."""

from dataclasses import dataclass, field, replace

import numpy as np

import reference

VEHICLE_LENGTH = 4.6
VEHICLE_WIDTH = 1.9

# cameras as mounted: position (m), yaw, pitch down and roll (degrees)
MOUNTS = (
    ((2.30, 0.00, 0.70), 0.0, 22.0, 0.5),
    ((0.85, 0.95, 0.98), 90.0, 26.0, -0.4),
    ((-2.30, 0.05, 0.92), 180.0, 21.0, 0.3),
    ((0.85, -0.95, 0.98), 270.0, 28.0, 0.2),
)

# distortion k1, k2, k3, p1, p2; k2 above 0.45 k1^2 keeps the radial map monotonic
DISTORTION = (
    (-0.300, 0.048, 0.0006, 0.0008, -0.0005),
    (-0.310, 0.050, 0.0005, -0.0006, 0.0004),
    (-0.290, 0.046, 0.0007, 0.0005, 0.0007),
    (-0.305, 0.049, 0.0006, -0.0009, -0.0003),
)

# intrinsics at full size (768 x 480): fx, fy, cx, cy
FULL_WIDTH = 768
FULL_HEIGHT = 480
INTRINSICS = (
    (350.0, 350.6, 385.3, 238.2),
    (344.5, 345.1, 381.9, 241.7),
    (356.2, 356.0, 384.6, 237.4),
    (347.8, 348.5, 382.2, 242.9),
)

# the bench keeps the same optics at a third of the size, so four frames fit its memory
BENCH_SCALE = 3
BENCH_WIDTH = FULL_WIDTH // BENCH_SCALE
BENCH_HEIGHT = FULL_HEIGHT // BENCH_SCALE

EYE = (-1.0, 0.0, 3.2)
BOWL_K = 0.1
FAR_T = 64.0
RESIDUAL_BOUND = 0.002
STEP_BOUND = 0.001
SEAM_BAND_DEGREES = 5.625
FAR_WALL_K = 0.000245
BACKGROUND = (0x10, 0x80, 0x80)


def rotation(yaw, pitch, roll):
    """World to camera rotation; camera x right, y down, z along the optical axis."""
    yaw, pitch, roll = np.radians([yaw, pitch, roll])
    forward = np.array([np.cos(pitch) * np.cos(yaw), np.cos(pitch) * np.sin(yaw), -np.sin(pitch)])
    right = np.array([np.sin(yaw), -np.cos(yaw), 0.0])
    down = np.cross(forward, right)
    rolled_right = np.cos(roll) * right + np.sin(roll) * down
    rolled_down = np.cross(forward, rolled_right)
    return np.vstack([rolled_right, rolled_down, forward])


def camera(index, scale=1, recalibrated=False):
    position, yaw, pitch, roll = MOUNTS[index]
    k1, k2, k3, p1, p2 = DISTORTION[index]
    fx, fy, cx, cy = INTRINSICS[index]
    if recalibrated:
        yaw, pitch, roll = yaw + 1.5, pitch - 1.0, roll + 0.5
        position = (position[0] + 0.02, position[1] - 0.01, position[2] + 0.03)
        k1 += 0.01
        fx, fy, cx, cy = fx * 1.03, fy * 1.03, cx + 4.0, cy - 3.0
    turn = rotation(yaw, pitch, roll)

    # pixel centers sit on integer coordinates, so the principal point scales about -1/2
    return reference.Camera(
        rotation=turn,
        translation=-turn @ np.array(position),
        k1=k1, k2=k2, k3=k3, p1=p1, p2=p2,
        fx=fx / scale, fy=fy / scale,
        cx=(cx + 0.5) / scale - 0.5, cy=(cy + 0.5) / scale - 0.5,
        width=FULL_WIDTH // scale, height=FULL_HEIGHT // scale,
    )


def cameras(scale=1):
    return [camera(index, scale) for index in range(4)]


def recalibrated_cameras(scale=1):
    """The same cameras after a new calibration: turned, moved and refocused a little."""
    return [camera(index, scale, recalibrated=True) for index in range(4)]


def raised_cameras(scale=1):
    """The cameras with the principal points of the front and rear ones 40 pixels lower at bench size,
    so that their images reach 20.5 degrees above the horizon."""
    result = cameras(scale)
    for index in (0, 2):
        result[index] = replace(result[index], cy=result[index].cy + 40.0 * BENCH_SCALE / scale)
    return result


def source_image(index, width=BENCH_WIDTH, height=BENCH_HEIGHT):
    """Frame of camera index as (height, width, 2) bytes in YUYV order."""
    y, x = np.mgrid[0:height, 0:width]

    # luma: a ramp with a bright grid every 16 pixels and a dark one between
    luma = 40 + (7 * (x + y)) // 16 + 8 * index
    luma = np.where((x % 16 == 8) & (y % 16 == 8), 16, luma)
    luma = np.where((x % 16 == 0) | (y % 16 == 0), 235, luma)

    # chroma per pixel pair: U on the even byte slot, V on the odd one
    pair = x >> 1
    chroma_u = 64 + (5 * pair) // 8 + 24 * (index & 1)
    chroma_v = 64 + (3 * y) // 4 + 24 * (index >> 1)
    chroma = np.where(x & 1, chroma_v, chroma_u)

    image = np.zeros((height, width, 2), dtype=np.uint8)
    image[:, :, 0] = luma
    image[:, :, 1] = chroma
    return image


def bowl_radii():
    """Grid radii (unsigned 8.8 m) of the 256 sectors: an oval bowl and two obstacles."""
    theta = (np.arange(reference.SECTORS) + 0.5) * reference.SECTOR_ANGLE
    semi_x = 9.0
    semi_y = 6.5
    radius = semi_x * semi_y / np.hypot(semi_y * np.cos(theta), semi_x * np.sin(theta))

    # a post at 30 degrees and a parked car at 250 to 265 degrees
    sector = np.arange(reference.SECTORS)
    radius = np.where((sector >= 20) & (sector <= 22), 3.6, radius)
    radius = np.where((sector >= 178) & (sector <= 189), 2.9, radius)
    return [int(round(value * reference.RADIUS_ONE)) for value in radius]


@dataclass
class Rectangle:
    slice_id: int
    origin: tuple
    size: tuple
    eye: np.ndarray
    first: np.ndarray
    column_step: np.ndarray
    row_step: np.ndarray

    def directions(self):
        """Ray direction of every pixel, rows then columns, shape (height, width, 3)."""
        columns = np.arange(self.size[0])
        rows = np.arange(self.size[1])
        return (self.first[None, None, :]
                + columns[None, :, None] * self.column_step[None, None, :]
                + rows[:, None, None] * self.row_step[None, None, :])


@dataclass
class View:
    name: str
    rectangles: list
    frame_size: tuple
    radii: list
    bowl_k: float = BOWL_K
    far_t: float = FAR_T
    notes: dict = field(default_factory=dict)


def look(slice_id, origin, size, yaw, pitch, horizontal_fov, vertical_fov, eye=EYE):
    """A pinhole rectangle from the eye; pixel centers at half steps from the edges."""
    yaw_r, pitch_r = np.radians([yaw, pitch])
    forward = np.array([np.cos(pitch_r) * np.cos(yaw_r), np.cos(pitch_r) * np.sin(yaw_r), -np.sin(pitch_r)])
    right = np.array([np.sin(yaw_r), -np.cos(yaw_r), 0.0])
    down = np.cross(forward, right)
    width, height = size
    column_step = 2.0 * np.tan(np.radians(horizontal_fov) / 2.0) / width * right
    row_step = 2.0 * np.tan(np.radians(vertical_fov) / 2.0) / height * down
    first = forward - (width / 2.0 - 0.5) * column_step - (height / 2.0 - 0.5) * row_step
    return Rectangle(slice_id, origin, size, np.array(eye, dtype=float), first, column_step, row_step)


# per slice: yaw, pitch down, vertical field; chosen so that every slice sees its own
# camera's ground past the bumper and the wall up to a few degrees below the horizon
SURROUND = (
    (0.0, 24.0, 36.0),
    (90.0, 38.0, 50.0),
    (180.0, 36.0, 50.0),
    (270.0, 38.0, 50.0),
)


def surround_view(width=64, height=32, radii=None, name="surround"):
    """Every slice looks at its own camera's region; rectangles side by side."""
    rectangles = []
    for slice_id, (yaw, pitch, vertical_fov) in enumerate(SURROUND):
        rectangles.append(look(slice_id, (slice_id * width, 0), (width, height), yaw, pitch, 90.0, vertical_fov))
    return View(name, rectangles, (4 * width, height), radii or bowl_radii())


def workload_view(width=64, height=32, radii=None, name="workload"):
    """The surround looks at about one source pixel per output pixel, as a full-size view samples."""
    rectangles = []
    for slice_id, (yaw, pitch, _) in enumerate(SURROUND):
        rectangles.append(look(slice_id, (slice_id * width, 0), (width, height), yaw, pitch, 24.0, 12.0))
    return View(name, rectangles, (4 * width, height), radii or bowl_radii())


def seam_view(width=64, height=32, radii=None, name="seam", distance=6.0, turn=0.0, tilt=0.0,
              horizontal_fov=20.0, vertical_fov=16.0):
    """Every slice looks at the seam to its left, aimed at its point distance m from the center,
    then turned left by turn and lowered by tilt degrees."""
    rectangles = []
    eye = np.array(EYE)
    for slice_id in range(4):
        angle = np.radians(slice_id * 90.0 + 45.0)
        target = np.array([distance * np.cos(angle), distance * np.sin(angle), 0.0]) - eye
        yaw = np.degrees(np.arctan2(target[1], target[0])) + turn
        pitch = np.degrees(np.arctan2(-target[2], np.hypot(target[0], target[1]))) + tilt
        rectangles.append(look(slice_id, (slice_id * width, 0), (width, height), yaw, pitch,
                               horizontal_fov, vertical_fov))
    return View(name, rectangles, (4 * width, height), radii or bowl_radii())


def horizon_view(width=64, height=32, radii=None, name="horizon"):
    """Rows from 3 degrees above the horizon to 12 degrees below it.

    Row 6 is moved to D_z = -0.0002 exactly, a ray whose floor hit lies 16 km out.
    """
    rectangles = []
    for slice_id, (yaw, _, _) in enumerate(SURROUND):
        rectangle = look(slice_id, (slice_id * width, 0), (width, height), yaw, 4.5, 90.0, 15.0)
        rectangle.first[2] += -0.0002 - (rectangle.first[2] + 6 * rectangle.row_step[2])
        rectangles.append(rectangle)
    return View(name, rectangles, (4 * width, height), radii or bowl_radii())


def far_wall_view(width=16, height=8, radii=None, name="far wall"):
    """Slices 0 and 1 look ahead and slices 2 and 3 behind, 20.5 degrees above the horizon.

    The bowl rises at the least k that the register holds and far_t is 2000 m, so the hits lie
    1390 to 1680 m out and half of them beyond 1536 m, where the top Booth digit of a coordinate
    is 2. Slices 1 and 3 see these hits through a neighbor's parameters.
    """
    rectangles = []
    for slice_id, yaw in enumerate((0.0, 0.0, 180.0, 180.0)):
        rectangles.append(look(slice_id, (slice_id * width, 0), (width, height), yaw, -20.5, 8.0, 4.0))
    return View(name, rectangles, (4 * width, height), radii or bowl_radii(), bowl_k=FAR_WALL_K, far_t=2000.0)


def turned_view(width=32, height=16, radii=None, name="turned"):
    """Every slice looks past its right neighbor's axis, 100 degrees on from its own.

    Together the slices see all eight azimuth octants, with both signs of x and y.
    """
    rectangles = []
    for slice_id in range(4):
        yaw = slice_id * 90.0 + 100.0
        rectangles.append(look(slice_id, (slice_id * width, 0), (width, height), yaw, 32.0, 70.0, 20.0))
    return View(name, rectangles, (4 * width, height), radii or bowl_radii())


def aim(eye, camera, target, radii, k=BOWL_K, far_t=FAR_T):
    """Direction from the eye whose bowl hit projects onto the source point target of camera."""
    eye = np.asarray(eye, dtype=float)

    # start from the floor point under the undistorted camera ray
    ray = camera.rotation.T @ np.array([(target[0] - camera.cx) / camera.fx, (target[1] - camera.cy) / camera.fy, 1.0])
    centre = -camera.rotation.T @ camera.translation
    floor = centre - centre[2] / ray[2] * ray
    direction = floor - eye
    direction /= np.linalg.norm(direction)

    def source(d):
        _, points, _ = reference.intersect(eye, d[None, :], radii, k, far_t)
        u, v, _ = reference.project(camera, points)
        return np.array([u[0], v[0]])

    # Newton steps on two directions across the ray
    for _ in range(12):
        across = np.cross(direction, [0.0, 0.0, 1.0])
        across /= np.linalg.norm(across)
        up = np.cross(across, direction)
        here = source(direction)
        step = 1e-5
        jacobian = np.column_stack([(source(direction + step * across) - here) / step,
                                    (source(direction + step * up) - here) / step])
        change = np.linalg.solve(jacobian, np.asarray(target, dtype=float) - here)
        direction = direction + change[0] * across + change[1] * up
        direction /= np.linalg.norm(direction)
    return direction, jacobian, across, up


def aligned_rectangle(slice_id, width, height, origin, offset, step, radii):
    """Slice slice_id's rectangle on its own camera, output pixel (c, r) at source point origin + offset + step (c, r)."""
    pixels = [(6 + 8 * i, 8 * j) for j in range(height // 8) for i in range(width // 8)]
    own = camera(slice_id, BENCH_SCALE)
    aims = [aim(EYE, own, (origin[0] + offset + step * column, origin[1] + offset + step * row), radii)[0] for column, row in pixels]

    # D0 + c Du + r Dv = s_k d_k at every aimed pixel, least squares, with s_0 = 1
    count = len(pixels)
    matrix = np.zeros((3 * count, 9 + count - 1))
    right = np.zeros(3 * count)
    for k, ((column, row), direction) in enumerate(zip(pixels, aims)):
        for axis in range(3):
            equation = 3 * k + axis
            matrix[equation, axis] = 1.0
            matrix[equation, 3 + axis] = column
            matrix[equation, 6 + axis] = row
            if k == 0:
                right[equation] = direction[axis]
            else:
                matrix[equation, 9 + k - 1] = -direction[axis]
    solution = np.linalg.lstsq(matrix, right, rcond=None)[0]
    return Rectangle(slice_id, (slice_id * width, 0), (width, height), np.array(EYE, dtype=float),
                     solution[0:3], solution[3:6], solution[6:9])


def corner_view(width=32, height=16, origin=(97, 87), offset=0.85, step=1, radii=None, name="corners"):
    """Every slice's own camera at about one source pixel per output pixel, aligned to its blocks.

    Output pixel (c, r) samples source point origin + offset + step (c, r). At the
    default origin pixel 6 of every tile needs four blocks and takes a large share of its value from
    the fourth.
    """
    radii = radii or bowl_radii()
    rectangles = [aligned_rectangle(slice_id, width, height, origin, offset, step, radii) for slice_id in range(4)]
    return View(name, rectangles, (4 * width, height), radii)


def lone_view(width=32, height=8, lone_width=24, origin=(98, 82), step=0.125, radii=None, name="lone slice"):
    """Slice 2 looks at one block of its own camera, and the other slices look 60 degrees up, where no camera sees.

    Only slice 2 reads, and after its first block every footprint hits.
    """
    radii = radii or bowl_radii()
    rectangles = [look(slice_id, (slice_id * width, 0), (width, height), slice_id * 90.0, -60.0, 20.0, 10.0)
                  for slice_id in range(4)]
    lone = aligned_rectangle(2, lone_width, height, origin, 0.5, step, radii)
    rectangles[2] = replace(lone, origin=(2 * width, 0))
    return View(name, rectangles, (4 * width, height), radii)
