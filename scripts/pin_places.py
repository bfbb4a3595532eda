#!/usr/bin/env python3
# =============================================================================
# pin_places.py  Signal pin places read from a layout DEF
# =============================================================================
# python3 scripts/pin_places.py DEF OUT
#   writes one line a signal pin: name, direction, layer and box in DBU
# python3 scripts/pin_places.py --compare A B
#   fails unless both tables hold the same pins at the same places
# python3 scripts/pin_places.py --order A.def B.def
#   fails unless both layouts hold the same pins on the same edges and
#   layers, in the same order along each edge

import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HEADER = "pin\tdirection\tlayer\tx1\ty1\tx2\ty2\tstatus"


def fail(message):
    print(f"pin_places: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = next((i for i, line in enumerate(lines) if line.startswith("PINS ")), None)
    if start is None:
        fail(f"{path} has no PINS section")
    count = int(lines[start].split()[1])
    entries = []
    current = None
    for line in lines[start + 1:]:
        if line.startswith("END PINS"):
            break
        match = PIN_START.match(line)
        if match:
            current = {"pin": match.group(1), "text": match.group(3)}
            entries.append(current)
            continue
        if current is None:
            fail(f"unread line in PINS of {path}: {line.strip()!r}")
        current["text"] += " " + line.strip()
    else:
        fail(f"{path} has no END PINS")
    if len(entries) != count:
        fail(f"{path} declares {count} pins and holds {len(entries)}")

    pins = []
    for entry in entries:
        text = entry["text"]
        if "+ SPECIAL" in text or re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        layers = LAYER.findall(text)
        places = PLACE.findall(text)
        if not direction or len(layers) != 1 or len(places) != 1:
            fail(f"pin {entry['pin']} is not one shape on one layer with one place: {text.strip()!r}")
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y, orient = places[0]
        if orient != "N":
            fail(f"pin {entry['pin']} has orientation {orient}, only N is read")
        x, y = int(x), int(y)
        pins.append((entry["pin"], direction.group(1), layer,
                     x + int(x1), y + int(y1), x + int(x2), y + int(y2), status))
    if not pins:
        fail(f"{path} holds no signal pin")
    return pins


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = [line for line in lines if not line.startswith("#")]
    if not body or body[0] != HEADER:
        fail(f"{path} does not start with the header {HEADER!r}")
    rows = {}
    for line in body[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"unread line in {path}: {line!r}")
        rows[fields[0]] = fields
    return rows


if len(sys.argv) == 4 and sys.argv[1] == "--compare":
    first, second = read_table(sys.argv[2]), read_table(sys.argv[3])
    differ = sorted(name for name in first.keys() | second.keys() if first.get(name) != second.get(name))
    if differ:
        fail(f"{len(differ)} pins differ between {sys.argv[2]} and {sys.argv[3]}, first {differ[:5]}")
    print(f"pin_places: PASS {len(first)} pins at the same places in {sys.argv[2]} and {sys.argv[3]}")
    sys.exit(0)

def die_area(path):
    text = open(path).read()
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        fail(f"{path} has no rectangular DIEAREA")
    return [int(value) for value in match.groups()]


def edges(path):
    die_x1, die_y1, die_x2, die_y2 = die_area(path)
    sides = {}
    for name, _, layer, x1, y1, x2, y2, _ in read_def(path):
        if x1 <= die_x1:
            side, along = "west", (y1 + y2) / 2
        elif x2 >= die_x2:
            side, along = "east", (y1 + y2) / 2
        elif y1 <= die_y1:
            side, along = "south", (x1 + x2) / 2
        elif y2 >= die_y2:
            side, along = "north", (x1 + x2) / 2
        else:
            fail(f"pin {name} of {path} lies on no edge")
        sides.setdefault(side, []).append((along, name, layer))
    return {side: [(name, layer) for _, name, layer in sorted(pins)] for side, pins in sides.items()}


if len(sys.argv) == 4 and sys.argv[1] == "--order":
    first, second = edges(sys.argv[2]), edges(sys.argv[3])
    faults = []
    for side in sorted(first.keys() | second.keys()):
        mine, theirs = first.get(side, []), second.get(side, [])
        if mine != theirs:
            index = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
            faults.append(f"{side} edge: {len(mine)} and {len(theirs)} pins, first difference at position {index + 1}: "
                          f"{mine[index] if index < len(mine) else 'none'} against "
                          f"{theirs[index] if index < len(theirs) else 'none'}")
    if faults:
        fail("; ".join(faults))
    counts = ", ".join(f"{side} {len(pins)}" for side, pins in sorted(first.items()))
    print(f"pin_places: PASS the same pins, edges, layers and order along each edge in {sys.argv[2]} and {sys.argv[3]} ({counts})")
    sys.exit(0)

if len(sys.argv) != 3:
    sys.exit("usage: pin_places.py DEF OUT | --compare A B | --order A.def B.def")
pins = read_def(sys.argv[1])
with open(sys.argv[2], "w") as out:
    out.write(f"# Signal pins of {sys.argv[1]}, written by scripts/pin_places.py\n")
    out.write(HEADER + "\n")
    for pin in sorted(pins):
        out.write("\t".join(str(field) for field in pin) + "\n")
print(f"pin_places: {len(pins)} signal pins of {sys.argv[1]}")
