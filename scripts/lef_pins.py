#!/usr/bin/env python3
# =============================================================================
# lef_pins.py  Abstracts compared outside their obstructions
# =============================================================================
# python3 scripts/lef_pins.py REFERENCE_LEF LEF
#   prints the SHA-256 of each abstract without its OBS block, which holds
#   the size, the pins in their order, their shapes and antenna values, and
#   fails unless both are the same

import hashlib
import sys


def fail(message):
    print(f"check lef_pins FAIL  {message}")
    sys.exit(1)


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
for path in sys.argv[1:]:
    lines, pins = outside_obstructions(path)
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    sums.append(digest)
    print(f"lef_pins: {path}  {pins} pins, sha256 outside OBS {digest}")
if sums[0] != sums[1]:
    fail(f"{sys.argv[2]} differs from {sys.argv[1]} outside the obstructions")
print(f"check lef_pins PASS  size, pins, pin order, shapes and antenna values of {sys.argv[2]} are those of {sys.argv[1]}")
