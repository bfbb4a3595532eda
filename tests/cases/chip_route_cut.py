#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chip_route_cut.py : routed DEF with one net's wiring cut
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SEGMENT = re.compile(r"^\s+NEW (\S+) \( (\d+) (\d+) \) \( ([\d*]+) ([\d*]+) \)\s*;?\s*$")
VIA     = re.compile(r"^\s+NEW \S+ \( (\d+) (\d+) \) \S+\s*;?\s*$")


def nets(lines):
    """Line ranges of each net in the NETS section."""
    start = None
    name = None
    in_nets = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            return
        elif in_nets and words[:1] == ["-"]:
            start, name = index, words[1]
        if in_nets and start is not None and line.rstrip().endswith(";"):
            yield name, start, index
            start = None


def end_segment(lines, first, last):
    """A plain segment of a net with several paths that ends where nothing
    else of the net does, so that cutting it leaves one piece short of a pin."""
    if sum(1 for line in lines[first:last + 1] if line.split()[:1] == ["NEW"]) < 2:
        return None
    ends = {}
    points = []
    for index in range(first, last + 1):
        segment = SEGMENT.match(lines[index])
        via = VIA.match(lines[index])
        if segment:
            x1, y1, x2, y2 = segment.group(2, 3, 4, 5)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            points.append((index, (x1, y1), (x2, y2)))
            for point in ((x1, y1), (x2, y2)):
                ends[point] = ends.get(point, 0) + 1
        elif via:
            point = (via.group(1), via.group(2))
            ends[point] = ends.get(point, 0) + 1
    for index, start, stop in points:
        if (ends[start] == 1) != (ends[stop] == 1):
            return index
    return None


def middle_segment(lines, first, last):
    """A plain segment with a via at each end."""
    vias = {(m.group(1), m.group(2)) for m in map(VIA.match, lines[first:last + 1]) if m}
    for index in range(first, last + 1):
        match = SEGMENT.match(lines[index])
        if not match:
            continue
        x1, y1, x2, y2 = match.group(2, 3, 4, 5)
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if (x1, y1) in vias and (x2, y2) in vias:
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("out_def")
    parser.add_argument("--cut", choices=("end", "middle", "unrouted"), default="end")
    args = parser.parse_args()

    with open(args.routed_def) as source:
        lines = source.read().splitlines()

    for net, first, last in nets(lines):
        if args.cut == "unrouted":
            routed = next((i for i in range(first, last + 1) if "+ ROUTED" in lines[i]), None)
            if routed is None:
                continue
            removed = last - routed + 1
            lines[routed:last + 1] = ["      ;"]
            detail = f"{removed} lines of wiring"
            break
        pick = end_segment if args.cut == "end" else middle_segment
        index = pick(lines, first, last)
        if index is None:
            continue
        detail = lines.pop(index).strip().rstrip(" ;")
        if index == last:
            lines[index - 1] = lines[index - 1] + " ;"
        break
    else:
        sys.exit(f"chip_route_cut: no net with a {args.cut} cut")

    with open(args.out_def, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"chip_route_cut: net {net}, {args.cut} cut, removed {detail}")


if __name__ == "__main__":
    main()
