#!/usr/bin/env python3
# =============================================================================
# abstract_fit.py  Layout shapes against a released abstract
# =============================================================================
# python abstract_fit.py gaps LEF OUT: the free areas of each routing layer
#   of LEF (die less obstructions and pins), as rectangles in um
# python abstract_fit.py check LEF RAW: fails unless every shape of RAW, an
#   unbloated abstract of a layout, lies inside the obstructions and pins
#   of LEF on its layer

import sys

import klayout.db as kdb

DBU = 1000


def fail(message):
    print(f"check abstract FAIL  {message}")
    sys.exit(1)


def read_lef(path):
    layers = {}
    size = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                if len(words) < 4:
                    fail(f"{path}:{number}: unread SIZE line")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    fail(f"{path}:{number}: unread RECT line")
                x1, y1, x2, y2 = (round(float(value) * DBU) for value in words[1:5])
                layers.setdefault(layer, kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))
            elif words[0] == "POLYGON":
                fail(f"{path}:{number}: polygons are not read")
    if size is None or not layers:
        fail(f"{path} has no SIZE or no shapes")
    for region in layers.values():
        region.merge()
    return size, layers


if len(sys.argv) != 4 or sys.argv[1] not in ("gaps", "check"):
    sys.exit("usage: abstract_fit.py gaps LEF OUT | check LEF RAW")
size, released = read_lef(sys.argv[2])

# Free areas are given for the signal layers between the rails and the top
# straps, each drawn in by a margin so that no wire of the layout stands
# within spacing of its edge.
GAP_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
GAP_MARGIN = 1000

if sys.argv[1] == "gaps":
    die = kdb.Region(kdb.Box(0, 0, round(size[0] * DBU), round(size[1] * DBU)))
    count = 0
    with open(sys.argv[3], "w") as out:
        for layer in sorted(released):
            if layer not in GAP_LAYERS:
                continue
            free = (die - released[layer]).sized(-GAP_MARGIN)
            for box in free.decompose_trapezoids_to_region(1).each():
                box = box.bbox()
                out.write(f"{layer}\t{box.left / DBU:.3f}\t{box.bottom / DBU:.3f}\t{box.right / DBU:.3f}\t{box.top / DBU:.3f}\n")
                count += 1
    print(f"abstract: {count} free rectangles of {len(released)} layers in {sys.argv[3]}")
    sys.exit(0)

_, raw = read_lef(sys.argv[3])
failed = 0
for layer in sorted(raw):
    outside = raw[layer] - released.get(layer, kdb.Region())
    area = outside.area() / DBU / DBU
    print(f"{layer:10s} {outside.count():6d} shapes outside, {area:12.3f} um2")
    if outside.count():
        failed += 1
        for polygon in list(outside.each())[:3]:
            box = polygon.bbox()
            print(f"           for example ({box.left / DBU:.3f}, {box.bottom / DBU:.3f}) to ({box.right / DBU:.3f}, {box.top / DBU:.3f})")
if failed:
    fail(f"{failed} layers of {sys.argv[3]} have shapes outside the abstract {sys.argv[2]}")
print(f"check abstract PASS  every shape of {sys.argv[3]} lies inside the obstructions and pins of {sys.argv[2]}")
