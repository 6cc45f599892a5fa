# =============================================================================
# ste_model.py : bit-exact reference model of the tracking domain
# =============================================================================

from typing import NamedTuple

import numpy


# Entry layout
POSITION_MASK = 0xFFFF
SEED_MASK = (1 << 48) - 1
LOST_BIT = 48
READ_ERROR_BIT = 49
FLAT_BIT = 50
EDGE_BIT = 53
SUM_BIT = 56
SUM_SHIFT = 11

# Geometry per axis, in the order range, azimuth, elevation
BRICK = (8, 2, 2)
HALF_WIDTH = (16, 16, 8)
KERNEL_SIZE = (16, 16, 8)
REGION_SIZE = (32, 32, 16)
KERNEL_ORIGIN = (8, 8, 4)

# Memory
ADDRESS_MASK = (1 << 27) - 1
BEAT_BYTES = 32
KERNEL_BEATS = 64
REGION_BEATS = 512
LOAD_BEATS = KERNEL_BEATS + REGION_BEATS

# Search
COARSE_RANGE = (-6, -4, -2, 0, 2, 4, 6)
COARSE_ELEVATION = (-2, 0, 2)
REFINE_STEPS = (-1, 0, 1)
FIT_LIMIT = 32


class Request(NamedTuple):
    address: int
    beats: int
    kernel: int
    last: int


class Search(NamedTuple):
    coarse: tuple
    coarse_sum: int
    best: tuple
    best_sum: int
    sums: dict


class Track(NamedTuple):
    entry: int
    centre: tuple
    search: Search
    samples: tuple
    displacement: tuple
    flat: tuple
    edge: tuple


# -----------------------------------------------------------------------------
# Entries
# -----------------------------------------------------------------------------

def position_of(entry):
    return tuple((entry >> (16 * axis)) & POSITION_MASK for axis in range(3))


def make_entry(position, lost=0, read_error=0, flat=(0, 0, 0), edge=(0, 0, 0), best_sum=0):
    entry = 0
    for axis in range(3):
        entry |= (position[axis] & POSITION_MASK) << (16 * axis)
        entry |= (flat[axis] & 1) << (FLAT_BIT + axis)
        entry |= (edge[axis] & 1) << (EDGE_BIT + axis)
    entry |= (lost & 1) << LOST_BIT
    entry |= (read_error & 1) << READ_ERROR_BIT
    entry |= ((best_sum >> SUM_SHIFT) & 0xFF) << SUM_BIT
    return entry


def seed_dispatched(seed, sizes):
    if (seed >> LOST_BIT) & 1:
        return False
    position = position_of(seed)
    return all(position[axis] < 32 * sizes[axis] for axis in range(3))


def lost_entry(seed):
    return seed | (1 << LOST_BIT)


# -----------------------------------------------------------------------------
# Block centre and load
# -----------------------------------------------------------------------------

def block_centre(position, size, step, half_width):
    centre = step * ((position + 16 * step) // (32 * step))
    return min(max(centre, half_width), size - half_width)


def block_centres(seed, sizes):
    position = position_of(seed)
    return tuple(
        block_centre(position[axis], sizes[axis], BRICK[axis], HALF_WIDTH[axis])
        for axis in range(3)
    )


def beat_address(base, brick, sizes):
    range_brick, azimuth_brick, elevation_brick = brick
    row = elevation_brick * (sizes[1] // 2) + azimuth_brick
    return (base + row * (sizes[0] // 8) + range_brick) & ADDRESS_MASK


def kernel_order():
    return [
        (range_brick, azimuth_brick, elevation_brick)
        for azimuth_brick in range(8)
        for elevation_brick in range(4)
        for range_brick in range(2)
    ]


def region_order():
    return [
        (range_brick, azimuth_brick, elevation_brick)
        for elevation_brick in range(8)
        for azimuth_brick in range(16)
        for range_brick in range(4)
    ]


def load_requests(seed, sizes, previous_base, current_base):
    centre = block_centres(seed, sizes)
    kernel_start = [(centre[axis] - HALF_WIDTH[axis] // 2) // BRICK[axis] for axis in range(3)]
    region_start = [(centre[axis] - HALF_WIDTH[axis]) // BRICK[axis] for axis in range(3)]
    requests = []

    for azimuth_brick in range(8):
        for elevation_brick in range(4):
            brick = (kernel_start[0], kernel_start[1] + azimuth_brick, kernel_start[2] + elevation_brick)
            requests.append(Request(beat_address(previous_base, brick, sizes), 2, 1, 0))

    for elevation_brick in range(8):
        for azimuth_brick in range(16):
            brick = (region_start[0], region_start[1] + azimuth_brick, region_start[2] + elevation_brick)
            last = int(elevation_brick == 7 and azimuth_brick == 15)
            requests.append(Request(beat_address(current_base, brick, sizes), 4, 0, last))

    return requests


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def brick_to_beat(brick):
    data = numpy.ascontiguousarray(numpy.asarray(brick, dtype=numpy.uint8).transpose(2, 1, 0))
    return int.from_bytes(data.tobytes(), "little")


def beat_to_brick(beat):
    data = numpy.frombuffer(beat.to_bytes(BEAT_BYTES, "little"), dtype=numpy.uint8)
    return data.reshape(2, 2, 8).transpose(2, 1, 0)


def volume_beats(volume):
    size_r, size_a, size_e = volume.shape
    blocks = numpy.asarray(volume, dtype=numpy.uint8).reshape(size_r // 8, 8, size_a // 2, 2, size_e // 2, 2)
    rows = numpy.ascontiguousarray(blocks.transpose(4, 2, 0, 5, 3, 1)).reshape(-1, BEAT_BYTES)
    return [int.from_bytes(row.tobytes(), "little") for row in rows]


def pack_load(kernel, region):
    beats = []
    for range_brick, azimuth_brick, elevation_brick in kernel_order():
        r = 8 * range_brick
        a = 2 * azimuth_brick
        e = 2 * elevation_brick
        beats.append(brick_to_beat(kernel[r:r + 8, a:a + 2, e:e + 2]))
    for range_brick, azimuth_brick, elevation_brick in region_order():
        r = 8 * range_brick
        a = 2 * azimuth_brick
        e = 2 * elevation_brick
        beats.append(brick_to_beat(region[r:r + 8, a:a + 2, e:e + 2]))
    return beats


def unpack_load(beats):
    kernel = numpy.zeros(KERNEL_SIZE, dtype=numpy.int32)
    region = numpy.zeros(REGION_SIZE, dtype=numpy.int32)
    for index, (range_brick, azimuth_brick, elevation_brick) in enumerate(kernel_order()):
        r = 8 * range_brick
        a = 2 * azimuth_brick
        e = 2 * elevation_brick
        kernel[r:r + 8, a:a + 2, e:e + 2] = beat_to_brick(beats[index])
    for index, (range_brick, azimuth_brick, elevation_brick) in enumerate(region_order()):
        r = 8 * range_brick
        a = 2 * azimuth_brick
        e = 2 * elevation_brick
        region[r:r + 8, a:a + 2, e:e + 2] = beat_to_brick(beats[KERNEL_BEATS + index])
    return kernel, region


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def sad(kernel, region, offset):
    r = KERNEL_ORIGIN[0] + offset[0]
    a = KERNEL_ORIGIN[1] + offset[1]
    e = KERNEL_ORIGIN[2] + offset[2]
    window = region[r:r + KERNEL_SIZE[0], a:a + KERNEL_SIZE[1], e:e + KERNEL_SIZE[2]]
    return int(numpy.abs(kernel - window).sum())


def search(kernel, region):
    kernel = numpy.asarray(kernel, dtype=numpy.int32)
    region = numpy.asarray(region, dtype=numpy.int32)
    sums = {}
    best = None
    best_sum = None

    # coarse grid
    for de in COARSE_ELEVATION:
        for da in COARSE_RANGE:
            for dr in COARSE_RANGE:
                point = (dr, da, de)
                sums[point] = sad(kernel, region, point)
                if best is None or sums[point] < best_sum:
                    best = point
                    best_sum = sums[point]

    coarse = best
    coarse_sum = best_sum

    # refinement cube
    for k in REFINE_STEPS:
        for j in REFINE_STEPS:
            for i in REFINE_STEPS:
                if (i, j, k) == (0, 0, 0):
                    continue
                point = (coarse[0] + i, coarse[1] + j, coarse[2] + k)
                sums[point] = sad(kernel, region, point)
                if sums[point] < best_sum:
                    best = point
                    best_sum = sums[point]

    return Search(coarse, coarse_sum, best, best_sum, sums)


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

def restoring_divide(numerator, denominator):
    # Five quotient bits of 16 * numerator / denominator, valid for numerator < 2 * denominator
    remainder = numerator
    quotient = 0
    for _ in range(5):
        quotient = 2 * quotient
        if remainder >= denominator:
            quotient += 1
            remainder -= denominator
        remainder = 2 * remainder
    return quotient


def fit_axis(minus, centre, plus, coarse):
    numerator = minus - plus
    denominator = minus - 2 * centre + plus

    if denominator > 0:
        magnitude = abs(numerator)
        if magnitude < 2 * denominator:
            quotient = restoring_divide(magnitude, denominator)
        else:
            quotient = FIT_LIMIT
        fraction = -quotient if numerator < 0 else quotient
        return 32 * coarse + fraction, 0

    # flat or concave profile: lowest sample, first one on a tie
    lowest = -1
    lowest_sum = minus
    if centre < lowest_sum:
        lowest = 0
        lowest_sum = centre
    if plus < lowest_sum:
        lowest = 1
    return 32 * (coarse + lowest), 1


def saturate(value, size):
    limit = 32 * size - 1
    if value < 0:
        return 0, 1
    if value > limit:
        return limit, 1
    return value, 0


# -----------------------------------------------------------------------------
# Node and volume
# -----------------------------------------------------------------------------

def track(seed, sizes, kernel, region, read_error=0):
    found = search(kernel, region)
    position = position_of(seed)
    samples = []
    displacement = []
    flat = []
    new_position = []
    edge = []

    for axis in range(3):
        line = []
        for step in REFINE_STEPS:
            point = list(found.best)
            point[axis] = found.coarse[axis] + step
            line.append(found.sums[tuple(point)])
        axis_displacement, axis_flat = fit_axis(line[0], line[1], line[2], found.coarse[axis])
        axis_position, axis_edge = saturate(position[axis] + axis_displacement, sizes[axis])
        samples.append(tuple(line))
        displacement.append(axis_displacement)
        flat.append(axis_flat)
        new_position.append(axis_position)
        edge.append(axis_edge)

    entry = make_entry(new_position, 0, read_error, flat, edge, found.best_sum)
    return Track(entry, block_centres(seed, sizes), found, tuple(samples),
                 tuple(displacement), tuple(flat), tuple(edge))


def load_beats(memory, requests):
    beats = []
    for request in requests:
        for beat in range(request.beats):
            beats.append(memory[(request.address + beat) & ADDRESS_MASK])
    return beats


def run_volume(seeds, sizes, memory, previous_base, current_base):
    results = []
    for seed in seeds:
        if not seed_dispatched(seed, sizes):
            results.append(lost_entry(seed))
            continue
        requests = load_requests(seed, sizes, previous_base, current_base)
        kernel, region = unpack_load(load_beats(memory, requests))
        results.append(track(seed & SEED_MASK, sizes, kernel, region).entry)
    return results


def table_word(parity, seed, result):
    if parity == 0:
        return (result << 64) | seed
    return (seed << 64) | result


def seed_beats(seeds):
    beats = []
    for first in range(0, len(seeds), 4):
        beat = 0
        for lane, seed in enumerate(seeds[first:first + 4]):
            beat |= seed << (64 * lane)
        beats.append(beat)
    return beats
