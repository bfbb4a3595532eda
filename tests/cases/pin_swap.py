#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_swap.py : two signal pins of one edge trade places
# -----------------------------------------------------------------------------
# python3 tests/cases/pin_swap.py IN.def OUT.def FIRST SECOND

import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]

place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def block_of(name):
    match = re.search(r"\n\s*- " + re.escape(name) + r" \+ NET .*?;", pins, re.S)
    if not match:
        sys.exit(f"pin_swap: pin {name} not found in {source}")
    return match


one, two = block_of(first), block_of(second)
place_one, place_two = place.search(one.group(0)), place.search(two.group(0))
if not place_one or not place_two:
    sys.exit("pin_swap: a pin has no place")
swapped = {
    one.span(): place.sub(place_two.group(0), one.group(0), count=1),
    two.span(): place.sub(place_one.group(0), two.group(0), count=1),
}
for (low, high), block in sorted(swapped.items(), reverse=True):
    pins = pins[:low] + block + pins[high:]
open(target, "w").write(text[:start] + pins + text[end:])
print(f"pin_swap: {first} and {second} traded places in {target}")
