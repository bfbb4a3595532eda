#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_cover.py : block abstract with a full obstruction cover
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUT_LAYERS     = ("Via1", "Via2", "Via3", "Via4", "TopVia1")


class Unreadable(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

class Abstract:
    """One LEF macro with its lines, pins and obstructions"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.dbu = 1000
        self.macro = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = []
        self.pin_lines = {}
        self.pin_spans = {}
        self.header = []
        self.obs_span = None
        self.macro_end = None
        self.obstructions = {}
        self.pin_shapes = {}
        self._parse()

    def _fail(self, number, text):
        raise Unreadable(f"{self.path}:{number}: {text}")

    def _parse(self):
        pin = None
        port = False
        obs_start = None
        layer = None
        for index, line in enumerate(self.lines):
            number = index + 1
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]

            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                self.dbu = int(float(words[2]))
            elif keyword == "MACRO":
                if self.macro is not None:
                    self._fail(number, "a second MACRO, one is expected")
                self.macro = words[1]
            elif self.macro is None:
                continue

            elif obs_start is not None:
                if words == ["END"]:
                    self.obs_span = (obs_start, index)
                    obs_start = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    self._add(self.obstructions, layer, words, number)
                elif keyword in ("POLYGON", "VIA", "PATH"):
                    self._fail(number, f"{keyword} in OBS is not read")

            elif pin is not None:
                if words == ["END", pin]:
                    self.pin_spans[pin] = (self.pin_spans[pin], index)
                    pin = None
                    continue
                self.pin_lines[pin].append(" ".join(line.split()))
                if keyword == "PORT":
                    port = True
                elif keyword == "END" and port:
                    port = False
                elif port and keyword == "LAYER":
                    layer = words[1]
                elif port and keyword == "RECT":
                    self._add(self.pin_shapes, layer, words, number)
                elif port and keyword in ("POLYGON", "VIA", "PATH"):
                    self._fail(number, f"{keyword} in pin {pin} is not read")

            elif keyword == "PIN":
                pin = words[1]
                if pin in self.pin_lines:
                    self._fail(number, f"pin {pin} given twice")
                self.pins.append(pin)
                self.pin_lines[pin] = []
                self.pin_spans[pin] = index
            elif keyword == "OBS":
                if self.obs_span is not None:
                    self._fail(number, "a second OBS block")
                obs_start = index
            elif keyword == "END" and words[1:2] == [self.macro]:
                self.macro_end = index
                break
            else:
                if keyword == "SIZE":
                    self.size = (self._value(words[1], number), self._value(words[3], number))
                elif keyword == "ORIGIN":
                    self.origin = (self._value(words[1], number), self._value(words[2], number))
                self.header.append(" ".join(line.split()))

        if self.macro is None or self.macro_end is None:
            raise Unreadable(f"{self.path}: no complete MACRO")
        if self.size is None:
            raise Unreadable(f"{self.path}: MACRO {self.macro} has no SIZE")
        if pin is not None or obs_start is not None:
            raise Unreadable(f"{self.path}: a PIN or OBS block is not closed")
        if self.origin != (0.0, 0.0):
            raise Unreadable(f"{self.path}: ORIGIN {self.origin} is not read, only 0 0")

    def _value(self, text, number):
        try:
            return round(float(text) * self.dbu)
        except ValueError:
            self._fail(number, f"'{text}' is not a number")

    def _add(self, shapes, layer, words, number):
        if layer is None:
            self._fail(number, "RECT before any LAYER")
        if "MASK" in words:
            self._fail(number, "RECT with MASK is not read")
        if len(words) < 6 or words[5] != ";":
            self._fail(number, "unread RECT line")
        x1, y1, x2, y2 = (self._value(word, number) for word in words[1:5])
        shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))

    def block(self):
        return kdb.Box(0, 0, self.size[0], self.size[1])

    def region(self, layer):
        """Obstructions and pin shapes of one layer, merged"""
        shapes = kdb.Region()
        shapes += self.obstructions.get(layer, kdb.Region())
        shapes += self.pin_shapes.get(layer, kdb.Region())
        return shapes.merged()

    def layers(self):
        return set(self.obstructions) | set(self.pin_shapes)


def parse_box(text, dbu):
    try:
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in text.split(","))
    except ValueError:
        raise Unreadable(f"keep-out '{text}' is not X1,Y1,X2,Y2 in um")
    if x1 >= x2 or y1 >= y2:
        raise Unreadable(f"keep-out '{text}' is empty")
    return kdb.Box(x1, y1, x2, y2)


# =============================================================================
# Cover
# =============================================================================

def rectangles(region):
    """The fewer of the horizontal and vertical slicings of a region"""
    best = None
    for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids):
        pieces = region.decompose_trapezoids_to_region(mode)
        boxes = [polygon.bbox() for polygon in pieces.each()]
        if any(not polygon.is_box() for polygon in pieces.each()):
            continue
        if best is None or len(boxes) < len(best):
            best = boxes
    if best is None:
        raise Unreadable("a cover region does not slice into rectangles")
    check = kdb.Region()
    for box in best:
        check.insert(box)
    if not (check ^ region).is_empty():
        raise Unreadable("the rectangles of a cover region differ from the region")
    return sorted(best, key=lambda box: (box.bottom, box.left))


def cover(abstract, keepout):
    free = kdb.Region(abstract.block()) - kdb.Region(keepout)
    result = []
    for layer in ROUTING_LAYERS + CUT_LAYERS:
        region = (free - abstract.pin_shapes.get(layer, kdb.Region())).merged()
        result.append((layer, rectangles(region)))
    return result


def reordered(abstract, lines, order):
    """The lines with the PIN blocks in the order of another abstract"""
    if sorted(order) != sorted(abstract.pins):
        missing = sorted(set(order) ^ set(abstract.pins))
        raise Unreadable(f"the pins differ from those of the order abstract: {' '.join(missing[:8])}")
    spans = [abstract.pin_spans[pin] for pin in abstract.pins]
    first = min(start for start, _ in spans)
    last = max(end for _, end in spans)
    inside = set()
    for start, end in spans:
        inside.update(range(start, end + 1))
    for index in range(first, last + 1):
        if index not in inside and lines[index].strip():
            raise Unreadable(f"{abstract.path}:{index + 1}: a line between the PIN blocks, which cannot be reordered")
    body = []
    for pin in order:
        start, end = abstract.pin_spans[pin]
        body.extend(lines[start:end + 1])
    return lines[:first] + body + lines[last + 1:]


def write(abstract, layers, path, order=None):
    def um(value):
        return f"{value / abstract.dbu:.3f}".rstrip("0").rstrip(".")

    start, end = abstract.obs_span if abstract.obs_span else (abstract.macro_end, abstract.macro_end - 1)
    body = ["  OBS"]
    for layer, boxes in layers:
        body.append(f"    LAYER {layer} ;")
        for box in boxes:
            body.append(f"     RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
    body.append("  END")

    # The obstructions follow the pins, so reordering the pins first leaves
    # the OBS span where it was.
    lines = abstract.lines
    if order is not None:
        if abstract.obs_span and abstract.obs_span[0] < max(end for _, end in abstract.pin_spans.values()):
            raise Unreadable(f"{abstract.path}: OBS before the last PIN, which the reordering does not handle")
        lines = reordered(abstract, lines, order)
    lines = lines[:start] + body + lines[end + 1:]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="abstract of the final layout")
    parser.add_argument("out")
    parser.add_argument("--keepout", required=True, help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--pin-order", help="abstract whose PIN order the cover takes")
    args = parser.parse_args()

    try:
        abstract = Abstract(args.source)
        keepout = parse_box(args.keepout, abstract.dbu)
        if not abstract.block().contains(keepout.p1) or not abstract.block().contains(keepout.p2):
            raise Unreadable(f"keep-out {args.keepout} is not inside the block")
        for layer in abstract.pin_shapes:
            if layer not in ROUTING_LAYERS + CUT_LAYERS:
                raise Unreadable(f"pins on {layer}, which the cover does not keep clear")
        layers = cover(abstract, keepout)
        order = Abstract(args.pin_order).pins if args.pin_order else None
        write(abstract, layers, args.out, order)
    except Unreadable as error:
        print(f"lef_cover: {error}")
        return 1

    block = abstract.block().area()
    for layer, boxes in layers:
        area = sum(box.area() for box in boxes)
        print(f"lef_cover: {layer:9s} {len(boxes):5d} rectangles {area / abstract.dbu ** 2:14.3f} um2 "
              f"{100.0 * area / block:6.2f} % of the block")
    print(f"lef_cover: {abstract.macro}, {len(abstract.pins)} pins of {args.source} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
