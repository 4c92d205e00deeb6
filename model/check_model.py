#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py : hand-computed checks of the reference model
# ---------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy as np  # noqa: E402

import sce_model as model  # noqa: E402

FLAT = 'config {frames} 2 20 0 100\ntiming 99 0 0 0 0\nsky 100 0 0\nnoise 0 0\n'
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def flat_scene(objects, frames=1):
    return model.parse_scene(FLAT.format(frames=frames) + objects)


def only_list(scene):
    results = model.run_scene(scene)
    assert len(results) == 1
    return results[0]


def expect(name, seen, wanted):
    if seen != wanted:
        raise AssertionError(f'{name}: got {seen}, expected {wanted}')


# ---------------------------------------------------------------------------
# Rendering
# ---------------------------------------------------------------------------
@check
def noise_hash_steps():
    def reference(x, y, frame, seed):
        mask = 0xFFFFFFFF
        h = ((x * 0x9E3779B1) & mask) ^ ((y * 0x85EBCA77) & mask) ^ ((frame * 0xC2B2AE3D) & mask) ^ seed
        h ^= h >> 15
        h = (h * 0x2C1B3C6D) & mask
        h ^= h >> 12
        h = (h * 0x297A2D39) & mask
        h ^= h >> 15
        return h

    for x, y, frame, seed in ((0, 0, 0, 0), (1, 2, 3, 4), (4095, 4095, 7, 0xFFFFFFFF), (1234, 77, 1, 99)):
        seen = int(model.noise_hash(np.array([x]), np.array([y]), frame, seed)[0])
        expect(f'hash({x},{y},{frame},{seed})', seen, reference(x, y, frame, seed))


@check
def spot_and_clip():
    scene = flat_scene('spot 0 2000 100 1000 2\ndot 0 10 10 5000\n')
    pixels = model.render_frame(scene, 0)
    expect('spot sum above sky', int(pixels[98:103, 1998:2003].sum()) - 25 * 100, 1000 + 4 * 500 + 8 * 250)
    expect('spot edge', int(pixels[100, 2002]), 100 + 250)
    expect('clipped pixel', int(pixels[10, 10]), 4095)


# ---------------------------------------------------------------------------
# Threshold, histogram and median
# ---------------------------------------------------------------------------
@check
def threshold_edge():
    pixels = np.array([[120, 121]])
    foreground, weight = model.threshold(pixels, np.array([[100, 100]]), 20)
    expect('pixel = bg + offset', bool(foreground[0, 0]), False)
    expect('pixel = bg + offset + 1', bool(foreground[0, 1]), True)
    expect('weight', int(weight[0, 1]), 21)


@check
def bin_clamp():
    background = np.zeros(7, dtype=np.int64)
    pixels = np.array([-1, -128, -129, 127, 128, 0, 3])
    seen = model.histogram_bin(pixels, background, 2).tolist()
    expect('bins at shift 2', seen, [31, 0, 0, 63, 63, 32, 32])


@check
def median_rule():
    counts = np.zeros(64, dtype=np.int64)
    counts[32] = 8191
    counts[42] = 8193
    expect('median past the half count', model.median_from_counts(counts, 100, 0), 110)
    counts[32], counts[42] = 8192, 8192
    expect('median at the half count', model.median_from_counts(counts, 100, 0), 100)
    counts[:] = 0
    counts[34] = 16384
    expect('median at shift 2', model.median_from_counts(counts, 100, 2), 100 + 2 * 4 + 2)
    counts[:] = 0
    counts[0] = 16384
    expect('median clamped at 0', model.median_from_counts(counts, 10, 3), 0)
    counts[:] = 0
    counts[63] = 16384
    expect('median clamped at 4095', model.median_from_counts(counts, 4090, 3), 4095)


@check
def median_by_hand():
    # 8193 pixels of tile (0, 0) at 110 and 8191 at 100
    scene = flat_scene('rect -1 0 0 127 63 10\ndot -1 0 64 10\n', frames=2)
    results = model.run_scene(scene)
    medians = {(row, column): value for row, column, value in results[0].medians}
    expect('tile (0,0)', medians[(0, 0)], 110)
    expect('tile (0,1)', medians[(0, 1)], 100)
    expect('tiles written per frame', len(results[0].medians), 2 * 32)
    # frame 1 is thresholded against 110 in tile (0, 0)
    medians = {(row, column): value for row, column, value in results[1].medians}
    expect('tile (0,0) after frame 1', medians[(0, 0)], 110)


# ---------------------------------------------------------------------------
# Regions and records
# ---------------------------------------------------------------------------
@check
def single_pixel():
    result = only_list(flat_scene('dot 0 2000 100 500\n'))
    expect('single pixel', result.stars, [(500, 100 * 1024, 2000 * 1024)])


@check
def two_stripe_region():
    # I = 800 + 300, Ix = 100 * 2 * (1022 + 1023 + 1024 + 1025) + 300 * 1026, Iy = 100 * 4 * 101 + 300 * 51
    result = only_list(flat_scene('rect 0 1022 50 1025 51 100\ndot 0 1026 51 300\n'))
    expect('two-stripe region', result.stars, [(1100, 51851, 1048762)])


@check
def eight_connected():
    result = only_list(flat_scene('dot 0 10 10 100\ndot 0 11 11 200\ndot 0 13 11 300\ndot 0 3071 20 50\n'
                                  'dot 0 3072 21 60\n'))
    expect('regions', [star[0] for star in result.stars], [300, 300, 110])


@check
def flux_saturation():
    result = only_list(flat_scene('rect 0 100 10 199 19 2000\n'))
    expect('saturated record', result.stars, [(2**20 - 1, 14848, 153088)])


@check
def list_cut_with_ties():
    records = [(1000 + index, 0, index) for index in range(200)] + [(700, 1, index) for index in range(100)]
    listed, count, dropped = model.star_list(records)
    expect('count', count, 256)
    expect('dropped', dropped, 44)
    expect('candidates listed', len(listed), 300)
    expect('head', [record[0] for record in listed[:3]], [1199, 1198, 1197])
    expect('tail flux', {record[0] for record in listed[200:]}, {700})


@check
def list_cut_without_ties():
    records = [(1000 + index, 0, index) for index in range(300)]
    listed, count, dropped = model.star_list(records)
    expect('listed', (len(listed), count, dropped, listed[-1][0]), (256, 256, 44, 1044))


@check
def empty_frame():
    result = only_list(flat_scene(''))
    expect('empty list', (result.valid, result.count, result.stars), (True, 0, []))


@check
def sum_widths():
    # a stripe and then the whole frame at the largest weight, 4096 lines
    weight = np.zeros((4096, model.IMAGE_COLUMNS), dtype=np.int64)
    weight[:, 1024:2048] = 4095
    (sum_i, sum_ix, sum_iy), = model.find_regions(weight > 0, weight)
    expect('stripe I', sum_i, 4095 * 1024 * 4096)
    expect('stripe Ix', sum_ix, 4095 * 4096 * sum(range(1024, 2048)))
    expect('stripe Iy', sum_iy, 4095 * 1024 * sum(range(4096)))
    expect('stripe fits 34 bits', sum_i < 2**34, True)

    weight[:] = 4095
    (sum_i, sum_ix, sum_iy), = model.find_regions(weight > 0, weight)
    expect('frame I', sum_i, 4095 * 4096 * 4096)
    expect('frame fits 36/47/47 bits', (sum_i < 2**36, sum_ix < 2**47, sum_iy < 2**47), (True, True, True))

    # a weight of 4096 cannot occur and must break the 34-bit partition bound
    weight[:] = 0
    weight[:, 0:1024] = 4096
    try:
        model.find_regions(weight > 0, weight)
    except AssertionError:
        return
    raise AssertionError('sum width bound not enforced')


# ---------------------------------------------------------------------------
# Partition records
# ---------------------------------------------------------------------------
@check
def seam_records():
    # the two-stripe region above: contact run from line 50, a SEAM record in each stripe
    result = only_list(flat_scene('rect 0 1022 50 1025 51 100\ndot 0 1026 51 300\n'))
    left, right = result.lanes[0], result.lanes[1]
    expect('stripe 0', (left.closures, left.seams, left.keys), ([], [(400, 409000, 20200, -1, 50)], ([], [50])))
    expect('stripe 1', (right.closures, right.seams, right.keys), ([], [(700, 800, 35500, 50, -1)], ([50], [])))
    expect('stripes 2 and 3', [result.lanes[k].closures + result.lanes[k].seams for k in (2, 3)], [[], []])


@check
def merged_keys():
    # A touches the seam on line 10 and B on lines 14 to 16, against a bar x 1024 on lines
    # 10 to 16, so seam 0 has contact runs from lines 10 and 14. A and B join on line 18,
    # away from the seam, and the class keeps the newer key 14.
    pixels = [(1023, 10), (1022, 11), (1021, 12)] + [(1020, y) for y in range(13, 19)]
    pixels += [(1023, y) for y in range(14, 18)] + [(x, 18) for x in range(1021, 1024)]
    objects = ''.join(f'dot 0 {x} {y} 100\n' for x, y in pixels) + 'rect 0 1024 10 1024 16 100\n'
    result = only_list(flat_scene(objects))
    sums = (100 * len(pixels), sum(100 * x for x, y in pixels), sum(100 * y for x, y in pixels))
    left, right = result.lanes[0], result.lanes[1]
    expect('stripe 0 keys', (left.keys, left.groups), (([], [10, 14]), ([], [[10, 14]])))
    expect('stripe 0 record', left.seams, [sums + (-1, 14)])
    expect('stripe 1 keys', (right.keys, right.groups), (([10, 14], []), ([[10, 14]], [])))
    expect('stripe 1 record', right.seams, [(700, 0, 700 * 13, 14, -1)])


@check
def frame_maximum_among_closures():
    # classes without keys are listed with their stripe-local x
    result = only_list(flat_scene('dot 0 2050 7 300\ndot 0 2900 9 500\n'))
    expect('stripe 2', result.lanes[2].closures, [(300, 300 * 2, 300 * 7), (500, 500 * 852, 500 * 9)])


# ---------------------------------------------------------------------------
# Frame sequence
# ---------------------------------------------------------------------------
@check
def early_marker():
    # sky 120 against BG_INIT 100: tile row 0 of frame 0 completes and writes 120, row 1 keeps 100
    scene = model.parse_scene('config 3 2 30 0 100\ntiming 99 0 0 0 0\nsky 120 0 0\nnoise 0 0\n'
                              'event 0 early 130\ndot -1 500 50 500\ndot -1 500 200 500\n')
    results = model.run_scene(scene)
    expect('lists', [(result.frame, result.valid) for result in results], [(0, False), (2, True)])
    expect('medians of frame 0', {value for row, column, value in results[0].medians if row == 0}, {120})
    expect('rows of frame 0', {row for row, column, value in results[0].medians}, {0})
    expect('frame 2', results[1].stars, [(520, 200 * 1024, 500 * 1024), (500, 50 * 1024, 500 * 1024)])


@check
def short_line():
    # stripe 1 stops at line 140 of frame 0: its row 0 median is written, its row 1 median is not
    scene = model.parse_scene('config 2 2 30 0 100\ntiming 99 0 0 0 0\nsky 120 0 0\nnoise 0 0\n'
                              'event 0 short 140 1 1000\n')
    results = model.run_scene(scene)
    expect('valid', [result.valid for result in results], [False, True])
    written = {(row, column) for row, column, value in results[0].medians}
    expect('row 1 of stripe 1', any((1, column) in written for column in range(8, 16)), False)
    expect('row 1 of stripe 0', all((1, column) in written for column in range(8)), True)
    expect('row 0 count', sum(1 for row, column in written if row == 0), 32)


@check
def alignment():
    scene = model.parse_scene(FLAT.format(frames=2) + 'event 0 skew 0 0 33 0\nevent 1 skew 32 0 0 0\n')
    expect('valid', [result.valid for result in model.run_scene(scene)], [False, True])


@check
def overflow_of_next_frame():
    # frame 1 asks for 200 labels on its line 0, while the partition still flushes frame 0
    objects = 'dot 0 2000 100 500\n' + ''.join(f'dot 1 {1036 + 5 * index} 0 300\n' for index in range(200))
    results = model.run_scene(flat_scene(objects, frames=2))
    expect('lists', [(result.frame, result.valid, result.overflow) for result in results],
           [(0, True, []), (1, False, [1])])
    expect('frame 0', results[0].stars, [(500, 100 * 1024, 2000 * 1024)])


def main():
    failures = 0
    for function in CHECKS:
        try:
            function()
            print(f'PASS {function.__name__}')
        except AssertionError as error:
            failures += 1
            print(f'FAIL {function.__name__}: {error}')
    print(f'{len(CHECKS) - failures} passed, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
