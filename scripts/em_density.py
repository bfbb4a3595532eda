#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# em_density.py : supply current density per layer against the kit
# -----------------------------------------------------------------------------

import argparse
import bisect
import csv
import math
import re
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Greatest distance from a via resistor's nodes to the centre of its via
VIA_REACH_UM = 3.0


class InputError(Exception):
    pass


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";")]


# =============================================================================
# Technology LEF
# =============================================================================

def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    order = []
    vias = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        layer = {"type": None, "width": None, "limit": None}
        for words in statements(body):
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE":
                    raise InputError(f"{path}: layer {name}: unread current rule '{' '.join(words)}'")
                layer["limit"] = float(words[2])
        layers[name] = layer
        if layer["type"] in ("ROUTING", "CUT"):
            order.append(name)

    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        current = None
        cuts = {}
        for words in statements(body):
            if "LAYER" in words:
                current = words[words.index("LAYER") + 1]
            elif "RECT" in words and current in layers and layers[current]["type"] == "CUT":
                start = words.index("RECT") + 1
                x0, y0, x1, y1 = (float(value) for value in words[start:start + 4])
                cuts.setdefault(current, []).append(abs(x1 - x0) * abs(y1 - y0))
        for cut, areas in cuts.items():
            vias[name] = {"cut": cut, "cuts": len(areas), "cut_area": areas[0]}
    if not order:
        raise InputError(f"{path}: no routing or cut layers")
    return layers, order, vias


# =============================================================================
# Macro LEF
# =============================================================================

def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
                    continue
                current = None
                rects = []
                for words in statements(pin_body):
                    if "LAYER" in words:
                        current = words[words.index("LAYER") + 1]
                    elif "RECT" in words:
                        start = words.index("RECT") + 1
                        rects.append((current, *(float(value) for value in words[start:start + 4])))
                    elif "POLYGON" in words:
                        raise InputError(f"{path}: {name} pin {pin_name}: polygons are not read")
                pins[pin_name] = rects
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def place_rect(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    ox, oy = origin
    width, height = size
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    else:
        raise InputError(f"macro orientation {orient} is not handled")
    return (ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1])


# =============================================================================
# DEF
# =============================================================================

def def_sections(path, wanted):
    sections = {name: [] for name in wanted}
    units = None
    active = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif active is None and words[0] in wanted:
                active = words[0]
            elif active is not None and words[:2] == ["END", active]:
                active = None
            elif active is not None:
                sections[active].append(line)
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in wanted:
        if not sections[name]:
            raise InputError(f"{path}: no {name} section")
    return units, sections


def def_statements(lines):
    return [words for words in statements("".join(lines)) if words and words[0] == "-"]


def read_def_vias(lines, units, tech_vias):
    vias = dict(tech_vias)
    for words in def_statements(lines):
        name = words[1]
        text = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        size = re.search(r"\+ CUTSIZE (\S+) (\S+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if layers and size:
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            area = float(size.group(1)) * float(size.group(2)) / units ** 2
            vias[name] = {"cut": layers.group(2), "cuts": cuts, "cut_area": area}
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
        if not rects:
            raise InputError(f"DEF via {name}: neither a via rule nor rectangles")
        vias[name] = {"rects": rects, "units": units}
    return vias


def resolve_via(name, vias, layers):
    via = vias.get(name)
    if via is None:
        raise InputError(f"via {name} is defined in neither the DEF nor the technology LEF")
    if "rects" in via:
        cut_rects = [r for r in via["rects"] if layers.get(r[0], {}).get("type") == "CUT"]
        if not cut_rects:
            raise InputError(f"via {name} has no cut rectangle")
        x0, y0, x1, y1 = (float(value) / via["units"] for value in cut_rects[0][1:])
        via = {"cut": cut_rects[0][0], "cuts": len(cut_rects), "cut_area": abs(x1 - x0) * abs(y1 - y0)}
        vias[name] = via
    return via


def read_special_nets(lines, units, nets):
    wires = {}
    via_points = {}
    supply_pins = {}
    for words in def_statements(lines):
        net = words[1]
        if net not in nets:
            continue
        supply_pins[net] = set(re.findall(r"\( \* (\S+) \)", " ".join(words)))
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                index += 3
                while index + 1 < len(words) and words[index] == "+" and words[index + 1] != "USE":
                    if words[index + 1] != "SHAPE":
                        raise InputError(f"special net {net}: '+ {words[index + 1]}' in a route is not read")
                    index += 3
                points = []
                via = None
                while index < len(words) and words[index] not in ("NEW", "+"):
                    if words[index] == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        last = points[-1] if points else None
                        x = last[0] if values[0] == "*" else float(values[0]) / units
                        y = last[1] if values[1] == "*" else float(values[1]) / units
                        points.append((x, y))
                        index = close + 1
                    else:
                        via = words[index]
                        index += 1
                if not points:
                    raise InputError(f"special net {net}: a route on {layer} without points")
                if via is not None:
                    via_points.setdefault(net, []).append((via, points[-1]))
                for start, end in zip(points, points[1:]):
                    wires.setdefault((net, layer), []).append((start, end, width))
                continue
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "SHAPE":
                    index += 3
                    continue
                if key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                    continue
                raise InputError(f"special net {net}: '+ {key}' is not read")
            index += 1
    missing = [net for net in nets if net not in supply_pins]
    if missing:
        raise InputError(f"no special net {', '.join(missing)} in the DEF")
    return wires, via_points, supply_pins


def read_macro_pins(lines, units, macros, supply_pins):
    shapes = {}
    for words in def_statements(lines):
        master = words[2]
        if master not in macros:
            continue
        text = " ".join(words)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text)
        if not place:
            raise InputError(f"macro {words[1]} is not placed")
        origin = (float(place.group(1)) / units, float(place.group(2)) / units)
        macro = macros[master]
        for net, pins in supply_pins.items():
            for pin in pins:
                for layer, *rect in macro["pins"].get(pin, []):
                    shapes.setdefault((net, layer), []).append(
                        place_rect(rect, origin, place.group(3), macro["size"]))
    return shapes


# =============================================================================
# Widths of the grid
# =============================================================================

class WireIndex:
    """Rectangles of one net and layer, looked up by the points they hold."""

    def __init__(self, wires, pin_rects):
        self.boxes = []
        for (x0, y0), (x1, y1), width in wires:
            half = width / 2
            if y0 == y1:
                self.boxes.append((min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half, "grid wire"))
            elif x0 == x1:
                self.boxes.append((x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half, "grid wire"))
            else:
                raise InputError("a diagonal special wire is not read")
        for x0, y0, x1, y1 in pin_rects:
            self.boxes.append((x0, y0, x1, y1, "macro pin"))
        self.boxes.sort(key=lambda box: box[1])
        self.starts = [box[1] for box in self.boxes]
        self.tallest = max((box[3] - box[1] for box in self.boxes), default=0.0)

    def width(self, start, end):
        """Widest cross-section of a shape that holds both points, or None."""
        (x0, y0), (x1, y1) = start, end
        low, high = min(y0, y1), max(y0, y1)
        first = bisect.bisect_left(self.starts, high - self.tallest - 1e-6)
        best = None
        for box in self.boxes[first:]:
            if box[1] > low + 1e-6:
                break
            bx0, by0, bx1, by1, kind = box
            if not (bx0 - 1e-6 <= min(x0, x1) and max(x0, x1) <= bx1 + 1e-6 and by1 + 1e-6 >= high):
                continue
            if y0 == y1 and x0 != x1:
                width = by1 - by0
            elif x0 == x1 and y0 != y1:
                width = bx1 - bx0
            else:
                width = min(bx1 - bx0, by1 - by0)
            if best is None or width > best[0]:
                best = (width, kind)
        return best


class ViaIndex:
    def __init__(self, points):
        self.cells = {}
        for via, (x, y) in points:
            self.cells.setdefault((int(x // VIA_REACH_UM), int(y // VIA_REACH_UM)), []).append((x, y, via))

    def nearest(self, nodes):
        best = None
        for x, y in nodes:
            cx, cy = int(x // VIA_REACH_UM), int(y // VIA_REACH_UM)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for vx, vy, via in self.cells.get((cx + dx, cy + dy), []):
                        distance = math.hypot(vx - x, vy - y)
                        if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                            best = (distance, via)
        return best


# =============================================================================
# Current per resistor
# =============================================================================

def read_currents(path):
    handle = open(path, newline="")
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None:
        raise InputError(f"{path}: empty")
    header = [field.strip() for field in header]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: missing column {', '.join(repr(c) for c in missing)}")
    index = [header.index(column) for column in COLUMNS]
    for number, row in enumerate(reader, start=2):
        try:
            fields = [row[i] for i in index]
            yield (fields[0], (float(fields[1]), float(fields[2])),
                   fields[3], (float(fields[4]), float(fields[5])), float(fields[6]))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unread line {','.join(row)}")
    handle.close()


def analyse(net, path, layers, order, vias, wires, via_points, pin_shapes):
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    wire_index = {}
    via_index = {}
    peaks = {}
    rows = 0

    for layer0, node0, layer1, node1, amps in read_currents(path):
        rows += 1
        for layer in (layer0, layer1):
            if layer not in routing:
                raise InputError(f"{path}: layer {layer} is not a routing layer of the technology LEF")
        milliamps = abs(amps) * 1000.0

        if layer0 == layer1:
            layer = layer0
            if layer not in wire_index:
                wire_index[layer] = WireIndex(wires.get((net, layer), []), pin_shapes.get((net, layer), []))
            found = wire_index[layer].width(node0, node1)
            if found is None:
                width, basis = layers[layer]["width"], "cell pin, minimum width"
                if width is None:
                    raise InputError(f"layer {layer} has no WIDTH in the technology LEF")
            else:
                width, basis = found
            density = milliamps / width
            where = ((node0[0] + node1[0]) / 2, (node0[1] + node1[1]) / 2)
            record = (density, milliamps, width, basis, where)
        else:
            low, high = sorted((order.index(layer0), order.index(layer1)))
            between = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
            if len(between) != 1:
                raise InputError(f"{path}: {layer0} to {layer1} is not one cut layer")
            layer = between[0]
            if layer not in via_index:
                points = [(via, point) for via, point in via_points.get(net, [])
                          if resolve_via(via, vias, layers)["cut"] == layer]
                via_index[layer] = ViaIndex(points)
            found = via_index[layer].nearest((node0, node1))
            if found is None:
                raise InputError(f"{path}: no {layer} via of {net} within {VIA_REACH_UM} um of {node0}")
            via = resolve_via(found[1], vias, layers)
            density = milliamps / via["cuts"]
            record = (density, milliamps, via["cut_area"], f"{via['cuts']} cuts", node0)

        # Cell pins stand at the layer's minimum width, a bound on their density
        bound = record[3] == "cell pin, minimum width"
        entry = peaks.setdefault((layer, bound), {"count": 0, "peak": None})
        entry["count"] += 1
        if entry["peak"] is None or record[0] > entry["peak"][0]:
            entry["peak"] = record

    if rows == 0:
        raise InputError(f"{path}: no resistors")
    return rows, peaks


# =============================================================================
# Report
# =============================================================================

def report(net, path, rows, peaks, layers, order, out, notes):
    failures = []
    out.append(f"em_density: {net} from {path}, {rows} resistors")
    out.append(f"{'net':<4} {'layer':<10} {'shapes':<10} {'resistors':>9} {'peak mA':>9} {'density':>9} "
               f"{'unit':<6} {'limit':>7} {'use %':>6} {'by area':>7}  at peak")
    for layer, bound in sorted(peaks, key=lambda key: (order.index(key[0]), key[1])):
        entry = peaks[(layer, bound)]
        density, milliamps, size, basis, where = entry["peak"]
        cut = layers[layer]["type"] == "CUT"
        unit = "mA/cut" if cut else "mA/um"
        shapes = "vias" if cut else ("cell pins" if bound else "grid, pins")
        limit = layers[layer]["limit"]
        area_text = "-"
        if limit is None:
            limit_text, use_text = "none", "n/a"
            notes.append(f"{net} {layer}: the kit states no DCCURRENTDENSITY, so nothing is compared")
        else:
            use = 100.0 * density / limit
            limit_text, use_text = f"{limit:7.3f}", f"{use:6.2f}"
            if use > 100.0:
                failures.append(f"{net} {layer}: {density:.4f} {unit} over the limit of {limit} {unit}")
            if cut:
                # The same figure read as a density per um2 of cut area
                area_use = 100.0 * density / (limit * size)
                area_text = f"{area_use:7.2f}"
                if area_use > 100.0:
                    failures.append(f"{net} {layer}: {density:.4f} mA/cut over {limit} mA/um2 of cut area")
        if cut:
            at = f"{basis} of {size:.4f} um2, ({where[0]:.2f}, {where[1]:.2f})"
        else:
            at = f"{basis} {size:.2f} um, ({where[0]:.2f}, {where[1]:.2f})"
        out.append(f"{net:<4} {layer:<10} {shapes:<10} {entry['count']:>9} {milliamps:9.4f} {density:9.4f} "
                   f"{unit:<6} {limit_text:>7} {use_text:>6} {area_text:>7}  {at}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Peak supply current density per layer against the kit's limits")
    parser.add_argument("--tech", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro with supply pins")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("currents", nargs="+", metavar="NET=CSV", help="current file of the IR check per net")
    args = parser.parse_args()

    lines = []
    failures = []
    notes = []
    try:
        sources = []
        for item in args.currents:
            if "=" not in item:
                raise InputError(f"'{item}' is not NET=CSV")
            sources.append(tuple(item.split("=", 1)))
        nets = [net for net, _ in sources]

        layers, order, tech_vias = read_tech(args.tech)
        macros = read_macros(args.lef)
        units, sections = def_sections(args.def_path, ("VIAS", "COMPONENTS", "SPECIALNETS"))
        vias = read_def_vias(sections["VIAS"], units, tech_vias)
        wires, via_points, supply_pins = read_special_nets(sections["SPECIALNETS"], units, nets)
        pin_shapes = read_macro_pins(sections["COMPONENTS"], units, macros, supply_pins)

        for net, path in sources:
            rows, peaks = analyse(net, path, layers, order, vias, wires, via_points, pin_shapes)
            failures += report(net, path, rows, peaks, layers, order, lines, notes)
    except (InputError, OSError) as error:
        failures.append(f"error: {error}")

    for note in notes:
        lines.append(f"em_density: note: {note}")
    for failure in failures:
        lines.append(f"em_density: FAIL {failure}")
    if failures:
        lines.append("em_density: FAIL")
    elif notes:
        lines.append("em_density: PASS, every peak within the kit's limit where the kit states one")
    else:
        lines.append("em_density: PASS, every peak within the kit's limit")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
