#!/usr/bin/env python3
# =============================================================================
# check_metal_keep.py  Wires kept by a metal-only change
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_metal_def  # noqa: E402

CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}


def shapes(layout, name):
    found = set()
    for text in layout.nets[name]["elements"]:
        found.update(layout.element_shapes(text))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--stubs", required=True, help="stub elements that the change removed")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    views = eco_metal_def.read_lef(args.lef)
    start = eco_metal_def.Layout(args.start, *views)
    final = eco_metal_def.Layout(args.final, *views)
    stubs = {}
    with open(args.stubs) as handle:
        for line in handle:
            if line.strip():
                net, _, text = line.rstrip("\n").split("\t")
                stubs.setdefault(net, set()).update(start.element_shapes(text))

    failures = {"kept": [], "layers": [], "nets": []}
    changed = []
    for name in start.order:
        if name not in final.nets:
            failures["nets"].append(f"{name} is gone")
            continue
        before = shapes(start, name)
        after = shapes(final, name)
        if before == after and start.nets[name]["pins"] == final.nets[name]["pins"]:
            continue
        changed.append(name)
        lost = before - after - stubs.get(name, set())
        if lost:
            layer, box = sorted(lost)[0]
            failures["kept"].append(f"{name} lost {len(lost)} shapes, first on {layer} at {box}")
        for layer, box in sorted(after - before):
            if layer not in CHANGEABLE:
                failures["layers"].append(f"{name} has a new shape on {layer} at {box}")
                break
        for layer, box in sorted(stubs.get(name, set()) - (before - after)):
            if layer not in CHANGEABLE:
                failures["layers"].append(f"{name} keeps a listed stub on {layer} at {box}")
                break
    new = [name for name in final.order if name not in start.nets]
    for name in new:
        for layer, box in sorted(shapes(final, name)):
            if layer not in CHANGEABLE:
                failures["layers"].append(f"new net {name} has a shape on {layer} at {box}")
                break

    verdicts = [
        ("kept", "every shape of a touched net kept but the stubs of its cut pins"),
        ("layers", "new and removed shapes on Metal1 to Metal4 and Via1 to Via3 alone"),
        ("nets", "every net of the start layout still there"),
    ]
    status = 0
    for item, text in verdicts:
        if failures[item]:
            status = 1
            print(f"check {item:<6} FAIL  {failures[item][0]}" + (f" ({len(failures[item]) - 1} more)"
                                                                  if len(failures[item]) > 1 else ""))
        else:
            print(f"check {item:<6} PASS  {text}")
    print(f"metal_keep: {len(changed)} nets changed, {len(new)} new nets, "
          f"{sum(len(s) for s in stubs.values())} stub shapes removed")
    return status


if __name__ == "__main__":
    sys.exit(main())
