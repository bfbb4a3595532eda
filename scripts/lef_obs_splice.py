#!/usr/bin/env python3
# =============================================================================
# lef_obs_splice.py  Abstract with the obstructions of a newer layout
# =============================================================================
# python3 scripts/lef_obs_splice.py REFERENCE_LEF NEW_LEF OUT
#   writes REFERENCE_LEF with the OBS block of NEW_LEF, and fails unless both
#   have the same text outside their OBS blocks once each pin's block is
#   taken whole, in any order: a layout written again from a DEF lists its
#   supply pins first, and nothing else about its pins may differ.

import sys


def fail(message):
    print(f"lef_obs_splice: FAIL {message}")
    sys.exit(1)


def split(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    starts = [i for i, line in enumerate(lines) if line.split()[:1] == ["OBS"]]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} OBS blocks")
    end = next((i for i in range(starts[0] + 1, len(lines)) if lines[i].split() == ["END"]), None)
    if end is None:
        fail(f"{path} ends inside its OBS block")
    return lines, starts[0], end


def pin_blocks(lines):
    """Pins by name, and the other lines in order"""
    pins, rest, name, block = {}, [], None, []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name, block = words[1], [line]
        elif name is not None:
            block.append(line)
            if words == ["END", name]:
                if name in pins:
                    fail(f"pin {name} is listed twice")
                pins[name] = block
                name = None
        else:
            rest.append(line)
    return pins, rest


reference, ref_start, ref_end = split(sys.argv[1])
new, new_start, new_end = split(sys.argv[2])
ref_pins, ref_rest = pin_blocks(reference[:ref_start] + reference[ref_end + 1:])
new_pins, new_rest = pin_blocks(new[:new_start] + new[new_end + 1:])
if ref_rest != new_rest:
    fail(f"{sys.argv[2]} differs from {sys.argv[1]} outside its pins and obstructions")
if ref_pins.keys() != new_pins.keys():
    fail(f"the pins differ: {sorted(ref_pins.keys() ^ new_pins.keys())[:5]}")
differ = [name for name in ref_pins if ref_pins[name] != new_pins[name]]
if differ:
    fail(f"{len(differ)} pins differ, first {differ[0]}")
with open(sys.argv[3], "w") as out:
    out.write("\n".join(reference[:ref_start] + new[new_start:new_end + 1] + reference[ref_end + 1:]))
print(f"lef_obs_splice: {len(ref_pins)} pins of {sys.argv[1]} with the obstructions of {sys.argv[2]} in {sys.argv[3]}")
