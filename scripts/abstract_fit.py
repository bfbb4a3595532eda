#!/usr/bin/env python3
# =============================================================================
# abstract_fit.py  Layout shapes against a released abstract
# =============================================================================
# python abstract_fit.py gaps LEF OUT LAYERS MARGIN: the free areas of each
#   of the layers LAYERS (comma-separated) of LEF (die less obstructions and
#   pins), drawn in by MARGIN um, as rectangles in um: routing blockages
# python abstract_fit.py keepoff LEF OUT LAYERS GROW: the free areas of all
#   of LAYERS together, grown by GROW um, as rectangles in um: placement
#   blockages
# python abstract_fit.py check LEF RAW VIAS: fails unless every shape of
#   RAW, an unbloated abstract of a layout, and every via box of VIAS (the
#   metal of signal vias, which the abstract writer leaves out; layer and
#   box in um a line) lies inside the obstructions and pins of LEF on its
#   layer, and unless RAW and LEF are the same outside their obstructions
#   (size and class line for line, each pin with its shapes and antenna
#   values, in any order of the pins)
# python abstract_fit.py compare LEF OTHER: the obstruction area of OTHER
#   outside that of LEF and the reverse, layer by layer; a report, which
#   fails only on unreadable input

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


USAGE = ("usage: abstract_fit.py gaps LEF OUT LAYERS MARGIN | keepoff LEF OUT LAYERS GROW"
         " | check LEF RAW VIAS | compare LEF OTHER")
ARGUMENTS = {"gaps": 6, "keepoff": 6, "check": 5, "compare": 4}
if len(sys.argv) < 2 or len(sys.argv) != ARGUMENTS.get(sys.argv[1]):
    sys.exit(USAGE)
size, released = read_lef(sys.argv[2])

if sys.argv[1] == "compare":
    other_size, other = read_lef(sys.argv[3])
    print(f"abstract: {sys.argv[3]} against {sys.argv[2]}, obstructions and pins in um2")
    if other_size != size:
        print(f"abstract: sizes differ, {other_size} against {size}")
    for layer in sorted(set(released) | set(other)):
        mine = released.get(layer, kdb.Region())
        theirs = other.get(layer, kdb.Region())
        more = theirs - mine
        less = mine - theirs
        print(f"{layer:10s} {more.area() / DBU / DBU:12.3f} in {more.count():4d} places more, "
              f"{less.area() / DBU / DBU:12.3f} in {less.count():4d} places less")
    sys.exit(0)


def um(value):
    return f"{value / DBU:.3f}"


def free_areas(layers, die):
    for layer in layers:
        if layer not in released:
            fail(f"{sys.argv[2]} has no shapes on {layer}")
        yield layer, die - released[layer]


if sys.argv[1] in ("gaps", "keepoff"):
    layers = sys.argv[4].split(",")
    try:
        distance = round(float(sys.argv[5]) * DBU)
    except ValueError:
        sys.exit(USAGE)
    die = kdb.Region(kdb.Box(0, 0, round(size[0] * DBU), round(size[1] * DBU)))
    rows = []
    if sys.argv[1] == "gaps":
        for layer, free in free_areas(layers, die):
            for polygon in free.sized(-distance).decompose_trapezoids_to_region(1).each():
                box = polygon.bbox()
                rows.append((layer, box))
    else:
        union = kdb.Region()
        for _, free in free_areas(layers, die):
            union += free
        union = (union.sized(distance) & die).merged()
        for polygon in union.decompose_trapezoids_to_region(1).each():
            rows.append((None, polygon.bbox()))
    with open(sys.argv[3], "w") as out:
        for layer, box in rows:
            fields = [um(box.left), um(box.bottom), um(box.right), um(box.top)]
            out.write("\t".join(([layer] if layer else []) + fields) + "\n")
    print(f"abstract: {len(rows)} rectangles of {sys.argv[4]} in {sys.argv[3]}")
    sys.exit(0)



def outside_obstructions(path):
    """Lines of a LEF less its OBS block"""
    kept = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words == ["END"]:
                inside = False
            elif not inside:
                kept.append(line.rstrip("\n"))
    return kept


def by_pin(lines):
    """Lines outside the pins, and the lines of each pin by its name"""
    rest = []
    pins = {}
    name = None
    for line in lines:
        words = line.split()
        if name is None and words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            pins[name] = []
        elif name is not None and words == ["END", name]:
            name = None
        elif name is not None:
            pins[name].append(line)
        else:
            rest.append(line)
    return rest, pins


released_rest, released_pins = by_pin(outside_obstructions(sys.argv[2]))
raw_rest, raw_pins = by_pin(outside_obstructions(sys.argv[3]))
if released_rest != raw_rest:
    fail(f"{sys.argv[3]} differs from {sys.argv[2]} outside the pins and obstructions")
if set(released_pins) != set(raw_pins):
    fail(f"{sys.argv[3]} has other pins than {sys.argv[2]}: "
         f"{sorted(set(released_pins) ^ set(raw_pins))[:5]}")
for name in sorted(released_pins):
    if released_pins[name] != raw_pins[name]:
        fail(f"pin {name} of {sys.argv[3]} differs from that of {sys.argv[2]}")
print(f"size and {len(raw_pins)} pins with their shapes and antenna values: the same")

_, raw = read_lef(sys.argv[3])
vias = 0
try:
    handle = open(sys.argv[4])
except OSError as error:
    fail(f"cannot read {sys.argv[4]}: {error.strerror}")
with handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{sys.argv[4]}:{number}: unread line")
        x1, y1, x2, y2 = (round(float(value) * DBU) for value in fields[1:])
        raw.setdefault(fields[0], kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))
        vias += 1
if vias == 0:
    fail(f"{sys.argv[4]} has no via boxes")
print(f"{vias} via boxes of signal wires read")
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
    fail(f"{failed} layers of {sys.argv[3]} and {sys.argv[4]} have shapes outside the abstract {sys.argv[2]}")
print(f"check abstract PASS  every shape of {sys.argv[3]} and {sys.argv[4]} lies inside the obstructions and pins of {sys.argv[2]}")
