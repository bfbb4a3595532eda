#!/usr/bin/env python3
# =============================================================================
# spare_grid.py  Places of the spare-cell groups over the logic rows
# =============================================================================
# python3 scripts/spare_grid.py IN OUT
#   IN holds the rows, the keep-off boxes and the settings that the spare
#   stage found by query; OUT gets one group origin a line.

import heapq
import math
import sys


def fail(message):
    print(f"spare_grid: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Input
# =============================================================================

settings = {}
rows = []
keep_off = []
try:
    lines = open(sys.argv[1]).read().splitlines()
except (IndexError, OSError) as error:
    fail(f"cannot read the input: {error}")
for line in lines:
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    try:
        if fields[0] == "set" and len(fields) == 3:
            settings[fields[1]] = float(fields[2])
        elif fields[0] == "row" and len(fields) == 4:
            rows.append(tuple(float(value) for value in fields[1:]))
        elif fields[0] == "keep_off" and len(fields) == 5:
            keep_off.append(tuple(float(value) for value in fields[1:]))
        else:
            raise ValueError
    except ValueError:
        fail(f"unread line: {line!r}")
for name in ("reach", "margin", "width", "row_height", "site", "sample_step", "candidate_step"):
    if name not in settings:
        fail(f"setting {name} is missing")
if not rows:
    fail("no rows")

aim = settings["reach"] - settings["margin"]
width = settings["width"]
row_height = settings["row_height"]
site = settings["site"]

# =============================================================================
# Samples and candidates
# =============================================================================

# A sample stands for the cells of a row around it; every row is sampled.
segments = {}
for y, x1, x2 in rows:
    segments.setdefault(round(y, 3), []).append((x1, x2))

samples = []
step = settings["sample_step"]
for y, spans in sorted(segments.items()):
    for x1, x2 in sorted(spans):
        count = max(1, int((x2 - x1) // step))
        for index in range(count):
            samples.append((x1 + (index + 0.5) * (x2 - x1) / count, y + row_height / 2))


def inside_row(y, x1, x2):
    return any(left <= x1 + 1e-6 and x2 <= right + 1e-6 for left, right in segments.get(round(y, 3), []))


def clear(x1, y1, x2, y2):
    return not any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in keep_off)


# A group takes two rows, one above the other, from the same site.
candidates = []
candidate_step = settings["candidate_step"]
for y, spans in sorted(segments.items()):
    upper = round(y + row_height, 3)
    if upper not in segments:
        continue
    for x1, x2 in sorted(spans):
        origin = x1
        sites = max(1, int(round(candidate_step / site)))
        while origin + width <= x2 + 1e-6:
            if inside_row(upper, origin, origin + width) and clear(origin, y, origin + width, y + 2 * row_height):
                candidates.append((origin, y))
            origin = round(origin + sites * site, 3)
if not candidates:
    fail("no place fits a group")

# =============================================================================
# Cover
# =============================================================================

bucket_size = 50.0
buckets = {}
for index, (x, y) in enumerate(samples):
    buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append(index)


def covered_by(candidate):
    cx, cy = candidate[0] + width / 2, candidate[1] + row_height
    found = []
    reach_buckets = int(math.ceil(aim / bucket_size)) + 1
    bx, by = int(cx // bucket_size), int(cy // bucket_size)
    for i in range(bx - reach_buckets, bx + reach_buckets + 1):
        for j in range(by - reach_buckets, by + reach_buckets + 1):
            for index in buckets.get((i, j), ()):
                sx, sy = samples[index]
                if abs(sx - cx) + abs(sy - cy) <= aim:
                    found.append(index)
    return found


# Lazy greedy cover, each sample weighted by the inverse of the number of
# places that reach it: the place that covers most weight not yet covered
# goes first, the south-west one among equals. Unweighted, the first
# groups went to the middles of the channels and left their edges to many
# small fill-ins (73 groups against 70).
uncovered = set(range(len(samples)))
cover = [covered_by(candidate) for candidate in candidates]
reach_count = [0] * len(samples)
for found in cover:
    for sample in found:
        reach_count[sample] += 1
weight = [1.0 / max(1, count) for count in reach_count]
heap = [(-sum(weight[s] for s in found), candidates[index][1], candidates[index][0], index) for index, found in enumerate(cover)]
heapq.heapify(heap)
chosen = []
taken = []
while uncovered and heap:
    gain, y, x, index = heapq.heappop(heap)
    if any(x < tx + width and tx < x + width and y < ty + 2 * row_height and ty < y + 2 * row_height
           for tx, ty in taken):
        continue
    fresh = sum(weight[sample] for sample in cover[index] if sample in uncovered)
    if fresh == 0:
        continue
    if heap and fresh < -heap[0][0]:
        heapq.heappush(heap, (-fresh, y, x, index))
        continue
    chosen.append(index)
    taken.append((x, y))
    uncovered.difference_update(cover[index])
if uncovered:
    left = sorted(samples[index] for index in uncovered)
    fail(f"{len(uncovered)} samples out of reach of every place, first at {left[0]}")

# A group whose samples all lie within reach of others goes again.
counts = {}
for index in chosen:
    for sample in cover[index]:
        counts[sample] = counts.get(sample, 0) + 1
for index in sorted(chosen, key=lambda i: len(cover[i])):
    if all(counts[sample] > 1 for sample in cover[index]):
        chosen.remove(index)
        for sample in cover[index]:
            counts[sample] -= 1

# =============================================================================
# Output
# =============================================================================

groups = sorted((candidates[index][1], candidates[index][0]) for index in chosen)
worst = 0.0
for sx, sy in samples:
    nearest = min(abs(sx - (x + width / 2)) + abs(sy - (y + row_height)) for y, x in groups)
    worst = max(worst, nearest)
with open(sys.argv[2], "w") as out:
    for number, (y, x) in enumerate(groups, start=1):
        out.write(f"group {number} {x:.3f} {y:.3f}\n")
print(f"spare_grid: {len(groups)} groups from {len(candidates)} places, {len(samples)} samples of "
      f"{len(segments)} rows, worst sample {worst:.1f} um from a group centre (aim {aim:.1f} um)")
