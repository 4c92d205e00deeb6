#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_records.py : compare region path records with the reference
# ---------------------------------------------------------------------------
import argparse
import json
import sys
from collections import Counter

CLOSURE, SEAM, LINK, KEY_END, FRAME_MAX, FRAME_END = range(6)
NAMES = ["CLOSURE", "SEAM", "LINK", "KEY_END", "FRAME_MAX", "FRAME_END"]
LABELS = 128


def slot(value):
    return {"valid": (value >> 13) & 1, "last": (value >> 12) & 1, "line": value & 0xFFF}


def parse_log(path):
    records, edges, overflows, labels, ends = [], [], [], None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "REC":
                v = [int(w) for w in words[1:]]
                records.append({"type": v[0], "parity": v[1], "error": v[2], "i": v[3], "ix": v[4],
                                "iy": v[5], "left0": slot(v[6]), "left1": slot(v[7]),
                                "right0": slot(v[8]), "right1": slot(v[9]), "cycle": v[10]})
            elif words[0] == "FRAME":
                ends.append(int(words[2]))
            elif words[0] == "EDGE":
                edges.append([int(words[1]), int(words[2])])
            elif words[0] == "OVF":
                overflows.append(int(words[1]))
            elif words[0] in ("BADFREE", "BADGATHER"):
                overflows.append(-int(words[1]))
            elif words[0] == "LABELS":
                labels = (int(words[2]), int(words[4]), int(words[6]), int(words[7]))
    return records, edges, overflows, labels, ends


class Checker:
    def __init__(self):
        self.errors = []

    def fail(self, frame, text):
        self.errors.append(f"frame {frame}: {text}")

    def split(self, records, count):
        """Give each record its frame: the seam lane moves on after FRAME_MAX,
        the closure lane after FRAME_END."""
        per_frame = [[] for _ in range(count)]
        seam_frame = 0
        closure_frame = 0
        for order, rec in enumerate(records):
            rec["order"] = order
            seam_lane = rec["type"] in (SEAM, LINK, KEY_END, FRAME_MAX)
            frame = seam_frame if seam_lane else closure_frame
            if frame >= count:
                self.fail(frame, f"record after the last frame: {NAMES[rec['type']]}")
                continue
            if rec["parity"] != frame % 2:
                self.fail(frame, f"{NAMES[rec['type']]} has parity {rec['parity']}")
            per_frame[frame].append(rec)
            if rec["type"] == FRAME_MAX:
                seam_frame += 1
            if rec["type"] == FRAME_END:
                closure_frame += 1
        return per_frame

    def frame(self, index, expect, records, overflow):
        classes = expect["classes"]
        keyed = [c for c in classes if c["left"] or c["right"]]
        plain = [c for c in classes if not (c["left"] or c["right"])]
        types = Counter(r["type"] for r in records)
        if types[FRAME_MAX] != 1:
            self.fail(index, f"{types[FRAME_MAX]} FRAME_MAX records")
        if types[FRAME_END] != 1:
            self.fail(index, f"{types[FRAME_END]} FRAME_END records")
        if self.errors and types[FRAME_END] != 1:
            return

        # Order: FRAME_END last, FRAME_MAX after every seam record
        end = [r for r in records if r["type"] == FRAME_END]
        fmax = [r for r in records if r["type"] == FRAME_MAX]
        if end and records[-1]["type"] != FRAME_END:
            self.fail(index, "FRAME_END is not the last record")
        if fmax:
            late = [r for r in records if r["type"] in (SEAM, LINK, KEY_END) and r["order"] > fmax[0]["order"]]
            if late:
                self.fail(index, f"{len(late)} seam records after FRAME_MAX")
        expect_error = 1 if (expect["aborted"] or overflow) else 0
        if end and end[0]["error"] != expect_error:
            self.fail(index, f"FRAME_END error {end[0]['error']}, expected {expect_error}")
        if overflow:
            return

        # Sums: every class exactly once
        got = Counter((r["i"], r["ix"], r["iy"]) for r in records
                      if r["type"] in (CLOSURE, SEAM) or (r["type"] == FRAME_MAX and r["i"] != 0))
        want = Counter((c["i"], c["ix"], c["iy"]) for c in classes)
        if got != want:
            missing = want - got
            extra = got - want
            self.fail(index, f"sums differ: {sum(missing.values())} missing {list(missing)[:4]}, "
                             f"{sum(extra.values())} unexpected {list(extra)[:4]}")

        # Keyed classes leave as SEAM, the rest as CLOSURE or FRAME_MAX
        seam_sums = Counter((r["i"], r["ix"], r["iy"]) for r in records if r["type"] == SEAM)
        want_seam = Counter((c["i"], c["ix"], c["iy"]) for c in keyed)
        if seam_sums != want_seam:
            self.fail(index, f"SEAM records {sum(seam_sums.values())}, keyed classes {len(keyed)}")

        # Frame maximum: brightest class without keys
        if fmax:
            best = max((c["i"] for c in plain), default=0)
            if fmax[0]["i"] != best:
                self.fail(index, f"FRAME_MAX I {fmax[0]['i']}, expected {best}")

        self.keys(index, expect, records, keyed)

    def keys(self, index, expect, records, keyed):
        for side, slots in (("left", ("left0", "left1")), ("right", ("right0", "right1"))):
            valid = set(expect["keys"][side])
            last_seen = {}
            last_count = Counter()
            parent = {k: k for k in valid}

            def find(k):
                while parent[k] != k:
                    parent[k] = parent[parent[k]]
                    k = parent[k]
                return k

            for rec in records:
                for name in slots:
                    s = rec[name]
                    if not s["valid"]:
                        continue
                    if s["line"] not in valid:
                        self.fail(index, f"{NAMES[rec['type']]} carries unknown {side} key {s['line']}")
                        continue
                    last_seen[s["line"]] = rec["order"]
                    if s["last"]:
                        last_count[s["line"]] += 1
                        if last_count[s["line"]] == 1:
                            rec.setdefault("lasts", []).append((side, s["line"]))
                if rec["type"] == LINK and rec[slots[0]]["valid"] and rec[slots[1]]["valid"]:
                    a, b = rec[slots[0]]["line"], rec[slots[1]]["line"]
                    if a in valid and b in valid:
                        parent[find(a)] = find(b)
            for key in valid:
                if last_count[key] != 1:
                    self.fail(index, f"{side} key {key} finished {last_count[key]} times")
            for rec in records:
                for s, line in rec.get("lasts", []):
                    if s == side and last_seen.get(line, -1) != rec["order"]:
                        self.fail(index, f"{side} key {line} used after its last flag")

            # Keys of one class on one side must end up in one group
            for c in keyed:
                ks = c[side]
                if len(ks) > 1:
                    roots = {find(k) for k in ks if k in valid}
                    if len(roots) != 1:
                        self.fail(index, f"{side} keys {ks} of one class not linked")
            # A SEAM record's key belongs to the class with its sums
            for rec in records:
                if rec["type"] != SEAM or not rec[slots[0]]["valid"]:
                    continue
                owners = [c for c in keyed if (c["i"], c["ix"], c["iy"]) == (rec["i"], rec["ix"], rec["iy"])]
                if owners and not any(find(rec[slots[0]]["line"]) in {find(k) for k in c[side]} for c in owners):
                    self.fail(index, f"SEAM {side} key {rec[slots[0]]['line']} not of its class")
                if owners and not any(c[side] for c in owners):
                    self.fail(index, f"SEAM carries a {side} key its class does not hold")
            for c in keyed:
                if c[side]:
                    sums = (c["i"], c["ix"], c["iy"])
                    carried = [r for r in records if r["type"] == SEAM and (r["i"], r["ix"], r["iy"]) == sums
                               and r[slots[0]]["valid"]]
                    if not carried:
                        self.fail(index, f"class with {side} keys {c[side]} has no SEAM key on that side")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expect")
    parser.add_argument("log")
    parser.add_argument("--overflow-frames", default="")
    parser.add_argument("--labels", type=int, default=LABELS)
    parser.add_argument("--frame-max-cycles", type=int, default=0,
                        help="latest FRAME_MAX record after the frame end, 0 for no limit")
    args = parser.parse_args()
    expect = json.load(open(args.expect))["frames"]
    records, edges, overflows, labels, ends = parse_log(args.log)
    overflow_frames = {int(f) for f in args.overflow_frames.split(",") if f}
    checker = Checker()

    want_edges = [e for f in expect for e in f["edges"]]
    if edges != want_edges:
        checker.fail(-1, f"edge bits differ ({len(edges)} lines, expected {len(want_edges)})")
    if overflows and not overflow_frames:
        checker.fail(-1, f"unexpected OVERFLOW at cycles {overflows[:4]}")
    if overflow_frames and not overflows:
        checker.fail(-1, "expected OVERFLOW not raised")

    per_frame = checker.split(records, len(expect))
    for index, (frame_expect, frame_records) in enumerate(zip(expect, per_frame)):
        checker.frame(index, frame_expect, frame_records, index in overflow_frames)

    # The frame maximum leaves whatever the ring holds
    if args.frame_max_cycles:
        for index, frame_records in enumerate(per_frame):
            fmax = [r for r in frame_records if r["type"] == FRAME_MAX]
            if fmax and index < len(ends):
                delay = fmax[0]["cycle"] - ends[index]
                print(f"frame {index}: FRAME_MAX {delay} cycles after the frame end")
                if delay > args.frame_max_cycles:
                    checker.fail(index, f"FRAME_MAX {delay} cycles after the frame end, limit {args.frame_max_cycles}")

    if labels is None:
        checker.fail(-1, "no label count")
    elif labels[0] != args.labels or labels[1] != 0 or labels[2] != 0 or labels[3] != 0:
        checker.fail(-1, f"labels leaked: free {labels[0]}, alive {labels[1]}, withheld {labels[2:]}")

    kinds = Counter(NAMES[r["type"]] for r in records)
    print(f"{args.log}: {len(records)} records {dict(kinds)}")
    for error in checker.errors[:30]:
        print("  ERROR", error)
    print("PASS" if not checker.errors else f"FAIL ({len(checker.errors)} errors)")
    return 0 if not checker.errors else 1


if __name__ == "__main__":
    sys.exit(main())
