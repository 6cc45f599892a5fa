#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-test of the reference model on hand cases
# =============================================================================

import sys
import traceback

import numpy

import ste_model as model


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

def test_fit_positive_denominator():
    # N = 40, D = 80, q = floor(640 / 80) = 8
    assert model.fit_axis(100, 40, 60, 2) == (72, 0)
    assert model.fit_axis(60, 40, 100, 2) == (56, 0)

    # N = 50, D = 30, q = floor(800 / 30) = 26
    assert model.fit_axis(50, 10, 0, -4) == (-102, 0)

    # |N| = 2D takes the limit of one voxel
    assert model.fit_axis(20, 5, 0, 0) == (32, 0)
    assert model.fit_axis(0, 8, 20, 6) == (160, 0)


def test_fit_zero_denominator():
    # linear samples, lowest at +1
    assert model.fit_axis(40, 20, 0, -2) == (-32, 1)
    assert model.fit_axis(1000, 1300, 1600, 4) == (96, 1)

    # all equal, the first sample wins
    assert model.fit_axis(7, 7, 7, 2) == (32, 1)


def test_fit_negative_denominator():
    # D = -40, equal outer samples, the first one wins
    assert model.fit_axis(30, 50, 30, 4) == (96, 1)
    assert model.fit_axis(31, 50, 30, 4) == (160, 1)


def test_divider_matches_floor():
    for denominator in range(1, 300):
        for numerator in range(0, 2 * denominator):
            assert model.restoring_divide(numerator, denominator) == (16 * numerator) // denominator


# -----------------------------------------------------------------------------
# Block centre and saturation
# -----------------------------------------------------------------------------

def test_block_centre():
    # range, step 8, half width 16, size 64
    assert model.block_centre(0, 64, 8, 16) == 16
    assert model.block_centre(2045, 64, 8, 16) == 48
    assert model.block_centre(893, 64, 8, 16) == 24
    assert model.block_centre(896, 64, 8, 16) == 32

    # azimuth, step 2, half width 16, size 64
    assert model.block_centre(991, 64, 2, 16) == 30
    assert model.block_centre(992, 64, 2, 16) == 32

    # elevation, step 2, half width 8, size 32
    assert model.block_centre(0, 32, 2, 8) == 8
    assert model.block_centre(1021, 32, 2, 8) == 24


def test_saturation():
    assert model.saturate(-1, 64) == (0, 1)
    assert model.saturate(0, 64) == (0, 0)
    assert model.saturate(2047, 64) == (2047, 0)
    assert model.saturate(2048, 64) == (2047, 1)


# -----------------------------------------------------------------------------
# Search order and ties
# -----------------------------------------------------------------------------

def search_on(landscape):
    original = model.sad
    model.sad = lambda kernel, region, point: landscape(point)
    try:
        return model.search(numpy.zeros(model.KERNEL_SIZE), numpy.zeros(model.REGION_SIZE))
    finally:
        model.sad = original


def test_tie_rules():
    # every sum equal: the first coarse point stays best
    found = search_on(lambda point: 5)
    assert found.coarse == (-6, -6, -2)
    assert found.best == (-6, -6, -2)

    # equal coarse minima: azimuth is the outer loop, so (2, 0, 0) comes first
    found = search_on(lambda point: 0 if point[:2] in ((2, 0), (0, 2)) and point[2] == 0 else 9)
    assert found.coarse == (2, 0, 0)

    # equal refinement minima: range is the inner loop, so (3, 0, 0) comes first
    found = search_on(lambda point: 1 if point in ((3, 0, 0), (2, 1, 0)) else (4 if point == (2, 0, 0) else 9))
    assert found.coarse == (2, 0, 0)
    assert found.best == (3, 0, 0)

    # a refinement sum equal to the coarse best does not replace it
    found = search_on(lambda point: 4 if point in ((2, 0, 0), (3, 0, 0)) else 9)
    assert found.best == (2, 0, 0)


def test_uniform_texture():
    kernel = numpy.full(model.KERNEL_SIZE, 9)
    region = numpy.full(model.REGION_SIZE, 9)
    seed = model.make_entry((32 * 20, 32 * 20, 32 * 10))
    result = model.track(seed, (64, 64, 32), kernel, region)
    assert result.displacement == (-224, -224, -96)
    assert result.flat == (1, 1, 1)
    assert model.position_of(result.entry) == (32 * 13, 32 * 13, 32 * 7)


# -----------------------------------------------------------------------------
# Layout and entries
# -----------------------------------------------------------------------------

def test_beat_layout():
    brick = numpy.zeros((8, 2, 2), dtype=numpy.uint8)
    brick[3, 1, 1] = 0xA5
    assert model.brick_to_beat(brick) == 0xA5 << 216

    volume = numpy.zeros((16, 4, 4), dtype=numpy.uint8)
    volume[9, 3, 2] = 0x3C
    beats = model.volume_beats(volume)
    assert len(beats) == 8
    assert beats[7] == 0x3C << 72
    assert sum(1 for beat in beats if beat) == 1


def test_load_requests():
    seed = model.make_entry((32 * 32, 32 * 32, 32 * 16))
    requests = model.load_requests(seed, (64, 64, 32), 1000, 50000)
    assert len(requests) == 160
    assert requests[0] == model.Request(1000 + 1635, 2, 1, 0)
    assert requests[1] == model.Request(1000 + 1635 + 256, 2, 1, 0)
    assert requests[32] == model.Request(50000 + 1090, 4, 0, 0)
    assert requests[159] == model.Request(50000 + 3002, 4, 0, 1)
    assert sum(request.last for request in requests) == 1


def test_entries():
    entry = model.make_entry((1, 2, 3), lost=1, read_error=1, flat=(1, 0, 1), edge=(0, 1, 0), best_sum=0x7FFFF)
    assert entry == 0xFF57_0003_0002_0001
    assert model.seed_dispatched(model.make_entry((2047, 0, 0)), (64, 64, 32))
    assert not model.seed_dispatched(model.make_entry((2048, 0, 0)), (64, 64, 32))
    assert not model.seed_dispatched(model.make_entry((0, 0, 0), lost=1), (64, 64, 32))
    assert model.table_word(0, 5, 7) == (7 << 64) | 5
    assert model.table_word(1, 5, 7) == (5 << 64) | 7


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except AssertionError:
            traceback.print_exc()
            print("model self-test FAILED in {}".format(test.__name__))
            return 1
    print("model self-test passed ({} tests)".format(len(tests)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
