#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sce_model.py : bit-exact reference model of the centroid engine
# ---------------------------------------------------------------------------
import argparse
import os
import sys
from dataclasses import dataclass, field

os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
os.environ.setdefault('OMP_NUM_THREADS', '1')

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------
IMAGE_COLUMNS = 4096
STRIPES = 4
STRIPE_COLUMNS = 1024
TILE_SIZE = 128
TILE_COLUMNS = IMAGE_COLUMNS // TILE_SIZE
MAX_TILE_ROWS = 32
PIXEL_MAX = 4095

HIST_BINS = 64
HIST_CENTRE = 32
HIST_HALF_COUNT = TILE_SIZE * TILE_SIZE // 2

FLUX_MAX = (1 << 20) - 1
FRACTION_BITS = 10
STAR_LIST_SIZE = 256
ALIGN_WINDOW = 32
LIVE_LABELS = 128

# Partition bench pace of closure records, and the ring room below which the
# gathering is taken to keep up with the closing classes
BENCH_RECORD_CYCLES = 100
RING_RECORDS = 256 - LIVE_LABELS
RING_MARGIN = 32
GATHER_CYCLES = 8

# Largest sums a partition class and a top-level union may hold
PARTITION_SUM_BITS = (34, 43, 45)
UNION_SUM_BITS = (36, 47, 47)

MASK32 = np.uint32(0xFFFFFFFF)


# ---------------------------------------------------------------------------
# Scene description
# ---------------------------------------------------------------------------
@dataclass
class Scene:
    frames: int = 1
    rows: int = 2
    offset: int = 16
    bin_shift: int = 0
    bg_init: int = 0
    blank: int = 99
    skew: tuple = (0, 0, 0, 0)
    sky: tuple = (0, 0, 0)
    noise: tuple = (0, 0)
    objects: list = field(default_factory=list)
    early: dict = field(default_factory=dict)
    short: dict = field(default_factory=dict)
    frame_skew: dict = field(default_factory=dict)
    gap: dict = field(default_factory=dict)

    @property
    def lines(self):
        return TILE_SIZE * self.rows


def parse_scene(text):
    scene = Scene()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split('#', 1)[0].split()
        if not line:
            continue
        word = line[0]
        if word == 'event':
            frame, kind = int(line[1]), line[2]
            arguments = [int(item) for item in line[3:]]
            if kind == 'early':
                scene.early[frame] = arguments[0]
            elif kind == 'short':
                scene.short.setdefault(frame, []).append(tuple(arguments))
            elif kind == 'skew':
                scene.frame_skew[frame] = tuple(arguments)
            elif kind == 'gap':
                scene.gap[frame] = arguments[0]
            else:
                raise ValueError(f'line {number}: unknown event {kind}')
            continue

        values = [int(item) for item in line[1:]]
        if word == 'config':
            scene.frames, scene.rows, scene.offset, scene.bin_shift, scene.bg_init = values
        elif word == 'timing':
            scene.blank = values[0]
            scene.skew = tuple(values[1:5])
        elif word == 'sky':
            scene.sky = tuple(values)
        elif word == 'noise':
            scene.noise = tuple(values)
        elif word in ('spot', 'rect', 'dot'):
            scene.objects.append((word, *values))
        else:
            raise ValueError(f'line {number}: unknown directive {word}')
    check_scene(scene)
    return scene


def check_scene(scene):
    assert 2 <= scene.rows <= MAX_TILE_ROWS
    assert 0 <= scene.bin_shift <= 7
    assert 0 <= scene.offset <= PIXEL_MAX and 0 <= scene.bg_init <= PIXEL_MAX
    assert scene.blank >= 64
    for frame, line in scene.early.items():
        assert 0 < line < scene.lines, 'an early marker must replace a line after line 0'
    for events in scene.short.values():
        for line, stripe, count in events:
            assert 0 <= line < scene.lines - 1, 'a short line may not be the last line'
            assert count != STRIPE_COLUMNS and 0 <= stripe < STRIPES


# ---------------------------------------------------------------------------
# Rendering
# ---------------------------------------------------------------------------
def noise_hash(x, y, frame, seed):
    with np.errstate(over='ignore'):
        h = (x.astype(np.uint32) * np.uint32(0x9E3779B1)) ^ (y.astype(np.uint32) * np.uint32(0x85EBCA77))
        h ^= np.uint32((frame * 0xC2B2AE3D) & 0xFFFFFFFF)
        h ^= np.uint32(seed & 0xFFFFFFFF)
        h ^= h >> np.uint32(15)
        h *= np.uint32(0x2C1B3C6D)
        h ^= h >> np.uint32(12)
        h *= np.uint32(0x297A2D39)
        h ^= h >> np.uint32(15)
    return h


def spot_kernel(amplitude, radius):
    offsets = np.arange(-radius, radius + 1)
    distance = np.abs(offsets)[:, None] + np.abs(offsets)[None, :]
    kernel = np.where(distance <= radius, amplitude >> np.minimum(distance, 62), 0)
    return kernel.astype(np.int64)


def add_block(image, x0, y0, block):
    lines = image.shape[0]
    height, width = block.shape
    top, left = max(y0, 0), max(x0, 0)
    bottom, right = min(y0 + height, lines), min(x0 + width, IMAGE_COLUMNS)
    if top >= bottom or left >= right:
        return
    image[top:bottom, left:right] += block[top - y0:bottom - y0, left - x0:right - x0]


def render_frame(scene, frame, lines=None):
    """Pixels of one frame as sent by the source, lines x 4096 columns."""
    lines = scene.lines if lines is None else lines
    y = np.arange(lines, dtype=np.int64)[:, None]
    x = np.arange(IMAGE_COLUMNS, dtype=np.int64)[None, :]

    # sky and noise
    level, gradient_x, gradient_y = scene.sky
    image = level + ((gradient_x * x + gradient_y * y) >> 12)
    image = np.broadcast_to(image, (lines, IMAGE_COLUMNS)).astype(np.int64)
    amplitude, seed = scene.noise
    if amplitude > 0:
        image = image + (noise_hash(x, y, frame, seed) % np.uint32(amplitude + 1)).astype(np.int64)

    # objects
    for kind, object_frame, *values in scene.objects:
        if object_frame not in (-1, frame):
            continue
        if kind == 'spot':
            centre_x, centre_y, spot_amplitude, radius = values
            add_block(image, centre_x - radius, centre_y - radius, spot_kernel(spot_amplitude, radius))
        elif kind == 'rect':
            x0, y0, x1, y1, value = values
            add_block(image, x0, y0, np.full((y1 - y0 + 1, x1 - x0 + 1), value, dtype=np.int64))
        elif kind == 'dot':
            dot_x, dot_y, value = values
            add_block(image, dot_x, dot_y, np.array([[value]], dtype=np.int64))

    if image.min() < 0:
        raise ValueError(f'frame {frame}: negative pixel value')
    return np.minimum(image, PIXEL_MAX)


# ---------------------------------------------------------------------------
# Threshold and histogram
# ---------------------------------------------------------------------------
def background_map(table, lines):
    """Per-pixel background from the 32 x 32 tile table."""
    rows = (lines + TILE_SIZE - 1) // TILE_SIZE
    tiles = np.repeat(np.repeat(table[:rows], TILE_SIZE, axis=0), TILE_SIZE, axis=1)
    return tiles[:lines]


def threshold(pixels, background, offset):
    weight = pixels - background
    foreground = pixels > background + offset
    return foreground, np.where(foreground, weight, 0)


def histogram_bin(pixels, background, shift):
    return np.clip(((pixels - background) >> shift) + HIST_CENTRE, 0, HIST_BINS - 1)


def median_from_counts(counts, background, shift):
    """Median in DN from the 64 bin counts of one tile."""
    cumulative = np.cumsum(counts)
    median_bin = int(np.argmax(cumulative >= HIST_HALF_COUNT))
    value = background + ((median_bin - HIST_CENTRE) << shift) + ((1 << shift) >> 1)
    return min(max(value, 0), PIXEL_MAX)


def tile_row_medians(pixels, background, shift, tile_row, tile_columns):
    """Medians of the listed tile columns of one completed tile row."""
    top = tile_row * TILE_SIZE
    block = pixels[top:top + TILE_SIZE]
    block_background = background[top:top + TILE_SIZE]
    bins = histogram_bin(block, block_background, shift)
    column_tile = np.arange(IMAGE_COLUMNS) // TILE_SIZE
    index = (column_tile[None, :] * HIST_BINS + bins).ravel()
    counts = np.bincount(index, minlength=TILE_COLUMNS * HIST_BINS).reshape(TILE_COLUMNS, HIST_BINS)
    medians = {}
    for column in tile_columns:
        tile_background = int(block_background[0, column * TILE_SIZE])
        medians[column] = median_from_counts(counts[column], tile_background, shift)
    return medians


# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
def find_runs(foreground):
    """Foreground runs, split at the stripe seams as the partitions see them."""
    lines = foreground.shape[0]
    padded = np.zeros((lines, STRIPES, STRIPE_COLUMNS + 2), dtype=np.int8)
    padded[:, :, 1:-1] = foreground.reshape(lines, STRIPES, STRIPE_COLUMNS)
    step = np.diff(padded, axis=2)
    run_line, run_stripe, run_start = np.nonzero(step == 1)
    _, _, run_stop = np.nonzero(step == -1)
    offset = run_stripe * STRIPE_COLUMNS
    return run_line, run_start + offset, run_stop + offset - 1


def run_edges(run_line, run_start, run_end):
    """Pairs of runs that touch, 8-connected, on the same or the previous line."""
    pitch = 2 * IMAGE_COLUMNS
    start_key = run_line * pitch + run_start
    end_key = run_line * pitch + run_end

    # previous line: [s1, e1] touches [s2, e2] when s1 <= e2 + 1 and e1 >= s2 - 1
    first = np.searchsorted(end_key, (run_line - 1) * pitch + run_start - 1, side='left')
    last = np.searchsorted(start_key, (run_line - 1) * pitch + run_end + 1, side='right') - 1
    count = np.maximum(last - first + 1, 0)
    lower = np.repeat(first, count) + (np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count))
    upper = np.repeat(np.arange(run_line.size), count)

    # same line across a seam
    adjacent = np.nonzero((run_line[1:] == run_line[:-1]) & (run_start[1:] == run_end[:-1] + 1))[0]
    return np.concatenate([lower, adjacent]), np.concatenate([upper, adjacent + 1])


def union_find(size, first, second):
    parent = list(range(size))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        root_a, root_b = root(a), root(b)
        if root_a != root_b:
            parent[max(root_a, root_b)] = min(root_a, root_b)
    return np.array([root(node) for node in range(size)], dtype=np.int64)


def run_sums(weight, run_line, run_start, run_end):
    """Sums (I, Ix, Iy) of each run from prefix sums along its line, global x."""
    lines = weight.shape[0]
    columns = np.arange(IMAGE_COLUMNS, dtype=np.int64)
    prefix_i = np.zeros((lines, IMAGE_COLUMNS + 1), dtype=np.int64)
    prefix_ix = np.zeros((lines, IMAGE_COLUMNS + 1), dtype=np.int64)
    prefix_i[:, 1:] = np.cumsum(weight, axis=1)
    prefix_ix[:, 1:] = np.cumsum(weight * columns, axis=1)
    run_i = prefix_i[run_line, run_end + 1] - prefix_i[run_line, run_start]
    run_ix = prefix_ix[run_line, run_end + 1] - prefix_ix[run_line, run_start]
    return run_i, run_ix, run_i * run_line


def find_regions(foreground, weight):
    """Sums (I, Ix, Iy) of every 8-connected region, in no particular order."""
    run_line, run_start, run_end = find_runs(foreground)
    if run_line.size == 0:
        return []

    run_i, run_ix, run_iy = run_sums(weight, run_line, run_start, run_end)
    first, second = run_edges(run_line, run_start, run_end)
    roots = union_find(run_line.size, first, second)
    region_ids, region_of_run = np.unique(roots, return_inverse=True)
    regions = len(region_ids)

    # partition sums per region and stripe, with stripe-local x
    run_stripe = run_start // STRIPE_COLUMNS
    slot = region_of_run * STRIPES + run_stripe
    part_i = np.zeros(regions * STRIPES, dtype=np.int64)
    part_ix = np.zeros(regions * STRIPES, dtype=np.int64)
    part_iy = np.zeros(regions * STRIPES, dtype=np.int64)
    np.add.at(part_i, slot, run_i)
    np.add.at(part_ix, slot, run_ix - run_i * run_stripe * STRIPE_COLUMNS)
    np.add.at(part_iy, slot, run_iy)
    for total, bits in zip((part_i, part_ix, part_iy), PARTITION_SUM_BITS):
        assert total.max() < (1 << bits), f'partition sum exceeds {bits} bits'

    # union sums, global x
    sum_i = np.zeros(regions, dtype=np.int64)
    sum_ix = np.zeros(regions, dtype=np.int64)
    sum_iy = np.zeros(regions, dtype=np.int64)
    np.add.at(sum_i, region_of_run, run_i)
    np.add.at(sum_ix, region_of_run, run_ix)
    np.add.at(sum_iy, region_of_run, run_iy)
    for total, bits in zip((sum_i, sum_ix, sum_iy), UNION_SUM_BITS):
        assert total.max() < (1 << bits), f'union sum exceeds {bits} bits'

    return list(zip(sum_i.tolist(), sum_ix.tolist(), sum_iy.tolist()))


def overflow_stripes(foreground):
    """Stripes with a line of more new regions than the live labels can hold.

    A run that touches no foreground pixel of the line above opens a region of
    its own, and no region can close before its line has ended."""
    lines = foreground.shape[0]
    current = foreground.astype(np.int8)
    above = np.zeros_like(current)
    above[1:] = current[:-1]
    reach = above.copy()
    reach[:, 1:] |= above[:, :-1]
    reach[:, :-1] |= above[:, 1:]

    padded = np.zeros((lines, STRIPES, STRIPE_COLUMNS + 2), dtype=np.int8)
    padded[:, :, 1:-1] = current.reshape(lines, STRIPES, STRIPE_COLUMNS)
    touched = np.zeros((lines, STRIPES, STRIPE_COLUMNS + 2), dtype=np.int8)
    touched[:, :, 1:-1] = (current & reach).reshape(lines, STRIPES, STRIPE_COLUMNS)

    # runs per line with no pixel that touches the line above
    run_id = np.cumsum(np.diff(padded, axis=2, prepend=0) == 1, axis=2) * padded
    stripes = []
    for stripe in range(STRIPES):
        for line in np.nonzero(padded[:, stripe].any(axis=1))[0]:
            ids = run_id[line, stripe]
            runs = int(ids.max())
            joined = np.unique(ids[touched[line, stripe] == 1])
            if runs - joined[joined > 0].size > LIVE_LABELS:
                stripes.append(stripe)
                break
    return stripes


# ---------------------------------------------------------------------------
# Partition records
# ---------------------------------------------------------------------------
LEFT, RIGHT = 0, 1


@dataclass
class LaneRecords:
    """What one partition sends for a frame, apart from timing.

    closures holds the sums of every class without keys and seams (I, Ix, Iy,
    left line, right line) of every class with keys, -1 for a side without a key.
    keys lists the first lines of the contact runs of each side, and groups the
    sets of keys joined by LINK records. ring holds the CLOSURE records as
    (close line, I, Ix, Iy) in the order they leave, frame_max the sums of the
    FRAME_MAX record, and seam_order the SEAM records as (close line, I, Ix, Iy,
    left, right). lasts holds (side, key, carrier) for every record that may
    carry a key's last flag, carrier being the sums of a SEAM record or None
    for a KEY_END record."""
    closures: list = field(default_factory=list)
    seams: list = field(default_factory=list)
    keys: tuple = field(default_factory=lambda: ([], []))
    groups: tuple = field(default_factory=lambda: ([], []))
    ring: list = field(default_factory=list)
    frame_max: tuple = (0, 0, 0)
    seam_order: list = field(default_factory=list)
    lasts: list = field(default_factory=list)
    ties: list = field(default_factory=list)


def contact_keys(left, right):
    """Key line of the contact run holding each line, -1 off a contact run."""
    left_before = np.concatenate([[False], left[:-1]])
    right_before = np.concatenate([[False], right[:-1]])
    contact = (left & right) | (left & right_before) | (left_before & right)
    key = np.full(left.size, -1, dtype=np.int64)
    first = -1
    for line in np.nonzero(contact)[0].tolist():
        if line == 0 or not contact[line - 1]:
            first = line
        key[line] = first
    return key, left_before, right_before


def contact_ends(key):
    """First line after each contact run, the line count for a run that reaches the frame end."""
    ends = {}
    for line in np.nonzero(key >= 0)[0].tolist():
        ends[int(key[line])] = line + 1
    return ends


def seam_holders(left, right):
    """(line, key) pairs of the pixels of each side that take part in a contact.

    A pixel on line y takes part when the other side has a pixel on line y or
    y - 1, and a pixel on line y - 1 when the other side has one on line y."""
    key, left_before, right_before = contact_keys(left, right)
    lines = np.arange(left.size)
    holders = []
    for own, other, other_before in ((left, right, right_before), (right, left, left_before)):
        same = np.nonzero((key >= 0) & own & (other | other_before))[0]
        below = np.nonzero((key >= 0) & np.concatenate([[False], own[:-1]]) & other)[0]
        pairs = set(zip(lines[same].tolist(), key[same].tolist()))
        pairs |= set(zip((lines[below] - 1).tolist(), key[below].tolist()))
        holders.append(sorted(pairs))
    return sorted(set(key[key >= 0].tolist())), holders, contact_ends(key)


def key_groups(class_keys):
    """Keys of one side joined through the classes that hold more than one."""
    parent = {}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for keys in class_keys:
        for key in keys:
            parent.setdefault(key, key)
        for key in keys[1:]:
            parent[root(key)] = root(keys[0])
    groups = {}
    for key in parent:
        groups.setdefault(root(key), []).append(key)
    return sorted(sorted(group) for group in groups.values() if len(group) > 1)


def gather_lines(closing, lines, line_cycles):
    """Line by which each close line's classes are ordered, from (close line, ...) items.

    The scan gathers closing classes in label order. It keeps up with each line
    unless the ring nears full at the partition bench's record pace, or a line
    closes more classes than its cycles can gather. From such a line on, the
    classes of every line until the backlog has cleared share one order line."""
    counts = {}
    for item in closing:
        counts[item[0]] = counts.get(item[0], 0) + 1
    order = {}
    backlog = 0
    stretch = None
    previous = 0
    for line in sorted(counts):
        backlog = max(0, backlog - (line - previous) * line_cycles // BENCH_RECORD_CYCLES) + counts[line]
        previous = line
        order[line] = line if stretch is None else stretch
        crowded = backlog > RING_RECORDS - RING_MARGIN or counts[line] * GATHER_CYCLES > line_cycles // 2
        if crowded and stretch is None:
            stretch = line
        elif not crowded:
            stretch = None
    return order


def lane_ring(closing):
    """CLOSURE records and the FRAME_MAX sums of one lane, from (close line, I, Ix, Iy)
    of its classes without keys.

    Each class gathered is compared with the lane's frame maximum and the fainter
    goes to the ring, the maximum being replaced only by a strictly larger I.
    Classes of one close line are gathered in label order, which the model does not
    follow, and early closures of the next line can come among them. The records
    they leave and the maximum after them depend on that only where the brightest
    tie in I. Such lines are returned in ties, unless the tie is with the maximum
    of the line before and a brighter class replaces both later. Those two then
    leave in either order, and their records take -1 as close line. The close
    line of a class open on the last two lines is the frame end, because the
    flush gathers alongside them."""
    ring = []
    ties = []
    loose = set()
    maximum = None
    maximum_line = None
    for line in sorted({item[0] for item in closing}):
        batch = sorted(item[1:] for item in closing if item[0] == line)
        if maximum is not None:
            batch.append(maximum)
        brightest = max(sums[0] for sums in batch)
        tied = {sums for sums in batch if sums[0] == brightest}
        if len(tied) > 1 and maximum not in tied:
            ties.append(line)
        elif len(tied) > 1 and maximum_line == line - 1:
            loose |= tied
        if maximum not in tied:
            maximum = min(tied)
            maximum_line = line
        batch.remove(maximum)
        ring += [(-1 if sums in loose else line,) + sums for sums in sorted(batch)]
    if maximum in loose:
        ties.append(maximum_line)
    return ring, maximum if maximum is not None else (0, 0, 0), ties


def last_carriers(end, holders, lines):
    """Records that may carry a key's last flag, from (close line, waits, sums) of its holders.

    None stands for a KEY_END record. The flag goes with the holder gathered last
    when the contact run has ended by then, and otherwise with a KEY_END record at
    the end of the run. A class that waits for the line end is gathered after the
    key step of its close line, and one with a single run on its last line away
    from the seam columns may close early, after the step of the line before.
    Holders gathered between the same two steps can come in any order. A holder
    closing at the end of the last line races the flush, which ends a run that
    reaches the frame end, and a holder in a backlog (waits None) can be gathered
    after any later step."""
    spans = []
    for close, waits, sums in holders:
        if waits is None:
            first, last = close - 1, lines
        elif waits:
            first, last = close, close
        else:
            first, last = close - 1, close
        if close == lines - 1:
            last = lines
        spans.append((first, last, sums))
    latest = max(first for first, last, sums in spans)
    carriers = [sums for first, last, sums in spans if last >= latest and last >= end]
    if latest < end:
        carriers.append(None)
    return carriers


def partition_records(foreground, weight, line_cycles):
    """Records of each lane for a frame without errors.

    Classes are the regions of one stripe alone. A class holds a key on a side
    when one of its pixels takes part in that contact run, and its SEAM record
    carries the newest of them, because a merge keeps the newer key. A class
    closes at the end of the line after its last one."""
    lanes = [LaneRecords() for _ in range(STRIPES)]
    run_line, run_start, run_end = find_runs(foreground)
    if run_line.size == 0:
        return lanes
    lines = foreground.shape[0]

    run_i, run_ix, run_iy = run_sums(weight, run_line, run_start, run_end)
    run_stripe = run_start // STRIPE_COLUMNS
    first, second = run_edges(run_line, run_start, run_end)
    inside = run_stripe[first] == run_stripe[second]
    roots = union_find(run_line.size, first[inside], second[inside])
    _, class_of_run = np.unique(roots, return_inverse=True)
    classes = int(class_of_run.max()) + 1

    class_i = np.zeros(classes, dtype=np.int64)
    class_ix = np.zeros(classes, dtype=np.int64)
    class_iy = np.zeros(classes, dtype=np.int64)
    np.add.at(class_i, class_of_run, run_i)
    np.add.at(class_ix, class_of_run, run_ix - run_i * run_stripe * STRIPE_COLUMNS)
    np.add.at(class_iy, class_of_run, run_iy)
    for total, bits in zip((class_i, class_ix, class_iy), PARTITION_SUM_BITS):
        assert total.max() < (1 << bits), f'partition sum exceeds {bits} bits'
    class_stripe = np.zeros(classes, dtype=np.int64)
    class_stripe[class_of_run] = run_stripe
    class_close = np.zeros(classes, dtype=np.int64)
    np.maximum.at(class_close, class_of_run, run_line + 1)

    # A class waits for the line end when its last line holds several runs or one at a seam column
    final_runs = np.nonzero(run_line + 1 == class_close[class_of_run])[0]
    class_final_runs = np.bincount(class_of_run[final_runs], minlength=classes)
    at_column = (run_start % STRIPE_COLUMNS == 0) | (run_end % STRIPE_COLUMNS == STRIPE_COLUMNS - 1)
    class_waits = (class_final_runs > 1) | (np.bincount(class_of_run[final_runs], weights=at_column[final_runs],
                                                        minlength=classes) > 0)

    # keys held by each class, from the runs that end or start at a seam column
    class_keys = [([], []) for _ in range(classes)]
    run_at = {}
    key_end = [({}, {}) for _ in range(STRIPES)]
    for index in np.nonzero(run_end % STRIPE_COLUMNS == STRIPE_COLUMNS - 1)[0].tolist():
        run_at[(RIGHT, int(run_line[index]), int(run_end[index]))] = index
    for index in np.nonzero(run_start % STRIPE_COLUMNS == 0)[0].tolist():
        run_at[(LEFT, int(run_line[index]), int(run_start[index]))] = index
    for seam in range(STRIPES - 1):
        column = STRIPE_COLUMNS * (seam + 1)
        keys, holders, ends = seam_holders(foreground[:, column - 1], foreground[:, column])
        for side, stripe, edge_column, pairs in ((RIGHT, seam, column - 1, holders[0]),
                                                 (LEFT, seam + 1, column, holders[1])):
            lanes[stripe].keys[side].extend(keys)
            key_end[stripe][side].update(ends)
            for line, key in pairs:
                held = class_keys[class_of_run[run_at[(side, line, edge_column)]]][side]
                if key not in held:
                    held.append(key)

    # close lines, the flush gathering the classes of the last two lines together
    order_close = np.where(class_close < lines - 1, class_close, lines)
    for stripe, lane in enumerate(lanes):
        members = [index for index in range(classes) if class_stripe[index] == stripe]
        order = gather_lines([(int(order_close[index]),) for index in members], lines, line_cycles)
        closing = []
        for index in members:
            sums = (int(class_i[index]), int(class_ix[index]), int(class_iy[index]))
            line = order[int(order_close[index])]
            left, right = class_keys[index]
            if left or right:
                record = sums + (max(left, default=-1), max(right, default=-1))
                lane.seams.append(record)
                lane.seam_order.append((line,) + record)
            else:
                lane.closures.append(sums)
                closing.append((line,) + sums)
        lane.closures.sort()
        lane.seams.sort()
        lane.seam_order.sort()
        lane.ring, lane.frame_max, lane.ties = lane_ring(closing)
        for side in (LEFT, RIGHT):
            held = [class_keys[index][side] for index in members]
            lane.groups[side].extend(key_groups([keys for keys in held if keys]))

            # A key that some holder gave up for a newer one is released by a LINK
            # record whose place among the merges the model does not follow
            for key in lane.keys[side]:
                holders = [index for index in members if key in class_keys[index][side]]
                if any(max(class_keys[index][side]) != key for index in holders):
                    continue
                sums = []
                for index in holders:
                    close = int(order_close[index])
                    waits = None if order[close] != close else bool(class_waits[index])
                    sums.append((int(class_close[index]), waits,
                                 (int(class_i[index]), int(class_ix[index]), int(class_iy[index]))))
                for carrier in last_carriers(key_end[stripe][side][key], sums, lines):
                    lane.lasts.append((side, key, carrier))
    return lanes


# ---------------------------------------------------------------------------
# Star records and list
# ---------------------------------------------------------------------------
def star_record(sum_i, sum_ix, sum_iy):
    """(flux, yc, xc) with 10 fractional bits, floor division."""
    flux = min(sum_i, FLUX_MAX)
    x_centre = (sum_ix << FRACTION_BITS) // sum_i
    y_centre = (sum_iy << FRACTION_BITS) // sum_i
    return flux, y_centre, x_centre


def star_word(record):
    flux, y_centre, x_centre = record
    return (flux << 44) | (y_centre << 22) | x_centre


def star_list(records):
    """Kept records in descending flux, count, dropped, and the candidates at the cut.

    Returns (listed, count, dropped). listed holds the count records of the list and,
    when the cut falls inside a run of equal flux, every other record of that flux."""
    ordered = sorted(records, key=lambda record: (-record[0], record[1], record[2]))
    count = min(len(ordered), STAR_LIST_SIZE)
    dropped = len(ordered) - count
    listed = ordered[:count]
    if dropped and ordered[count][0] == ordered[count - 1][0]:
        cut_flux = ordered[count - 1][0]
        listed += [record for record in ordered[count:] if record[0] == cut_flux]
    return listed, count, dropped


# ---------------------------------------------------------------------------
# Frame sequence
# ---------------------------------------------------------------------------
@dataclass
class FrameResult:
    frame: int
    valid: bool
    count: int
    dropped: int
    stars: list
    medians: list
    notes: list
    overflow: list = field(default_factory=list)
    lanes: list = field(default_factory=list)


def frame_skew(scene, frame):
    return scene.frame_skew.get(frame, scene.skew)


def run_scene(scene):
    """Expected lists and medians of every frame the design accepts."""
    table = np.full((MAX_TILE_ROWS, TILE_COLUMNS), scene.bg_init, dtype=np.int64)
    results = []
    discarded = set()

    for frame in range(scene.frames):
        if frame in discarded:
            continue
        notes = []
        valid = True

        # lines each stripe processes before an abort
        lines = scene.lines
        stripe_lines = [lines] * STRIPES
        if frame in scene.early:
            stripe_lines = [scene.early[frame]] * STRIPES
            discarded.add(frame + 1)
            valid = False
            notes.append(f'early frame marker at line {scene.early[frame]}')
        for line, stripe, count in scene.short.get(frame, []):
            stripe_lines[stripe] = min(stripe_lines[stripe], line + 1 if count > STRIPE_COLUMNS else line)
            valid = False
            notes.append(f'line {line} of stripe {stripe} has {count} pixels')
        skew = frame_skew(scene, frame)
        if max(skew) - min(skew) > ALIGN_WINDOW:
            valid = False
            notes.append(f'stripe start delays {skew} out of alignment')

        # threshold against the table as it stood at the frame marker
        processed = max(stripe_lines)
        pixels = render_frame(scene, frame, processed)
        background = background_map(table, processed)
        foreground, weight = threshold(pixels, background, scene.offset)
        column_stripe = np.arange(IMAGE_COLUMNS) // STRIPE_COLUMNS
        line_index = np.arange(processed)[:, None]
        inside = line_index < np.array(stripe_lines)[column_stripe][None, :]
        foreground &= inside
        weight = np.where(inside, weight, 0)

        # medians of the tile rows each stripe completed
        medians = []
        for tile_row in range(scene.rows):
            columns = [column for column in range(TILE_COLUMNS)
                       if stripe_lines[column // (STRIPE_COLUMNS // TILE_SIZE)] >= (tile_row + 1) * TILE_SIZE]
            if not columns:
                continue
            row_medians = tile_row_medians(pixels, background, scene.bin_shift, tile_row, columns)
            for column, value in row_medians.items():
                medians.append((tile_row, column, value))
        for tile_row, column, value in medians:
            table[tile_row, column] = value

        # regions and list. An overflow marks only the frame whose pixels it
        # loses, even when it is raised during the previous frame's flush.
        overflow = overflow_stripes(foreground)
        if overflow:
            valid = False
            notes.append(f'label overflow in stripes {overflow}')
        lanes = []
        if valid:
            records = [star_record(*sums) for sums in find_regions(foreground, weight)]
            stars, count, dropped = star_list(records)
            lanes = partition_records(foreground, weight, STRIPE_COLUMNS + scene.blank)
        else:
            stars, count, dropped = [], 0, 0
        results.append(FrameResult(frame, valid, count, dropped, stars, medians, notes, overflow, lanes))

    return results


# ---------------------------------------------------------------------------
# Expected results file
# ---------------------------------------------------------------------------
def format_expect(results, with_medians=True):
    lines = []
    for result in results:
        for note in result.notes:
            lines.append(f'# frame {result.frame}: {note}')
        lines.append(f'frame {result.frame} valid {int(result.valid)} count {result.count} dropped {result.dropped}')
        if result.overflow:
            lines.append(f'overflow {result.frame}')
        lines += [f'star {flux} {y_centre} {x_centre}' for flux, y_centre, x_centre in result.stars]
        if with_medians:
            lines += [f'median {result.frame} {row} {column} {value}' for row, column, value in result.medians]
    return '\n'.join(lines) + '\n'


def format_records(results):
    """Partition records of every frame with a valid list, CLOSURE and SEAM records in
    the order they leave."""
    lines = []
    for result in results:
        if not result.valid:
            continue
        lines.append(f'frame {result.frame}')
        for stripe, lane in enumerate(result.lanes):
            for side in (LEFT, RIGHT):
                if lane.keys[side]:
                    lines.append(f'keys {stripe} {side} ' + ' '.join(str(key) for key in lane.keys[side]))
                for group in lane.groups[side]:
                    lines.append(f'group {stripe} {side} ' + ' '.join(str(key) for key in group))
            lines += [f'closure {stripe} {line} {i} {ix} {iy}' for line, i, ix, iy in lane.ring]
            lines.append(f'frame_max {stripe} ' + ' '.join(str(value) for value in lane.frame_max))
            lines += [f'seam {stripe} {line} {i} {ix} {iy} {left} {right}'
                      for line, i, ix, iy, left, right in lane.seam_order]
            for side, key, carrier in sorted(lane.lasts, key=lambda item: (item[0], item[1], item[2] or ())):
                if carrier is None:
                    lines.append(f'key_end {stripe} {side} {key}')
                else:
                    lines.append(f'last {stripe} {side} {key} ' + ' '.join(str(value) for value in carrier))
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Expected star lists of a scene file')
    parser.add_argument('scene')
    parser.add_argument('-o', '--output', help='expected results file (default: standard output)')
    arguments = parser.parse_args()

    with open(arguments.scene) as handle:
        scene = parse_scene(handle.read())
    text = format_expect(run_scene(scene))
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
