#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : region path stimulus and connected-component reference
# ---------------------------------------------------------------------------
"""Writes NAME.vec (integers read by the unit bench) and NAME.json (expected
classes, keys and edge bits) for one stripe of 1024 columns."""

import argparse
import json
import random

COLUMNS = 1024


class Frame:
    def __init__(self, lines):
        self.lines = lines
        self.pixels = {}                      # (x, y) -> weight
        self.nbr_left = [0] * lines
        self.nbr_right = [0] * lines
        self.abort_line = -1
        self.abort_col = 0
        self.gap = 80
        self.blank = [80] * lines
        self.stalls = [[] for _ in range(lines)]
        self.nbr_delay = [10] * lines

    def put(self, x, y, weight):
        if 0 <= x < COLUMNS and 0 <= y < self.lines:
            self.pixels[(x, y)] = max(1, min(4095, weight))

    def sent(self, x, y):
        if self.abort_line < 0 or y < self.abort_line:
            return True
        return y == self.abort_line and x < self.abort_col

    def complete_lines(self):
        return self.lines if self.abort_line < 0 else self.abort_line


# ---------------------------------------------------------------------------
# Reference: 8-connected classes of the stripe and their seam keys
# ---------------------------------------------------------------------------
def components(frame):
    pixels = {p: w for p, w in frame.pixels.items() if frame.sent(*p)}
    seen = {}
    result = []
    for start in sorted(pixels, key=lambda p: (p[1], p[0])):
        if start in seen:
            continue
        index = len(result)
        stack = [start]
        seen[start] = index
        members = []
        while stack:
            x, y = stack.pop()
            members.append((x, y))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    q = (x + dx, y + dy)
                    if q in pixels and q not in seen:
                        seen[q] = index
                        stack.append(q)
        total = sum(pixels[p] for p in members)
        sum_x = sum(pixels[p] * p[0] for p in members)
        sum_y = sum(pixels[p] * p[1] for p in members)
        result.append({"i": total, "ix": sum_x, "iy": sum_y, "left": set(), "right": set()})
    return result, seen


def seam_keys(frame, owner):
    """Contact runs per side and the classes that take part in each."""
    lines = frame.complete_lines()
    keys = {"left": [], "right": []}
    holders = []
    for side, column, nbr in (("left", 0, frame.nbr_left), ("right", COLUMNS - 1, frame.nbr_right)):
        def edge(y):
            return 1 if y >= 0 and (column, y) in owner else 0

        def other(y):
            return nbr[y] if y >= 0 else 0

        active = False
        key = None
        for y in range(lines):
            contact = (edge(y) & other(y)) | (edge(y) & other(y - 1)) | (edge(y - 1) & other(y))
            if contact and not active:
                key = y
                keys[side].append(y)
            active = bool(contact)
            if not contact:
                continue
            if edge(y) and (other(y) or other(y - 1)):
                holders.append((owner[(column, y)], side, key))
            if edge(y - 1) and other(y):
                holders.append((owner[(column, y - 1)], side, key))
    return keys, holders


def reference(frame):
    classes, owner = components(frame)
    keys, holders = seam_keys(frame, owner)
    for owner_class, side, key in holders:
        classes[owner_class][side].add(key)
    lines = frame.complete_lines()
    edges = []
    for y in range(lines):
        edges.append([1 if (0, y) in frame.pixels else 0, 1 if (COLUMNS - 1, y) in frame.pixels else 0])
    return {
        "classes": [{"i": c["i"], "ix": c["ix"], "iy": c["iy"],
                     "left": sorted(c["left"]), "right": sorted(c["right"])} for c in classes],
        "keys": keys,
        "edges": edges,
        "aborted": frame.abort_line >= 0,
    }


# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------
def blob(frame, rng, x0, y0, size, weight):
    x, y = x0, y0
    for _ in range(size):
        frame.put(x, y, weight + rng.randint(-50, 50))
        x += rng.choice((-1, 0, 1))
        y += rng.choice((0, 0, 1, -1))
        y = max(0, min(frame.lines - 1, y))


def neighbour_bits(frame, rng, density):
    for nbr in (frame.nbr_left, frame.nbr_right):
        state = 0
        for y in range(frame.lines):
            if rng.random() < (density if state == 0 else 0.6):
                state = 1
            else:
                state = 0
            nbr[y] = state


def random_timing(frame, rng, minimum=False):
    frame.gap = 64 if minimum else rng.randint(64, 150)
    for y in range(frame.lines):
        frame.blank[y] = 64 if minimum else rng.randint(64, 99)
        frame.nbr_delay[y] = rng.randint(-30, 40)
        if rng.random() < 0.3:
            cols = sorted(rng.sample(range(1, COLUMNS), rng.randint(1, 3)))
            frame.stalls[y] = [(c, rng.randint(1, 6)) for c in cols]


def random_frame(rng, lines, objects, edge_objects):
    frame = Frame(lines)
    for _ in range(objects):
        kind = rng.random()
        x = rng.randint(0, COLUMNS - 1)
        y = rng.randint(0, lines - 1)
        if kind < 0.4:
            frame.put(x, y, rng.randint(1, 4095))
        else:
            blob(frame, rng, x, y, rng.randint(2, 60), rng.randint(100, 3000))
    for _ in range(edge_objects):
        x = rng.choice((0, 1, 2, COLUMNS - 3, COLUMNS - 2, COLUMNS - 1))
        blob(frame, rng, x, rng.randint(0, lines - 1), rng.randint(2, 25), rng.randint(100, 3000))
    neighbour_bits(frame, rng, 0.15)
    random_timing(frame, rng)
    return frame


def seam_frame(rng):
    """Seam cases: a star split across the seam, a zig-zag, a U-shape, three
    contact runs of one class and a merge of two keyed classes."""
    frame = Frame(128)
    last = COLUMNS - 1
    # Star at (1023,10), (1024,11), (1023,12)
    frame.put(last, 10, 900)
    frame.put(last, 12, 700)
    frame.nbr_right[11] = 1
    # Zig-zag over lines 100 to 103 on the right seam
    for y, on_left in ((100, 1), (101, 0), (102, 1), (103, 0)):
        if on_left:
            frame.put(last, y, 500 + y)
            frame.put(last - 1, y, 400 + y)
        else:
            frame.nbr_right[y] = 1
    # U-shape under the right seam: the seam arm and an inner arm joined below
    for y in range(20, 26):
        frame.put(last, y, 300)
        frame.put(last - 4, y, 310)
    for x in range(last - 4, last + 1):
        frame.put(x, 26, 320)
    for y in range(20, 23):
        frame.nbr_right[y] = 1
    # One class with three contact runs on the right seam
    for y in range(50, 70):
        frame.put(last - 3, y, 200)
    for y in (52, 53, 58, 64, 65):
        frame.put(last, y, 250)
        frame.put(last - 1, y, 250)
        frame.put(last - 2, y, 250)
        frame.nbr_right[y] = 1
    # Two classes keyed on the left seam, merged further down
    for y, x in ((75, 0), (76, 0), (77, 0), (78, 1), (79, 2), (80, 3), (81, 4), (82, 5),
                 (83, 5), (84, 5), (85, 5), (86, 5)):
        frame.put(x, y, 600)
    for y, x in ((80, 0), (81, 0), (82, 0), (83, 1), (84, 2), (85, 3), (86, 4)):
        frame.put(x, y, 650)
    frame.nbr_left[75] = 1
    frame.nbr_left[81] = 1
    # Contacts that start on the last line of the frame
    frame.put(last, 127, 950)
    frame.nbr_right[127] = 1
    frame.put(0, 126, 960)
    frame.nbr_left[127] = 1
    random_timing(frame, rng)
    return frame


def dense_frame(rng, count):
    """Single-pixel regions on one line, an empty line at minimum blanking, then
    a line of new regions from column 0."""
    frame = Frame(16)
    step = COLUMNS // count
    for k in range(count):
        frame.put(k * step + 1, 5, 1000 + k)
    for k in range(40):
        frame.put(k * 6, 7, 50 + k)
    random_timing(frame, rng, minimum=True)
    return frame


def refill_frame(rng):
    """Every label taken by single-pixel regions on one line; the next line
    needs new labels near its end, which only labels freed on that line by
    early closure can give."""
    frame = Frame(12)
    for k in range(128):
        frame.put(6 * k + 1, 5, 1000 + k)
    for k in range(6):
        frame.put(900 + 5 * k, 6, 700 + k)
    random_timing(frame, rng, minimum=True)
    return frame


def streak_frame(rng, lines):
    """A diagonal streak absorbing a speck every three lines, with stars elsewhere."""
    frame = Frame(lines)

    def edge(y):
        return 200 + y // 2

    for y in range(lines):
        frame.put(edge(y), y, 800)
        frame.put(edge(y) + 1, y, 800)
        if y % 3 == 0 and y + 1 < lines:
            frame.put(edge(y) + 3, y, 90 + y % 50)
            frame.put(edge(y + 1) + 2, y + 1, 810)
    for k in range(30):
        blob(frame, rng, rng.randint(400, 1000), rng.randint(0, lines - 1), rng.randint(1, 8), 1500)
    random_timing(frame, rng, minimum=True)
    return frame


def reuse_frame(rng):
    """A folded member label must not come back while the label memory holds it.
    Class R has two arms; a new run M absorbs R through its left arm, a speck
    then takes a fresh label, and a pixel under R's right arm must still join M."""
    frame = Frame(80)
    for k in range(6):
        top = 4 + 12 * k
        left = 111 + 7 * k
        right = 500 + 40 * k
        for x in range(left, right + 1):
            frame.put(x, top, 300)
        for y in (top + 1, top + 2):
            frame.put(left, y, 310)
            frame.put(right, y, 320)
        for x in range(left - 11, left):
            frame.put(x, top + 3, 330)
        frame.put((left + right) // 2, top + 3, 77 + k)
        frame.put(right, top + 3, 340)
    # A root written on this line, then absorbed further right on the same line:
    # its label sits in the label memory for the next line.
    for k in range(5):
        top = 6 + 14 * k
        left = 600 + 30 * k
        for x in range(left, left + 11):
            frame.put(x, top, 400)
        frame.put(left, top + 1, 410)
        frame.put(left + 10, top + 1, 410)
        for x in range(left, left + 3):
            frame.put(x, top + 2, 420)
        for x in range(left + 8, left + 14):
            frame.put(x, top + 2, 430)
        frame.put(20 + 9 * k, top + 3, 90 + k)
        frame.put(left + 1, top + 3, 440)
    random_timing(frame, rng, minimum=True)
    return frame


def flush_frame(rng, count):
    """Many classes still open on the last line, ascending flux."""
    frame = Frame(12)
    step = COLUMNS // count
    for k in range(count):
        frame.put(k * step + 2, 10, 100 + 20 * k)
        frame.put(k * step + 2, 11, 100 + 20 * k)
    random_timing(frame, rng, minimum=True)
    return frame


def ring_frame(rng):
    """128 classes close early on the last line while 100 new ones open behind
    them, so the ring is full when the flush starts. The closure scan may reach
    the first of them up to a lap late, and 100 new runs still find labels."""
    frame = Frame(12)
    for k in range(128):
        frame.put(4 * k + 2, 10, 200 + 3 * k)
    for k in range(100):
        frame.put(4 * k + 514, 11, 700 + 3 * k)
    random_timing(frame, rng, minimum=True)
    return frame


def swap_frame(rng):
    """The ring is full before the flush, and every class open at the frame end
    is brighter than the held maximum, so the first one left in its word swaps
    with it. Line 11 takes free labels only, and the frame starts after the
    previous flush has ended."""
    frame = Frame(12)
    for k in range(128):
        frame.put(8 * k + 4, 8, 100 + k)
    for k in range(60):
        frame.put(8 * k + 2, 10, 300 + k)
    for k in range(60):
        frame.put(8 * k + 6 + 512, 11, 700 + 3 * k)
    random_timing(frame, rng, minimum=True)
    frame.gap = 16000
    return frame


def overflow_frame(rng):
    frame = Frame(8)
    for k in range(200):
        frame.put(5 * k, 3, 300)
    random_timing(frame, rng)
    return frame


def scenario(name, seed):
    rng = random.Random(seed)
    frames = []
    if name == "random":
        for _ in range(4):
            frames.append(random_frame(rng, rng.randint(40, 90), rng.randint(40, 150), rng.randint(5, 20)))
    elif name == "seams":
        frames.append(seam_frame(rng))
        frames.append(random_frame(rng, 64, 60, 30))
    elif name == "dense":
        frames.append(dense_frame(rng, 120))
        frames.append(dense_frame(rng, 100))
    elif name == "dense128":
        frames.append(dense_frame(rng, 128))
    elif name == "refill":
        frames.append(refill_frame(rng))
    elif name == "streak":
        frames.append(streak_frame(rng, 400))
    elif name == "reuse":
        frames.append(reuse_frame(rng))
        frames.append(random_frame(rng, 50, 100, 10))
    elif name == "abort":
        first = random_frame(rng, 60, 80, 10)
        first.abort_line = 37
        first.abort_col = 513
        frames.append(first)
        frames.append(random_frame(rng, 60, 80, 10))
    elif name == "flush":
        frames.append(flush_frame(rng, 120))
        frames.append(flush_frame(rng, 60))
    elif name == "ring":
        frames.append(ring_frame(rng))
        frames.append(swap_frame(rng))
    elif name == "overflow":
        frames.append(overflow_frame(rng))
        frames.append(random_frame(rng, 40, 40, 5))
    else:
        raise SystemExit(f"unknown scenario {name}")
    return frames


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def write_vectors(path, frames):
    words = [len(frames)]
    for frame in frames:
        lines_sent = frame.lines if frame.abort_line < 0 else frame.abort_line + 1
        words += [lines_sent, frame.gap, frame.abort_line, frame.abort_col]
        for y in range(lines_sent):
            complete = frame.sent(COLUMNS - 1, y)
            words += [frame.blank[y], frame.nbr_left[y], frame.nbr_right[y], frame.nbr_delay[y], int(complete)]
            words.append(len(frame.stalls[y]))
            for col, cycles in frame.stalls[y]:
                words += [col, cycles]
            row = sorted((x, w) for (x, yy), w in frame.pixels.items() if yy == y and frame.sent(x, y))
            words.append(len(row))
            for x, w in row:
                words += [x, w]
    with open(path, "w") as handle:
        for k in range(0, len(words), 16):
            handle.write(" ".join(str(w) for w in words[k:k + 16]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    frames = scenario(args.name, args.seed)
    write_vectors(f"{args.out}/{args.name}.vec", frames)
    with open(f"{args.out}/{args.name}.json", "w") as handle:
        json.dump({"frames": [reference(f) for f in frames]}, handle)


if __name__ == "__main__":
    main()
