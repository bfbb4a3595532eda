#!/usr/bin/env python3
# =============================================================================
# macro_places.py  Macro places of two layouts compared
# =============================================================================
# python3 scripts/macro_places.py REFERENCE_DEF DEF MASTER...
#   fails unless every instance of the masters stands in both layouts with
#   the same name, place, orientation and status

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"check macros FAIL  {message}")
    sys.exit(1)


def read_macros(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {}
    inside = False
    ended = False
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in masters:
                match = COMPONENT.match(line)
                if not match:
                    fail(f"unread macro line in {path}: {line.strip()!r}")
                name, master, status, x, y, orient = match.groups()
                found[name] = (master, status, int(x), int(y), orient)
    if not ended:
        fail(f"{path} has no whole COMPONENTS section")
    if not found:
        fail(f"{path} holds no instance of {' '.join(sorted(masters))}")
    return found


if len(sys.argv) < 4:
    sys.exit("usage: macro_places.py REFERENCE_DEF DEF MASTER...")
masters = set(sys.argv[3:])
reference = read_macros(sys.argv[1], masters)
layout = read_macros(sys.argv[2], masters)
differ = sorted(name for name in reference.keys() | layout.keys() if reference.get(name) != layout.get(name))
if differ:
    name = differ[0]
    fail(f"{len(differ)} of {len(reference)} macros differ, first {name}: {reference.get(name)} in {sys.argv[1]}, "
         f"{layout.get(name)} in {sys.argv[2]}")
print(f"check macros PASS  {len(layout)} macros at the places, orientations and status of {sys.argv[1]}")
