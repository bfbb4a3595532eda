#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_shift.py : one macro moved west along its row
# -----------------------------------------------------------------------------
# python3 tests/cases/macro_shift.py IN.def OUT.def INSTANCE MICRONS

import re
import sys

source, target, instance, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"(\n\s*- " + re.escape(instance) + r" \S+ .*?\+ (?:FIRM|FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"macro_shift: {instance} not found in {source}")
moved = int(match.group(2)) - round(shift * units)
text = text[:match.start()] + match.group(1) + str(moved) + match.group(3) + text[match.end():]
open(target, "w").write(text)
print(f"macro_shift: {instance} moved {shift} um west in {target}")
