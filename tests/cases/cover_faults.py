#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cover_faults.py : cover abstracts and layouts with one fault each
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from lef_cover import Abstract, parse_box  # noqa: E402

HOLE_SIDE  = 4000
SHAPE_SIDE = 5000


def um(value):
    return f"{value / 1000:.3f}"


def rect_line(box):
    return f"     RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"


def obs_layer_lines(lines, layer):
    """Index of the LAYER line of one layer in the OBS block, and of the block's END"""
    inside = False
    found = None
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            return found, index
        elif inside and words[:2] == ["LAYER", layer]:
            found = index
    sys.exit("cover_faults: the LEF has no OBS block")


def write_lines(out, name, lines):
    path = os.path.join(out, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="cover abstract")
    parser.add_argument("gds", help="final layout")
    parser.add_argument("keepout", help="X1,Y1,X2,Y2 in um")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    keepout = parse_box(args.keepout, 1000)
    centre = keepout.center()

    # A hole in the middle of the largest Metal3 obstruction
    first, end = obs_layer_lines(lines, "Metal3")
    if first is None:
        sys.exit("cover_faults: no Metal3 obstruction")
    index = first + 1
    largest = None
    while index < end and lines[index].split()[:1] == ["RECT"]:
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in lines[index].split()[1:5])
        box = kdb.Box(x1, y1, x2, y2)
        if largest is None or box.area() > largest[1].area():
            largest = (index, box)
        index += 1
    row, box = largest
    hole = kdb.Box(box.center().x - HOLE_SIDE // 2, box.center().y - HOLE_SIDE // 2,
                   box.center().x + HOLE_SIDE // 2, box.center().y + HOLE_SIDE // 2)
    pieces = (kdb.Region(box) - kdb.Region(hole)).decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
    holed = lines[:row] + [rect_line(piece.bbox()) for piece in pieces.each()] + lines[row + 1:]
    path = write_lines(args.out, "hole.lef", holed)
    free = kdb.Region(hole) - Abstract(path).region("Metal3")
    if free.area() != hole.area():
        sys.exit(f"cover_faults: the Metal3 hole at {hole} is still covered")
    print(f"cover_faults: hole.lef, Metal3 free at ({um(hole.left)}, {um(hole.bottom)}) "
          f"to ({um(hole.right)}, {um(hole.top)})")

    # An obstruction on Metal2 in the keep-out
    square = kdb.Box(centre.x - SHAPE_SIDE // 2, centre.y - SHAPE_SIDE // 2,
                     centre.x + SHAPE_SIDE // 2, centre.y + SHAPE_SIDE // 2)
    first, end = obs_layer_lines(lines, "Metal2")
    added = lines[:first + 1] + [rect_line(square)] + lines[first + 1:]
    write_lines(args.out, "obs_in_keepout.lef", added)
    print(f"cover_faults: obs_in_keepout.lef, Metal2 obstruction at ({um(square.left)}, {um(square.bottom)})")

    # An obstruction on TopMetal2
    first, end = obs_layer_lines(lines, "TopMetal1")
    top = lines[:end] + ["    LAYER TopMetal2 ;", rect_line(kdb.Box(100000, 100000, 110000, 110000))] + lines[end:]
    write_lines(args.out, "topmetal2.lef", top)
    print("cover_faults: topmetal2.lef, a TopMetal2 obstruction")

    # An obstruction on a layer that the technology does not have
    unknown = lines[:end] + ["    LAYER Metal9 ;", rect_line(kdb.Box(100000, 100000, 110000, 110000))] + lines[end:]
    write_lines(args.out, "unknown_layer.lef", unknown)
    print("cover_faults: unknown_layer.lef, an obstruction on Metal9")

    # The first two signal pins swapped
    starts = [index for index, line in enumerate(lines) if line.split()[:1] == ["PIN"]]
    ends = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["END"] and len(words) == 2:
            ends[words[1]] = index
    signals = [index for index in starts if lines[index].split()[1] not in ("VDD", "VSS")]
    one, two = signals[0], signals[1]
    one_end, two_end = ends[lines[one].split()[1]], ends[lines[two].split()[1]]
    if one_end + 1 != two:
        sys.exit("cover_faults: the first two signal pins do not follow each other")
    swapped = lines[:one] + lines[two:two_end + 1] + lines[one:one_end + 1] + lines[two_end + 1:]
    write_lines(args.out, "pins_swapped.lef", swapped)
    print(f"cover_faults: pins_swapped.lef, {lines[one].split()[1]} after {lines[two].split()[1]}")

    # A Metal4 shape in the keep-out of the layout
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.top_cells()[0]
    cell.shapes(layout.layer(50, 0)).insert(square)
    path = os.path.join(args.out, "shape_in_keepout.gds")
    layout.write(path)
    print(f"cover_faults: {os.path.basename(path)}, Metal4 shape at ({um(square.left)}, {um(square.bottom)})")

    # NWell of an edge cell 0.1 um into the keep-out's west edge, as in the
    # base block's layouts, which only a check without a well margin fails
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.top_cells()[0]
    well = kdb.Box(keepout.left - 140, keepout.bottom + 10000, keepout.left + 100, keepout.bottom + 13780)
    cell.shapes(layout.layer(31, 0)).insert(well)
    path = os.path.join(args.out, "nwell_in_keepout.gds")
    layout.write(path)
    print(f"cover_faults: {os.path.basename(path)}, NWell 0.1 um into the keep-out at ({um(well.right)}, {um(well.bottom)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
