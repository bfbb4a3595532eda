#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cover_closed_pin.py : cover abstract with one pin's access closed
# -----------------------------------------------------------------------------

import argparse
import sys


def pin_shape(lines, pin):
    inside = False
    layer = None
    for line in lines:
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif inside and words == ["END", pin]:
            break
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            return layer, [float(value) for value in words[1:5]]
    sys.exit(f"cover_closed_pin: no pin {pin} with a rectangle")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--mode", choices=("cap", "wall"), required=True)
    args = parser.parse_args()

    with open(args.lef) as lef:
        lines = lef.read().splitlines()
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit("cover_closed_pin: no SIZE")
    width, height = float(size[1]), float(size[3])
    layer, (x1, y1, x2, y2) = pin_shape(lines, args.pin)

    # A cap lies over the outer half of the pin. A wall stands across its
    # outer end just outside the outline, so that no wire or via can reach
    # the pin without touching it.
    depth, margin = 0.5, 0.3
    if x1 == 0:
        cap = (x1, y1, (x1 + x2) / 2, y2)
        wall = (-depth, y1 - margin, 0, y2 + margin)
    elif x2 == width:
        cap = ((x1 + x2) / 2, y1, x2, y2)
        wall = (width, y1 - margin, width + depth, y2 + margin)
    elif y1 == 0:
        cap = (x1, y1, x2, (y1 + y2) / 2)
        wall = (x1 - margin, -depth, x2 + margin, 0)
    elif y2 == height:
        cap = (x1, (y1 + y2) / 2, x2, y2)
        wall = (x1 - margin, height, x2 + margin, height + depth)
    else:
        sys.exit(f"cover_closed_pin: pin {args.pin} is not on an edge")
    shape = cap if args.mode == "cap" else wall

    try:
        obs = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
    except StopIteration:
        sys.exit("cover_closed_pin: no OBS block")
    lines[obs + 1:obs + 1] = [f"    LAYER {layer} ;", "     RECT  " + " ".join(f"{value:.3f}" for value in shape) + " ;"]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cover_closed_pin: {args.pin} on {layer} closed by a {args.mode} {' '.join(f'{value:.3f}' for value in shape)}")


if __name__ == "__main__":
    main()
