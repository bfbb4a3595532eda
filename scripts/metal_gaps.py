#!/usr/bin/env python3
# =============================================================================
# metal_gaps.py  Route blockages of a metal-only change
# =============================================================================
# python metal_gaps.py GAPS DEF SPACING OUT --lef LEF [--lef LEF ...]
#
# GAPS are the free areas of the start layout's abstract, from
# abstract_fit.py. Each loses what lies within SPACING (um) of a wire of
# the start layout on its layer, so that no blockage overlaps or crowds a
# held wire and the router can close; the rest becomes OUT.

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_metal_def  # noqa: E402

EDGE = 2000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gaps")
    parser.add_argument("def_file")
    parser.add_argument("spacing", type=float)
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    free = {}
    with open(args.gaps) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                sys.exit(f"metal_gaps: {args.gaps}:{number}: unread line")
            box = kdb.Box(*(round(float(v) * 1000) for v in words[1:]))
            free.setdefault(words[0], kdb.Region()).insert(box)
    if not free:
        sys.exit(f"metal_gaps: {args.gaps} holds no free area")

    layout = eco_metal_def.Layout(args.def_file, *eco_metal_def.read_lef(args.lef))
    wires = {layer: kdb.Region() for layer in free}
    for name in layout.order:
        for text in layout.nets[name]["elements"]:
            for layer, box in layout.element_shapes(text):
                if layer in wires:
                    wires[layer].insert(kdb.Box(*box))
    # The port pins stand at the die's edge: the blockages keep off a band
    # along it, where no branch runs.
    die = layout.die
    inner = kdb.Region(kdb.Box(die[0] + EDGE, die[1] + EDGE, die[2] - EDGE, die[3] - EDGE))
    halo = round(args.spacing * 1000)
    count = 0
    with open(args.out, "w") as out:
        for layer in sorted(free):
            left = (free[layer].merged() - wires[layer].merged().sized(halo)) & inner
            for polygon in left.decompose_trapezoids_to_region(1).each():
                box = polygon.bbox()
                if box.width() <= 0 or box.height() <= 0:
                    continue
                out.write(f"{layer}\t{box.left / 1000:.3f}\t{box.bottom / 1000:.3f}\t"
                          f"{box.right / 1000:.3f}\t{box.top / 1000:.3f}\n")
                count += 1
    print(f"metal_gaps: {count} blockages of {', '.join(sorted(free))} in {args.out}")


if __name__ == "__main__":
    main()
