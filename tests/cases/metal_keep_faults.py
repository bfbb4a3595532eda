#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_keep_faults.py : release 1.3 layouts with one wire fault each
# -----------------------------------------------------------------------------
# python3 tests/cases/metal_keep_faults.py FINAL_DEF NET OUT_DIR

import os
import sys


def main():
    final, net, out = sys.argv[1:4]
    with open(final) as handle:
        lines = handle.read().split("\n")
    first = next((i for i, l in enumerate(lines) if l.strip().startswith(f"- {net} ")), None)
    if first is None:
        sys.exit(f"metal_keep_faults: no net {net} in {final}")
    last = first
    while not lines[last].rstrip().endswith(";"):
        last += 1
    metal5 = [i for i in range(first, last + 1) if "Metal5 (" in lines[i] and "NEW" in lines[i]]
    if not metal5:
        sys.exit(f"metal_keep_faults: {net} has no Metal5 wire")
    os.makedirs(out, exist_ok=True)

    # A branch of the touched net drawn on Metal5
    added = list(lines)
    x, y = lines[metal5[0]].split("(")[1].split()[:2]
    added[last] = added[last].rstrip().rstrip(";") + f"\n      NEW Metal5 ( {x} {y} ) ( {int(x) + 4800} * ) ;"
    with open(os.path.join(out, "metal5_branch.def"), "w") as handle:
        handle.write("\n".join(added))

    # A Metal5 wire of the touched net lost
    lost = [l for i, l in enumerate(lines) if i != metal5[0]]
    with open(os.path.join(out, "metal5_lost.def"), "w") as handle:
        handle.write("\n".join(lost))
    print(f"metal_keep_faults: {net} with a Metal5 branch and without its first Metal5 wire in {out}")


if __name__ == "__main__":
    main()
