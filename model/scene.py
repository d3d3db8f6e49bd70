"""Synthetic road scene, particle poses and rendered edge tiles for the model."""

import math

import numpy as np

TILE_WIDTH = 128
TILE_HEIGHT = 64

# camera height above the road, cm (y points down)
GROUND = 150


def rotation_matrix(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    about_y = np.array([[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]])
    about_x = np.array([[1, 0, 0], [0, cp, -sp], [0, sp, cp]])
    about_z = np.array([[cr, -sr, 0], [sr, cr, 0], [0, 0, 1]])
    return about_y @ about_x @ about_z


class Camera:
    """Float camera: camera point = rotation @ (world point - position)."""

    def __init__(self, yaw, pitch, roll, position):
        self.rotation = rotation_matrix(yaw, pitch, roll)
        self.position = np.asarray(position, dtype=float)

    def pose(self):
        rotation = [[int(round(value * 16384)) for value in row] for row in self.rotation]
        translation = -self.rotation @ self.position
        return rotation, [int(round(value)) for value in translation]

    def perturbed(self, rng, angle_sigma, shift_sigma):
        camera = Camera.__new__(Camera)
        yaw, pitch, roll = rng.normal(0.0, angle_sigma, 3)
        camera.rotation = rotation_matrix(yaw, pitch, roll) @ self.rotation
        camera.position = self.position + rng.normal(0.0, 1.0, 3) * shift_sigma
        return camera


class Optics:
    """Lens and intrinsics in floating point, from the register values."""

    def __init__(self, registers):
        self.k1 = registers["K1"] / 16384
        self.k2 = registers["K2"] / 16384
        self.fx = registers["FX"] / 64
        self.fy = registers["FY"] / 64
        self.cx = registers["CX"] / 64
        self.cy = registers["CY"] / 64
        self.r2_max = registers["R2_MAX"] / 16384
        self.z_near = registers["Z_NEAR"]

    def project(self, camera, points):
        """Pixel coordinates of world points, NaN where behind or wide."""
        local = (points - camera.position) @ camera.rotation.T
        depth = local[:, 2]
        valid = depth >= self.z_near
        safe = np.where(valid, depth, 1.0)
        x = local[:, 0] / safe
        y = local[:, 1] / safe
        r2 = x * x + y * y
        valid &= r2 <= self.r2_max
        scale = 1 + self.k1 * r2 + self.k2 * r2 * r2
        u = self.fx * x * scale + self.cx
        v = self.fy * y * scale + self.cy
        u[~valid] = np.nan
        v[~valid] = np.nan
        return u, v


def direction_bin(du, dv):
    if dv < 0 or (dv == 0 and du < 0):
        du, dv = -du, -dv
    a = abs(du)
    b = dv
    if 128 * b < 53 * a:
        quadrant = 0
    elif b < a:
        quadrant = 1
    elif 53 * b < 128 * a:
        quadrant = 2
    else:
        quadrant = 3
    return quadrant if du >= 0 else 7 - quadrant


def road_map(rng):
    """World segments of a straight urban road, endpoints in integer cm."""
    segments = []

    # lane dashes, both long edges
    for side in (-175, 175):
        for z in range(-1350, 9000, 600):
            for edge in (-8, 8):
                segments.append(((side + edge, GROUND, z), (side + edge, GROUND, z + 300)))

    # solid road edge lines
    for side in (-525, 525):
        for z in range(-1400, 9000, 900):
            segments.append(((side, GROUND, z), (side, GROUND, z + 900)))

    # curb face, top and bottom edges
    for side in (-700, 700):
        for z in range(-1400, 9000, 1000):
            for lift in (0, 15):
                segments.append(((side, GROUND - lift, z), (side, GROUND - lift, z + 1000)))

    # stop line and crossing stripes
    for z in (2400, 2460):
        segments.append(((-500, GROUND, z), (500, GROUND, z)))
    for x in range(-480, 480, 120):
        segments.append(((x, GROUND, 2600), (x, GROUND, 2900)))
        segments.append(((x + 60, GROUND, 2600), (x + 60, GROUND, 2900)))

    # parked cars, side outline
    for side in (-620, 620):
        for z in range(900, 8000, int(rng.integers(900, 1400))):
            near = side - int(math.copysign(80, side))
            segments.append(((near, GROUND - 30, z), (near, GROUND - 30, z + 430)))
            segments.append(((near, GROUND - 140, z + 60), (near, GROUND - 140, z + 380)))
            segments.append(((near, GROUND - 30, z), (near, GROUND - 100, z)))
            segments.append(((near, GROUND - 30, z + 430), (near, GROUND - 100, z + 430)))

    # poles with an arm over the road and a sign
    for side in (-850, 850):
        for z in range(-1000, 9000, 1300):
            top = GROUND - int(rng.integers(550, 750))
            reach = int(math.copysign(200, side))
            segments.append(((side, GROUND, z), (side, top, z)))
            segments.append(((side, top, z), (side - reach, top, z)))
            segments.append(((side, top + 150, z), (side, top + 210, z)))
            segments.append(((side - reach // 4, top + 150, z), (side - reach // 4, top + 210, z)))

    # building fronts with floors and windows
    for side in (-1150, 1150):
        z = -1500
        while z < 9000:
            length = int(rng.integers(700, 1700))
            height = int(rng.integers(600, 1400))
            roof = GROUND - height
            segments.append(((side, GROUND, z), (side, roof, z)))
            segments.append(((side, GROUND, z + length), (side, roof, z + length)))
            segments.append(((side, roof, z), (side, roof, z + length)))
            segments.append(((side, GROUND, z), (side, GROUND, z + length)))
            for floor in range(GROUND - 300, roof + 150, -300):
                segments.append(((side, floor, z + 50), (side, floor, z + length - 50)))
                for window in range(z + 150, z + length - 200, 350):
                    segments.append(((side, floor - 80, window), (side, floor - 80, window + 140)))
                    segments.append(((side, floor - 80, window), (side, floor - 220, window)))
            z += length + int(rng.integers(100, 500))

    return segments


def visible_share(camera, optics, segment, samples=16):
    start = np.array(segment[0], dtype=float)
    end = np.array(segment[1], dtype=float)
    fraction = (np.arange(samples) + 0.5) / samples
    points = start + fraction[:, None] * (end - start)
    u, v = optics.project(camera, points)
    inside = (u >= -0.5) & (u < TILE_WIDTH - 0.5) & (v >= -0.5) & (v < TILE_HEIGHT - 0.5)
    return inside.mean(), u, v


def sample_mix(count):
    """Segments of each sample count, the workload shares by largest remainder."""
    shares = [(2, 0.1), (4, 0.3), (8, 0.4), (16, 0.2)]
    exact = [share * count for _, share in shares]
    numbers = [int(value) for value in exact]
    by_remainder = sorted(range(len(shares)), key=lambda index: numbers[index] - exact[index])
    for index in by_remainder[:count - sum(numbers)]:
        numbers[index] += 1
    return [(samples, number) for (samples, _), number in zip(shares, numbers)]


def choose_segments(rng, camera, optics, world, count=256):
    """Pick mostly visible segments and give longer ones more samples."""
    shares = []
    lengths = []
    for segment in world:
        share, u, v = visible_share(camera, optics, segment)
        shares.append(share)
        known = ~np.isnan(u)
        if known.sum() >= 2:
            lengths.append(math.hypot(np.nanmax(u) - np.nanmin(u), np.nanmax(v) - np.nanmin(v)))
        else:
            lengths.append(0.0)
    shares = np.array(shares)
    weights = 0.3 + shares
    weights /= weights.sum()
    picked = rng.choice(len(world), size=count, replace=False, p=weights)

    by_length = sorted(picked, key=lambda index: -lengths[index])
    counts = []
    for samples, number in reversed(sample_mix(count)):
        counts += [samples] * number
    chosen = [(world[index], samples) for index, samples in zip(by_length, counts)]
    order = rng.permutation(count)
    return [chosen[index] for index in order]


def render_tile(camera, optics, segments, rng, clutter=12):
    """Edge tile as a 64 x 128 array of 16-bit pixels."""
    edge_bin = -np.ones((TILE_HEIGHT, TILE_WIDTH), dtype=int)

    # draw the map edges
    strokes = [(np.array(p0, dtype=float), np.array(p1, dtype=float)) for (p0, p1), _ in segments]

    # edges that are not in the map
    for _ in range(clutter):
        centre = np.array([rng.uniform(-900, 900), rng.uniform(-300, GROUND), rng.uniform(600, 4000)])
        offset = rng.normal(0.0, 120.0, 3)
        strokes.append((centre, centre + offset))

    for start, end in strokes:
        fraction = np.linspace(0.0, 1.0, 600)
        points = start + fraction[:, None] * (end - start)
        u, v = optics.project(camera, points)
        for index in range(1, len(fraction)):
            if np.isnan(u[index]) or np.isnan(u[index - 1]):
                continue
            column = int(math.floor(u[index] + 0.5))
            row = int(math.floor(v[index] + 0.5))
            if not (0 <= column < TILE_WIDTH and 0 <= row < TILE_HEIGHT):
                continue
            du = int(round((u[index] - u[index - 1]) * 4096))
            dv = int(round((v[index] - v[index - 1]) * 4096))
            if du == 0 and dv == 0:
                continue
            edge_bin[row, column] = direction_bin(du, dv)

    rows, columns = np.nonzero(edge_bin >= 0)
    grid_rows, grid_columns = np.mgrid[0:TILE_HEIGHT, 0:TILE_WIDTH]
    if len(rows) == 0:
        distance = np.full((TILE_HEIGHT, TILE_WIDTH), 255)
        orientation = np.zeros((TILE_HEIGHT, TILE_WIDTH), dtype=int)
    else:
        squared = (grid_rows[..., None] - rows) ** 2 + (grid_columns[..., None] - columns) ** 2
        nearest = squared.argmin(axis=2)
        distance = np.minimum(np.rint(np.sqrt(squared.min(axis=2))), 255).astype(int)
        orientation = edge_bin[rows[nearest], columns[nearest]]

    noise = rng.integers(-3, 4, size=distance.shape)
    confidence = np.clip(31 - 3 * distance + noise, 0, 31)
    return (distance << 8) | (orientation << 5) | confidence
