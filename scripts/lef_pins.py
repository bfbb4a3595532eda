#!/usr/bin/env python3
# =============================================================================
# lef_pins.py  Abstracts compared outside their obstructions
# =============================================================================
# python3 scripts/lef_pins.py REFERENCE_LEF LEF
#   prints the SHA-256 of each abstract without its OBS block and its
#   antenna values, which holds the size and the pins in their order with
#   their shapes, fails unless both are the same, and lists the pins whose
#   antenna values differ

import hashlib
import sys


def fail(message):
    print(f"check lef_pins FAIL  {message}")
    sys.exit(1)


def antenna_lines(lines):
    pins = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[:1] and words[0].startswith("ANTENNA"):
            pins.setdefault(name, []).append(" ".join(words))
    return pins


def outside_obstructions(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    kept = []
    inside = False
    blocks = 0
    pins = 0
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
                blocks += 1
            elif inside and words == ["END"]:
                inside = False
            elif not inside:
                kept.append(line.rstrip("\n"))
                if words[:1] == ["PIN"]:
                    pins += 1
    if inside:
        fail(f"{path} ends inside an OBS block")
    if blocks != 1 or pins == 0:
        fail(f"{path} has {blocks} OBS blocks and {pins} pins")
    return kept, pins


if len(sys.argv) != 3:
    sys.exit("usage: lef_pins.py REFERENCE_LEF LEF")
sums = []
antennas = []
for path in sys.argv[1:]:
    lines, pins = outside_obstructions(path)
    kept = [line for line in lines if not line.split()[:1] or not line.split()[0].startswith("ANTENNA")]
    digest = hashlib.sha256("\n".join(kept).encode()).hexdigest()
    sums.append(digest)
    antennas.append(antenna_lines(lines))
    print(f"lef_pins: {path}  {pins} pins, sha256 outside OBS and antenna values {digest}")
if sums[0] != sums[1]:
    fail(f"{sys.argv[2]} differs from {sys.argv[1]} outside the obstructions and antenna values")
changed = sorted(name for name in antennas[0].keys() | antennas[1].keys()
                 if antennas[0].get(name) != antennas[1].get(name))
print(f"lef_pins: antenna values differ on {len(changed)} pins{', first ' + ' '.join(changed[:6]) if changed else ''}")
print(f"check lef_pins PASS  size, pins, pin order and shapes of {sys.argv[2]} are those of {sys.argv[1]}")
