#!/usr/bin/env python3
"""Bit-exact reference model of Wismar-ELE, case generator and rate estimate."""

import argparse
import collections
import math
import pathlib
import sys

import numpy as np

import scene
from scene import direction_bin

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"

REGISTER_ADDRESS = {
    "NUM_PART": 0x04,
    "NUM_SEG": 0x05,
    "Z_NEAR": 0x06,
    "R2_MAX": 0x07,
    "K1": 0x08,
    "K2": 0x09,
    "FX": 0x0A,
    "FY": 0x0B,
    "CX": 0x0C,
    "CY": 0x0D,
    "CLIP": 0x0E,
    "PENALTY": 0x0F,
    "CONF_MIN": 0x10,
}

RESET_VALUE = {
    "NUM_PART": 63,
    "NUM_SEG": 255,
    "Z_NEAR": 10,
    "R2_MAX": 0x4000,
    "K1": 0,
    "K2": 0,
    "FX": 6400,
    "FY": 6400,
    "CX": 4096,
    "CY": 2048,
    "CLIP": 400,
    "PENALTY": 100,
    "CONF_MIN": 8,
}

SIGNED_REGISTERS = ("K1", "K2", "CX", "CY")

SEED = [(1 << 23) // (129 + 2 * index) for index in range(64)]

# hardware widths, bits and sign
WIDTH = {
    "RP": (32, True),
    "C": (24, True),
    "D": (25, True),
    "S": (25, True),
    "A": (26, True),
    "Q": (26, True),
    "M": (16, False),
    "Y0": (16, False),
    "MY0": (32, False),
    "T": (17, False),
    "NEWTON": (17, False),
    "Y0N": (32, False),
    "Y1": (17, False),
    "XY1": (40, True),
    "XN": (16, True),
    "R2": (18, False),
    "R4": (18, False),
    "K1R2": (32, True),
    "K2R4": (34, True),
    "L": (21, True),
    "XNL": (36, True),
    "XD": (22, True),
    "FXD": (38, True),
    "U": (24, True),
    "PIXEL": (18, True),
}


class WidthError(AssertionError):
    pass


def fit(name, value):
    bits, signed = WIDTH[name]
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise WidthError(f"{name} = {value} does not fit {bits} bits {'signed' if signed else 'unsigned'}")
    return value


def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# transform and sampling

def transform(pose, point):
    rotation, translation = pose
    camera = []
    for i in range(3):
        total = translation[i] << 4
        for j in range(3):
            total += fit("RP", rotation[i][j] * point[j]) >> 10
        camera.append(fit("C", total))
    return camera


def sample_points(pose, segment):
    p0, p1, code = segment
    c0 = transform(pose, p0)
    c1 = transform(pose, p1)
    lg = code + 1
    step = [fit("S", fit("D", c1[i] - c0[i]) >> lg) for i in range(3)]
    start = [fit("A", c0[i] + (step[i] >> 1)) for i in range(3)]
    return [[fit("Q", start[i] + j * step[i]) for i in range(3)] for j in range(1 << lg)]


# projection of one sample

BEHIND, WIDE, OUTSIDE, ON_TILE = "behind", "wide", "outside", "on"


def project(registers, point):
    """Returns (state, u, v); u and v are None when behind or wide."""
    x, y, z = point
    if z < (registers["Z_NEAR"] << 4):
        return BEHIND, None, None

    # reciprocal depth
    lz = z.bit_length() - 1
    mantissa = fit("M", (z << (15 - lz)) if lz <= 15 else (z >> (lz - 15)))
    seed = fit("Y0", SEED[(mantissa >> 9) & 63])
    t = fit("T", fit("MY0", mantissa * seed) >> 15)
    y1 = fit("Y1", fit("Y0N", seed * fit("NEWTON", (1 << 17) - t)) >> 16)
    xn = fit("XN", sat16(fit("XY1", x * y1) >> (lz + 2)))
    yn = fit("XN", sat16(fit("XY1", y * y1) >> (lz + 2)))

    # lens
    r2 = fit("R2", (xn * xn + yn * yn) >> 14)
    if r2 > registers["R2_MAX"]:
        return WIDE, None, None
    r4 = fit("R4", (r2 * r2) >> 14)
    lens = fit("L", (1 << 14) + (fit("K1R2", registers["K1"] * r2) >> 14)
               + (fit("K2R4", registers["K2"] * r4) >> 14))
    xd = fit("XD", fit("XNL", xn * lens) >> 14)
    yd = fit("XD", fit("XNL", yn * lens) >> 14)

    # intrinsics, round half up
    big_u = fit("U", (fit("FXD", registers["FX"] * xd) >> 14) + registers["CX"])
    big_v = fit("U", (fit("FXD", registers["FY"] * yd) >> 14) + registers["CY"])
    u = fit("PIXEL", (big_u + 32) >> 6)
    v = fit("PIXEL", (big_v + 32) >> 6)
    on_tile = 0 <= u <= 127 and 0 <= v <= 63
    return (ON_TILE if on_tile else OUTSIDE), u, v


def circular_distance(a, b):
    return min((a - b) % 8, (b - a) % 8)


def score_pair(registers, pixels, pose, segment):
    """Terms and projected samples of one particle-segment pair."""
    projected = [project(registers, point) for point in sample_points(pose, segment)]
    clip = registers["CLIP"]
    penalty = registers["PENALTY"]
    conf_min = registers["CONF_MIN"]
    terms = []
    for j, (state, u, v) in enumerate(projected):
        if state != ON_TILE:
            terms.append(clip + penalty)
            continue
        pixel = pixels[v * 128 + u]
        distance = pixel >> 8
        tile_bin = (pixel >> 5) & 7
        confidence = pixel & 31

        neighbour_state, neighbour_u, neighbour_v = projected[1 if j == 0 else j - 1]
        mismatch = False
        if neighbour_state == ON_TILE and (u, v) != (neighbour_u, neighbour_v):
            sample_bin = direction_bin(u - neighbour_u, v - neighbour_v)
            mismatch = confidence >= conf_min and circular_distance(sample_bin, tile_bin) >= 2
        terms.append(min(distance * distance, clip) + (penalty if mismatch else 0))
    return terms, projected


def score_frame(registers, pixels, poses, segments):
    """Scores of every particle and the projected samples, particle-major."""
    scores = []
    frame = []
    for particle in range(registers["NUM_PART"] + 1):
        total = 0
        for index in range(registers["NUM_SEG"] + 1):
            terms, projected = score_pair(registers, pixels, poses[particle], segments[index])
            total += sum(terms)
            frame.append(projected)
        scores.append(min(total, (1 << 24) - 1))
    return scores, frame


# interface formats

def effective_registers(registers):
    """Register values as the pipeline sees them after a start."""
    result = dict(registers)
    result["NUM_PART"] &= 63
    result["NUM_SEG"] &= 255
    result["CONF_MIN"] &= 31
    if result["Z_NEAR"] == 0:
        result["Z_NEAR"] = 1
    for name in SIGNED_REGISTERS:
        result[name] = to_signed(result[name])
    return result


def pose_word(pose):
    rotation, translation = pose
    fields = [value for row in rotation for value in row] + list(translation)
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def segment_word(segment):
    p0, p1, code = segment
    word = 0
    for index, value in enumerate(list(p0) + list(p1)):
        word |= (value & 0xFFFF) << (16 * index)
    return word | (code << 96)


def unpack_pose(word):
    fields = [to_signed(word >> (16 * index)) for index in range(12)]
    return [fields[0:3], fields[3:6], fields[6:9]], fields[9:12]


def unpack_segment(word):
    fields = [to_signed(word >> (16 * index)) for index in range(6)]
    return fields[0:3], fields[3:6], (word >> 96) & 3


def load_records(poses, segments):
    """Load beats as (load_last, data), poses first."""
    beats = []
    for kind, words, payload in ((1, [pose_word(pose) for pose in poses], 4),
                                 (2, [segment_word(segment) for segment in segments], 2)):
        for index, word in enumerate(words):
            beats.append((0, (kind << 56) | index))
            for k in range(payload):
                beats.append((int(k == payload - 1), (word >> (64 * k)) & ((1 << 64) - 1)))
    return beats


def apply_load(beats, pose_memory, segment_memory):
    """Load port behaviour, including the length error rules."""
    errors = 0
    position = 0
    while position < len(beats):
        last, header = beats[position]
        position += 1
        kind = header >> 56
        length = {1: 4, 2: 2}.get(kind)
        if length is None or last:
            errors += 1
            continue
        word = 0
        complete = True
        for k in range(length):
            last, data = beats[position]
            position += 1
            word |= data << (64 * k)
            if last and k < length - 1:
                complete = False
                break
        if not complete:
            errors += 1
            continue
        if not last:
            errors += 1
        if kind == 1:
            pose_memory[header & 63] = unpack_pose(word)
        else:
            segment_memory[header & 255] = unpack_segment(word)
    return errors


def tile_words(pixels):
    words = []
    for index in range(1024):
        row, column = divmod(index, 16)
        word = 0
        for lane in range(8):
            word |= int(pixels[row * 128 + column * 8 + lane]) << (16 * lane)
        words.append(word)
    return words


def tile_pixels(words):
    pixels = [0] * 8192
    for index, word in enumerate(words):
        row, column = divmod(index, 16)
        for lane in range(8):
            pixels[row * 128 + column * 8 + lane] = (word >> (16 * lane)) & 0xFFFF
    return pixels


def score_word(particle, score):
    return (particle << 24) | score


# bank hashes and rate

def bank_hash(hash_number, word_column, row):
    low = word_column & 3
    if hash_number == 0:
        return low
    if hash_number == 1:
        return (low + row) & 3
    if hash_number == 2:
        return (low + 2 * (row & 1)) & 3
    if hash_number == 3:
        return low ^ (row & 3)
    if hash_number == 4:
        return (low + ((row >> 1) & 3)) & 3
    raise ValueError(f"no bank hash H{hash_number}")


def group_extra_cycles(samples, hash_number):
    """Stall cycles of one group: extra distinct words in its busiest bank."""
    words = collections.defaultdict(set)
    for state, u, v in samples:
        if state == ON_TILE:
            word_column = u >> 3
            words[bank_hash(hash_number, word_column, v)].add((v, word_column >> 2))
    if not words:
        return 0
    return max(len(held) for held in words.values()) - 1


TRANSFORM_CYCLES = 2
QUEUE_DEPTH = 4
PARTICLE_OVERHEAD = 4
PIPELINE_FILL = 40
TILE_BEATS = 1024
START_LATENCY = 60


def pair_schedule(frame, lanes, hash_number):
    """Group count and stall cycles of every pair, particle-major."""
    schedule = []
    for projected in frame:
        groups = [projected[base:base + lanes] for base in range(0, len(projected), lanes)]
        schedule.append([group_extra_cycles(group, hash_number) for group in groups])
    return schedule


def simulate_frame(schedule, segments_per_particle):
    """Cycles of a frame without conflict stalls, transform unit to lanes."""
    queue = collections.deque()
    total_pairs = len(schedule)
    next_pair = 0
    transform_left = 0
    transform_pair = None
    overhead_left = PARTICLE_OVERHEAD
    finished = None
    groups_left = 0
    issued = 0
    cycle = 0
    while issued < total_pairs or groups_left:
        occupancy = len(queue)

        # broadcast
        if groups_left == 0 and queue:
            groups_left = len(schedule[queue.popleft()])
            issued += 1
        if groups_left:
            groups_left -= 1

        # transform unit
        if finished is not None and occupancy < QUEUE_DEPTH:
            queue.append(finished)
            finished = None
        if transform_pair is None and finished is None and next_pair < total_pairs:
            if overhead_left:
                overhead_left -= 1
            else:
                transform_pair = next_pair
                transform_left = TRANSFORM_CYCLES
                next_pair += 1
                if next_pair % segments_per_particle == 0:
                    overhead_left = PARTICLE_OVERHEAD
        if transform_pair is not None:
            transform_left -= 1
            if transform_left == 0:
                finished = transform_pair
                transform_pair = None
        cycle += 1
    return cycle + PIPELINE_FILL


def rate_estimate(frame, segments_per_particle, lanes, hash_number):
    schedule = pair_schedule(frame, lanes, hash_number)
    samples = sum(len(projected) for projected in frame)
    groups = sum(len(stalls) for stalls in schedule)
    stalled = sum(1 for stalls in schedule for extra in stalls if extra)
    extra = sum(extra for stalls in schedule for extra in stalls)
    base = simulate_frame(schedule, segments_per_particle)
    cycles = base + extra
    off_tile = sum(1 for projected in frame for state, _, _ in projected if state != ON_TILE)
    return {
        "samples": samples,
        "groups": groups,
        "base_cycles": base,
        "stall_cycles": extra,
        "conflict_rate": stalled / groups,
        "rate_ideal": samples / base,
        "rate": samples / cycles,
        "rate_bench": samples / (cycles + TILE_BEATS + START_LATENCY),
        "budget": (samples / 1.6 - base) / groups,
        "off_tile": off_tile / samples,
    }


# scenes and cases

SAMPLE_CODE = {2: 0, 4: 1, 8: 2, 16: 3}

WORKLOAD_REGISTERS = dict(RESET_VALUE, R2_MAX=24576, K1=-819, K2=164)


def registers_for(particles, segments, **changes):
    registers = dict(WORKLOAD_REGISTERS, NUM_PART=particles - 1, NUM_SEG=segments - 1)
    registers.update(changes)
    return registers


def rendered_pixels(camera, registers, chosen, rng):
    image = scene.render_tile(camera, scene.Optics(registers), chosen, rng)
    return [int(value) for value in image.reshape(-1)]


def road_frame(seed, camera, particles, count, two_sample=False):
    rng = np.random.default_rng(seed)
    registers = registers_for(particles, count)
    world = scene.road_map(np.random.default_rng(1))
    chosen = scene.choose_segments(rng, camera, scene.Optics(registers), world, count)
    if two_sample:
        chosen = [(points, 2) for points, _ in chosen]
    segments = [(list(p0), list(p1), SAMPLE_CODE[samples]) for (p0, p1), samples in chosen]
    poses = [camera.pose()]
    spread = 0.5 if two_sample else 1.0
    while len(poses) < particles:
        shift = np.array([25.0, 8.0, 40.0]) * spread
        poses.append(camera.perturbed(rng, math.radians(0.8) * spread, shift).pose())
    return registers, poses, segments, rendered_pixels(camera, registers, chosen, rng)


CAMERA_A = scene.Camera(math.radians(1.0), math.radians(-2.0), math.radians(0.4), (20.0, 0.0, -150.0))
CAMERA_B = scene.Camera(math.radians(-2.5), math.radians(-1.5), math.radians(-0.6), (-40.0, 5.0, 250.0))
CAMERA_AXIS = scene.Camera(0.0, 0.0, 0.0, (0.0, 0.0, 0.0))

IDENTITY = ([[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]], [0, 0, 0])


def world_point(registers, u, v, depth):
    """World point on the axis camera that projects to pixel (u, v), lens inverted."""
    k1 = registers["K1"] / 16384
    k2 = registers["K2"] / 16384
    distorted_x = (u - registers["CX"] / 64) / (registers["FX"] / 64)
    distorted_y = (v - registers["CY"] / 64) / (registers["FY"] / 64)
    x, y = distorted_x, distorted_y
    for _ in range(50):
        r2 = x * x + y * y
        scale = 1 + k1 * r2 + k2 * r2 * r2
        x, y = distorted_x / scale, distorted_y / scale
    return [int(round(x * depth)), int(round(y * depth)), depth]


def pixel_segment(registers, first, step, samples, depth=1000):
    """Segment whose samples fall at first + j * step in pixels."""
    start = (first[0] - step[0] / 2, first[1] - step[1] / 2)
    end = (start[0] + samples * step[0], start[1] + samples * step[1])
    return (world_point(registers, *start, depth), world_point(registers, *end, depth), SAMPLE_CODE[samples])


def pixel_pair(registers, first, second, depth=1000):
    """Two-sample segment whose samples fall exactly on the two pixels."""
    near = world_point(registers, *first, depth)
    far = world_point(registers, *second, depth)
    start = [a - (b - a) // 2 for a, b in zip(near, far)]
    end = [b + (b - a) // 2 for a, b in zip(near, far)]
    return start, end, 0


def axis_frame(registers, poses, segments, seed):
    rng = np.random.default_rng(seed)
    chosen = [((tuple(p0), tuple(p1)), 1 << (code + 1)) for p0, p1, code in segments]
    return registers, poses, segments, rendered_pixels(CAMERA_AXIS, registers, chosen, rng)


def conflict_case(lanes):
    """Groups that read several words of one bank under H3, on the axis camera."""
    registers = registers_for(2, 16, K1=0, K2=0)
    pattern = {
        2: [((10, 1), (0, 4), 16), ((8, 12), (32, 0), 4), ((4, 2), (8, 1), 8),
            ((8, 40), (1, 0), 8), ((20, 30), (3, 0), 8), ((60, 8), (0, 2), 8),
            ((100, 6), (0, 4), 8), ((12, 20), (8, 1), 4), ((30, 50), (1, -4), 8),
            ((6, 55), (32, 0), 4), ((50, 24), (2, 0), 16), ((70, 3), (0, 4), 4),
            ((40, 44), (16, 0), 4), ((90, 10), (-8, 1), 8), ((2, 33), (1, 0), 2),
            ((64, 20), (0, 8), 2)],
        3: [((10, 1), (0, 4), 8), ((4, 2), (8, 1), 16), ((5, 0), (1.6, 0.4), 8),
            ((8, 14), (32, 0), 4), ((16, 40), (2, 0), 16), ((60, 8), (0, 2), 16),
            ((100, 6), (0, 4), 16), ((21, 20), (1.6, 0.4), 16), ((30, 50), (1, -4), 8),
            ((6, 55), (32, 0), 4), ((50, 24), (1, 0), 16), ((70, 3), (0, 4), 4),
            ((120, 10), (-8, 1), 8), ((2, 33), (1, 0), 2), ((64, 20), (0, 8), 2),
            ((40, 30), (0.8, 0.2), 8)],
    }[lanes]
    segments = [pixel_segment(registers, first, step, samples) for first, step, samples in pattern]

    # a shift of four rows keeps every bank and word pattern
    poses = [IDENTITY, (IDENTITY[0], [0, 40, 0])]
    return axis_frame(registers, poses, segments, 20 + lanes)


def edges_case():
    registers = registers_for(4, 36, K1=-4915, K2=0, R2_MAX=0x4000)
    segments = [
        # reversed endpoints
        pixel_segment(registers, (100, 20), (-9, 0), 8),
        pixel_segment(registers, (50, 60), (-0.4, -3.5), 16),
        ([-200, 150, 3000], [-200, 150, 400], 3),
        ([300, 100, 2500], [-200, -50, 800], 2),

        # shorter than one step
        ([10, 20, 1000], [11, 20, 1000], 3),
        ([0, 0, 1000], [0, 0, 1000], 1),
        ([50, 0, 1000], [47, 0, 1000], 3),
        ([-40, 30, 700], [-40, 30, 705], 2),

        # through z = 0, behind and too close
        ([150, 100, -500], [150, 100, 1500], 3),
        ([-300, 100, 800], [200, -100, -400], 2),
        ([100, 100, -100], [-100, 100, -2000], 1),
        ([3, 1, 5], [3, 1, 15], 1),

        # far off axis
        ([1500, 0, 1000], [1500, 300, 1000], 1),
        ([900, 100, 1000], [1100, 100, 1000], 3),
        ([32767, -32768, 32767], [-32768, 32767, 300], 3),
        ([-32768, -32768, 20], [-32768, 32767, 20], 2),

        # across the tile borders, two samples placed exactly
        pixel_pair(registers, (-1, 30), (0, 30)),
        pixel_pair(registers, (0, 20), (1, 20)),
        pixel_pair(registers, (127, 40), (128, 40)),
        pixel_pair(registers, (126, 30), (127, 30)),
        pixel_pair(registers, (64, -1), (64, 0)),
        pixel_pair(registers, (40, 0), (41, 1)),
        pixel_pair(registers, (80, 63), (80, 64)),
        pixel_pair(registers, (30, 62), (31, 63)),
        pixel_pair(registers, (10, 0), (50, 0)),
        pixel_pair(registers, (90, 63), (110, 63)),
        pixel_pair(registers, (0, 12), (0, 48)),
        pixel_pair(registers, (127, 50), (127, 15)),
        pixel_pair(registers, (20, -1), (100, -1)),
        pixel_pair(registers, (-1, 25), (-1, 40)),

        # towards the corners, where the lens limits the image to r2 of about 1.1
        ([-1000, -480, 1000], [-920, -460, 1000], 0),
        ([940, 500, 1000], [1020, 520, 1000], 0),

        # ordinary segments
        pixel_segment(registers, (30, 30), (3, 1), 8),
        pixel_segment(registers, (80, 40), (-2, 2), 8),
        pixel_segment(registers, (64, 32), (0.5, -1.5), 16, depth=2500),
        pixel_segment(registers, (40, 10), (4, 0), 2, depth=400),
    ]
    yawed = scene.Camera(math.radians(10.0), math.radians(1.0), 0.0, (30.0, 0.0, 0.0)).pose()
    moved = scene.Camera(0.0, 0.0, math.radians(2.0), (0.0, -20.0, 900.0)).pose()
    extreme = ([[-32768, -32768, -32768], [-32768, 32767, -32768], [-32768, -32768, -32768]],
               [32767, -32768, 32767])
    return axis_frame(registers, [IDENTITY, yawed, moved, extreme], segments, 30)


def lens_case():
    """Wide-angle lens with a negative K2, samples from the axis out to R2_MAX."""
    registers = registers_for(4, 32, K2=-164, FX=3072, FY=3072)
    centre = (registers["CX"] / 64, registers["CY"] / 64)

    def radial(angle, step, samples, depth):
        direction = (math.cos(math.radians(angle)), math.sin(math.radians(angle)))
        first = (centre[0] + 2 * direction[0], centre[1] + 2 * direction[1])
        return pixel_segment(registers, first, (step * direction[0], step * direction[1]), samples, depth)

    def chord(radius, angle, length, samples, depth):
        normal = (math.cos(math.radians(angle)), math.sin(math.radians(angle)))
        middle = (centre[0] + radius * normal[0], centre[1] + radius * normal[1])
        step = length / (samples - 1)
        first = (middle[0] + normal[1] * length / 2, middle[1] - normal[0] * length / 2)
        return pixel_segment(registers, first, (-normal[1] * step, normal[0] * step), samples, depth)

    # from the axis out past R2_MAX, which is about 53 pixels from the centre
    segments = [
        radial(0, 3.5, 16, 1000),
        radial(180, 3.5, 16, 600),
        radial(20, 3.4, 16, 1500),
        radial(200, 3.4, 16, 800),
        radial(-30, 3.6, 16, 2000),
        radial(150, 3.6, 16, 450),
        radial(90, 4, 8, 1000),
        radial(-90, 4, 8, 700),
    ]

    # chords at r2 of 1.13 to 1.48 (47.5 to 53 pixels), where the K2 term is largest
    for radius, angle, depth in ((48, -20, 1000), (49.5, 10, 500), (51, -5, 1800), (52.5, 20, 700),
                                 (48.5, 25, 2500), (50, -25, 900), (51.5, 0, 400), (53, 8, 1200)):
        segments.append(chord(radius, angle, 24, 16, depth))
        segments.append(chord(radius - 0.5, 180 - angle, 24, 16, depth + 100))
    for radius, angle, samples in ((49, 5, 8), (52, 185, 8), (50.5, -12, 4), (47.5, 170, 4),
                                   (52, -2, 2), (50, 178, 2)):
        segments.append(chord(radius, angle, 2.5 * samples, samples, 1100))

    # near the centre
    segments.append(pixel_segment(registers, (60, 28), (2, 1), 4, 900))
    segments.append(pixel_segment(registers, (70, 36), (-3, 2), 2, 1300))

    rolled = scene.Camera(0.0, 0.0, math.radians(4.0), (0.0, 0.0, 0.0)).pose()
    yawed = scene.Camera(math.radians(1.5), 0.0, 0.0, (5.0, 0.0, 0.0)).pose()
    moved = scene.Camera(0.0, math.radians(-1.2), 0.0, (10.0, -5.0, 30.0)).pose()
    return axis_frame(registers, [IDENTITY, rolled, yawed, moved], segments, 31)


def first_part(case, particles, count):
    """The first particles and segments of a case, on its tile and registers."""
    registers, poses, segments, pixels = case
    registers = dict(registers, NUM_PART=particles - 1, NUM_SEG=count - 1)
    return registers, poses[:particles], segments[:count], pixels


CASES = {
    "workload_a": lambda: road_frame(11, CAMERA_A, 64, 256),
    "workload_b": lambda: road_frame(12, CAMERA_B, 64, 256),
    "small": lambda: road_frame(13, CAMERA_A, 4, 16),
    "conflict2": lambda: conflict_case(2),
    "conflict3": lambda: conflict_case(3),
    "edges": edges_case,
    "twosample": lambda: road_frame(14, CAMERA_A, 8, 64, two_sample=True),
    "lens": lens_case,
    "workload_a_head": lambda: first_part(road_frame(11, CAMERA_A, 64, 256), 2, 10),
}

RECOMMENDED_HASH = 3


# case files

def register_lines(registers):
    return [f"{REGISTER_ADDRESS[name]:02X}{registers[name] & 0xFFFF:04X}" for name in REGISTER_ADDRESS]


def case_files(case):
    registers, poses, segments, pixels = case
    effective = effective_registers(registers)
    scores, frame = score_frame(effective, pixels, poses, segments)
    beats = load_records(poses, segments)
    samples = sum(len(projected) for projected in frame)
    files = {
        "regs.hex": register_lines(registers),
        "load.hex": [f"{last:X}{data:016X}" for last, data in beats],
        "tile.hex": [f"{word:032X}" for word in tile_words(pixels)],
        "score.hex": [f"{score_word(particle, score):08X}" for particle, score in enumerate(scores)],
        "counts.hex": [f"{value:X}" for value in (len(beats), len(REGISTER_ADDRESS), len(poses),
                                                   len(segments), samples)],
    }
    return files, scores, frame


def summary(name, scores, frame):
    samples = sum(len(projected) for projected in frame)
    off_tile = sum(1 for projected in frame for state, _, _ in projected if state != ON_TILE)
    stalls = []
    for lanes in (2, 3):
        schedule = pair_schedule(frame, lanes, RECOMMENDED_HASH)
        stalls.append(sum(1 for extra_list in schedule for extra in extra_list if extra))
    return (f"{name:15s} particles {len(scores):2d}  segments {len(frame) // len(scores):3d}  "
            f"samples {samples:6d}  off tile {100 * off_tile / samples:5.1f}%  "
            f"score {min(scores)}..{max(scores)}  stalling groups H3 {stalls[0]}/{stalls[1]}")


def command_cases(arguments):
    CASES_DIRECTORY.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        files, scores, frame = case_files(build())
        directory = CASES_DIRECTORY / name
        directory.mkdir(exist_ok=True)
        for file_name, lines in files.items():
            (directory / file_name).write_text("\n".join(lines) + "\n")
        print(summary(name, scores, frame))


def read_hex(path, digits):
    lines = path.read_text().split()
    for number, line in enumerate(lines, 1):
        if digits and len(line) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, found {line!r}")
    return [int(line, 16) for line in lines]


def read_case(directory):
    registers = dict(RESET_VALUE)
    names = {address: name for name, address in REGISTER_ADDRESS.items()}
    for write in read_hex(directory / "regs.hex", 6):
        address, data = write >> 16, write & 0xFFFF
        if address in names:
            registers[names[address]] = data
    beats = [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex(directory / "load.hex", 17)]
    pose_memory = {}
    segment_memory = {}
    errors = apply_load(beats, pose_memory, segment_memory)
    words = read_hex(directory / "tile.hex", 32)
    if len(words) != 1024:
        raise ValueError(f"{directory}/tile.hex: {len(words)} words, expected 1024")
    return registers, beats, errors, pose_memory, segment_memory, tile_pixels(words)


def check_case(directory):
    """List of mismatches between a case's expected files and the model."""
    registers, beats, errors, pose_memory, segment_memory, pixels = read_case(directory)
    effective = effective_registers(registers)
    particles = effective["NUM_PART"] + 1
    count = effective["NUM_SEG"] + 1
    problems = []
    if errors:
        problems.append(f"{errors} load records with a length error")
    missing = [index for index in range(particles) if index not in pose_memory]
    missing += [index for index in range(count) if index not in segment_memory]
    if missing:
        return problems + [f"pose or segment never loaded: {missing[:8]}"]
    poses = [pose_memory[index] for index in range(particles)]
    segments = [segment_memory[index] for index in range(count)]
    scores, frame = score_frame(effective, pixels, poses, segments)

    expected = read_hex(directory / "score.hex", 8)
    computed = [score_word(particle, score) for particle, score in enumerate(scores)]
    if len(expected) != len(computed):
        problems.append(f"score.hex has {len(expected)} scores, the model gives {len(computed)}")
    for particle, (want, have) in enumerate(zip(expected, computed)):
        if want != have:
            problems.append(f"particle {particle}: score.hex {want:08X}, model {have:08X}")

    samples = sum(len(projected) for projected in frame)
    counts = read_hex(directory / "counts.hex", 0)
    lines = read_hex(directory / "regs.hex", 6)
    actual = [len(beats), len(lines), particles, count, samples]
    if counts != actual:
        problems.append(f"counts.hex {counts}, files give {actual}")
    return problems


def command_check(arguments):
    names = arguments.names or list(CASES)
    failed = 0
    for name in names:
        directory = CASES_DIRECTORY / name
        try:
            problems = check_case(directory)
        except (OSError, ValueError, WidthError, IndexError) as error:
            problems = [f"cannot check: {error}"]
        for problem in problems[:10]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 10:
            print(f"FAIL {name}: {len(problems) - 10} more")
        if problems:
            failed += 1
        else:
            print(f"PASS {name}")
    if failed:
        print(f"check FAILED: {failed} of {len(names)} cases")
        sys.exit(1)
    print(f"check passed: {len(names)} cases")


# worst-case widths over the full input ranges

def interval_product(first, second):
    corners = [a * b for a in first for b in second]
    return min(corners), max(corners)


def shifted(interval, amount):
    return interval[0] >> amount, interval[1] >> amount


def bits_needed(interval):
    low, high = interval
    if low >= 0:
        return high.bit_length(), False
    return max(high.bit_length(), (-low - 1).bit_length()) + 1, True


def worst_case():
    """Range of every named intermediate for any register, pose and segment."""
    word = (-32768, 32767)
    unsigned_word = (0, 65535)
    ranges = {}
    ranges["RP"] = interval_product(word, word)
    term = shifted(ranges["RP"], 10)
    translation = (word[0] << 4, word[1] << 4)
    ranges["C"] = (3 * term[0] + translation[0], 3 * term[1] + translation[1])
    ranges["D"] = (ranges["C"][0] - ranges["C"][1], ranges["C"][1] - ranges["C"][0])
    ranges["S"] = shifted(ranges["D"], 1)

    # a sample lies between its endpoints, at most n - 1 below the lower one
    ranges["Q"] = (ranges["C"][0] - 15, ranges["C"][1])
    ranges["A"] = ranges["Q"]

    # reciprocal, exact over every mantissa
    mantissa = np.arange(1 << 15, 1 << 16, dtype=np.int64)
    seed = np.array(SEED, dtype=np.int64)[(mantissa >> 9) & 63]
    product = mantissa * seed
    newton = (1 << 17) - (product >> 15)
    refined = (seed * newton) >> 16
    for name, values in (("M", mantissa), ("Y0", seed), ("MY0", product), ("T", product >> 15),
                         ("NEWTON", newton), ("Y0N", seed * newton), ("Y1", refined)):
        ranges[name] = (int(values.min()), int(values.max()))
    ranges["XY1"] = interval_product(ranges["Q"], ranges["Y1"])
    ranges["XN"] = word
    ranges["R2"] = (0, (2 * 32768 * 32768) >> 14)

    # past the wide test R2 is at most R2_MAX
    r2 = (0, 65535)
    ranges["R4"] = (0, (r2[1] * r2[1]) >> 14)
    ranges["K1R2"] = interval_product(word, r2)
    ranges["K2R4"] = interval_product(word, ranges["R4"])
    ranges["L"] = ((1 << 14) + (ranges["K1R2"][0] >> 14) + (ranges["K2R4"][0] >> 14),
                   (1 << 14) + (ranges["K1R2"][1] >> 14) + (ranges["K2R4"][1] >> 14))
    ranges["XNL"] = interval_product(word, ranges["L"])
    ranges["XD"] = shifted(ranges["XNL"], 14)
    ranges["FXD"] = interval_product(unsigned_word, ranges["XD"])
    product_range = shifted(ranges["FXD"], 14)
    ranges["U"] = (product_range[0] + word[0], product_range[1] + word[1])
    ranges["PIXEL"] = shifted((ranges["U"][0] + 32, ranges["U"][1] + 32), 6)
    return ranges


WIDTH_NAMES = {
    "RP": "R[i][j] * P[j]",
    "C": "C",
    "D": "D",
    "S": "S",
    "A": "A",
    "Q": "Q (X, Y, Z)",
    "M": "M",
    "Y0": "Y0",
    "MY0": "M * Y0",
    "T": "T",
    "NEWTON": "(1 << 17) - T",
    "Y0N": "Y0 * ((1 << 17) - T)",
    "Y1": "Y1",
    "XY1": "X * Y1, Y * Y1",
    "XN": "XN, YN",
    "R2": "R2",
    "R4": "R4",
    "K1R2": "K1 * R2",
    "K2R4": "K2 * R4",
    "L": "L",
    "XNL": "XN * L, YN * L",
    "XD": "XD, YD",
    "FXD": "FX * XD, FY * YD",
    "U": "U, V",
    "PIXEL": "u, v",
}


def command_widths(arguments):
    ranges = worst_case()
    failed = []
    print(f"{'quantity':24s} {'worst case':>34s} {'needs':>10s} {'hardware':>10s}")
    for name, label in WIDTH_NAMES.items():
        bits, signed = bits_needed(ranges[name])
        hardware_bits, hardware_signed = WIDTH[name]
        try:
            fit(name, ranges[name][0])
            fit(name, ranges[name][1])
        except WidthError:
            failed.append(name)
        kind = "s" if signed else "u"
        hardware_kind = "s" if hardware_signed else "u"
        interval = f"{ranges[name][0]} .. {ranges[name][1]}"
        print(f"{label:24s} {interval:>34s} {bits:>9d}{kind} {hardware_bits:>9d}{hardware_kind}")
    if failed:
        print(f"widths FAILED: {', '.join(failed)} exceed the hardware width")
        sys.exit(1)


# command line

def command_rate(arguments):
    registers, poses, segments, pixels = CASES["workload_a"]()
    effective = effective_registers(registers)
    _, frame = score_frame(effective, pixels, poses, segments)
    lanes_list = [arguments.lanes] if arguments.lanes else [2, 3]
    hashes = [arguments.hash] if arguments.hash is not None else range(5)
    print("lanes hash  ideal  rate  bench  conflict  budget  off-tile")
    for lanes in lanes_list:
        for hash_number in hashes:
            result = rate_estimate(frame, len(segments), lanes, hash_number)
            print(f"{lanes:5d}   H{hash_number}  {result['rate_ideal']:.3f} {result['rate']:.3f} "
                  f"{result['rate_bench']:.3f}  {100 * result['conflict_rate']:6.2f}%  "
                  f"{100 * result['budget']:5.1f}%  {100 * result['off_tile']:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    rate = commands.add_parser("rate", help="sustained samples per cycle of the workload frame")
    rate.add_argument("--lanes", type=int, choices=(1, 2, 3))
    rate.add_argument("--hash", type=lambda text: int(text.lstrip("Hh")), choices=range(5))
    commands.add_parser("cases", help="write every case into tests/cases")
    check = commands.add_parser("check", help="recompute every case from its files")
    check.add_argument("names", nargs="*", help="case names, all by default")
    commands.add_parser("widths", help="worst-case width of every intermediate")
    arguments = parser.parse_args()
    handlers = {"rate": command_rate, "cases": command_cases, "check": command_check,
                "widths": command_widths}
    handlers[arguments.command](arguments)


if __name__ == "__main__":
    main()
