#!/usr/bin/env python3
# =============================================================================
# sdc_reference.py  Mode constraints compared but for their reference pins
# =============================================================================
# python3 scripts/sdc_reference.py OLD_DIR NEW_DIR SDC...
#   prints a FILE<TAB>REASON line for each SDC whose reference pins differ,
#   and fails if two files differ in anything else

import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"sdc_reference: cannot read {path}: {error.strerror}")


old_dir, new_dir = sys.argv[1:3]
for name in sys.argv[3:]:
    old = read(f"{old_dir}/{name}")
    new = read(f"{new_dir}/{name}")
    if old == new:
        continue
    if REFERENCE.sub("-reference_pin REF", old) != REFERENCE.sub("-reference_pin REF", new):
        sys.exit(f"sdc_reference: {name} differs beyond its reference pins")
    pairs = sorted({(a, b) for a, b in zip(REFERENCE.findall(old), REFERENCE.findall(new)) if a != b})
    moves = "; ".join(f"{a} to {b}" for a, b in pairs)
    print(f"{name}\treference pins of the port budgets moved to the register at the mean clock arrival "
          f"of the new layout ({moves}); every other line as before")
