#!/usr/bin/env python3
# =============================================================================
# eco_metal_def.py  Metal-only change applied to a routed DEF
# =============================================================================

import argparse
import re
import sys

PRUNABLE = {"Metal1", "Metal2", "Metal3", "Via1", "Via2", "Via3"}
TAP_LAYERS = ("Metal2", "Metal3", "Metal4")
ORIENTS = {"N", "S", "FN", "FS"}
GRID = 10
AVOID_REACH = 2000
END_REACH = 1000


def fail(message):
    print(f"eco_metal_def: FAIL {message}")
    sys.exit(1)


# =============================================================================
# LEF: layer widths, vias and cell pins
# =============================================================================

def read_lef(paths):
    widths, vias, macros = {}, {}, {}
    for path in paths:
        layer = via = macro = pin = None
        port_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                elif key == "WIDTH" and layer and macro is None and via is None and len(words) >= 2 \
                        and layer not in widths:
                    try:
                        widths[layer] = float(words[1])
                    except ValueError:
                        pass
                elif key == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    vias[via] = []
                    layer = None
                elif via is not None and key == "LAYER":
                    port_layer = words[1]
                elif via is not None and key == "RECT":
                    vias[via].append((port_layer, tuple(float(w) for w in words[1:5])))
                elif via is not None and key == "END" and words[1:2] == [via]:
                    via = None
                elif key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                    layer = None
                elif macro and key == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and key == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif macro and pin and key == "LAYER":
                    port_layer = words[1]
                elif macro and pin and key == "RECT":
                    macros[macro]["pins"][pin].append((port_layer, tuple(float(w) for w in words[1:5])))
                elif macro and pin and key == "END" and words[1:2] == [pin]:
                    pin = None
                elif macro and key == "END" and words[1:2] == [macro]:
                    macro = None
    return widths, vias, macros


# =============================================================================
# DEF
# =============================================================================

def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, widths, vias, macros):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.widths, self.vias, self.macros = widths, dict(vias), macros
        self.components = {}
        self.tracks = {}
        self.nets = {}
        self.order = []
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            words = line.split()
            if words[:1] in (["VIAS"], ["COMPONENTS"], ["NETS"]):
                section = words[0]
                if section == "NETS":
                    self.nets_start = index
            elif words[:1] == ["END"] and words[1:2] == [section]:
                if section == "NETS":
                    self.nets_end = index
                section = None
            elif words[:1] == ["DIEAREA"]:
                self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[:1] == ["TRACKS"]:
                self.tracks.setdefault(words[-2], {})[words[1]] = (int(words[2]), int(words[6]))
            elif section == "VIAS" and words[:1] == ["-"]:
                self.read_generated_via(line)
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    self.components[plain(words[1])] = (words[2], int(match.group(2)), int(match.group(3)),
                                                        match.group(4))
            elif section == "NETS" and words[:1] == ["-"]:
                first = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                name = plain(words[1])
                self.nets[name] = self.parse_net(" ".join(self.lines[first:index + 1]))
                self.nets[name]["raw"] = words[1]
                self.order.append(name)
            index += 1

    def on_track(self, layer, point):
        tracks = self.tracks.get(layer, {})
        if set(tracks) != {"X", "Y"}:
            return False
        return all((value - tracks[axis][0]) % tracks[axis][1] == 0 for axis, value in zip("XY", point))

    def read_generated_via(self, line):
        words = line.replace(";", " ").split()
        name = words[1]

        def value(key, count):
            at = words.index(key)
            return [int(w) if re.match(r"-?\d+$", w) else w for w in words[at + 1:at + 1 + count]]

        if "CUTSIZE" not in words:
            fail(f"VIAS entry {name} is not a generated via")
        cut_x, cut_y = value("CUTSIZE", 2)
        bottom, cut_layer, top = value("LAYERS", 3)
        space_x, space_y = value("CUTSPACING", 2)
        enclosure = value("ENCLOSURE", 4)
        rows, cols = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_w, half_h = width / 2000, height / 2000
        self.vias[name] = [
            (bottom, (-half_w - enclosure[0] / 1000, -half_h - enclosure[1] / 1000,
                      half_w + enclosure[0] / 1000, half_h + enclosure[1] / 1000)),
            (cut_layer, (-half_w, -half_h, half_w, half_h)),
            (top, (-half_w - enclosure[2] / 1000, -half_h - enclosure[3] / 1000,
                   half_w + enclosure[2] / 1000, half_h + enclosure[3] / 1000))]

    def parse_net(self, text):
        body = text.strip()[1:].rstrip(";").strip()
        head, _, rest = body.partition(" + ")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        attributes, routing = [], None
        for part in re.split(r"\s\+\s", " + " + rest)[1:] if rest else []:
            if part.startswith("ROUTED"):
                routing = part[len("ROUTED"):]
            else:
                attributes.append(part.strip())
        elements = []
        if routing is not None:
            for chunk in re.split(r"\bNEW\b", routing):
                chunk = chunk.strip()
                if chunk:
                    elements.append(chunk)
        return {"pins": [(plain(i), p) for i, p in pins], "attributes": attributes, "elements": elements}

    # Element shapes in DBU: (layer, (x1, y1, x2, y2))
    def element_shapes(self, text):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        shapes = []
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    fail(f"unread point in '{text}'")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                values = [int(v) for v in tokens[index + 2:index + 6]]
                x, y = points[-1]
                shapes.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
                index += 7
            elif token == "TAPER":
                index += 1
            elif token in self.vias:
                x, y = points[-1]
                for via_layer, rect in self.vias[token]:
                    shapes.append((via_layer, (x + round(rect[0] * 1000), y + round(rect[1] * 1000),
                                               x + round(rect[2] * 1000), y + round(rect[3] * 1000))))
                index += 1
            else:
                fail(f"unread token {token} in '{text}'")
        if len(points) >= 2:
            half = round(self.widths[layer] * 500)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                                       max(x1, x2) + half, max(y1, y2) + half)))
        return shapes

    def pin_shapes(self, inst, pin):
        if inst not in self.components:
            fail(f"no component {inst}")
        master, x, y, orient = self.components[inst]
        if orient not in ORIENTS:
            fail(f"{inst} has orientation {orient}")
        width, height = (round(v * 1000) for v in self.macros[master]["size"])
        shapes = []
        for layer, (x1, y1, x2, y2) in self.macros[master]["pins"].get(pin, []):
            x1, y1, x2, y2 = (round(v * 1000) for v in (x1, y1, x2, y2))
            if orient in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if orient in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        if not shapes:
            fail(f"{master} has no shape for pin {pin}")
        return shapes


def touch(a, b):
    return a[0] == b[0] and a[1][0] <= b[1][2] and b[1][0] <= a[1][2] and a[1][1] <= b[1][3] and b[1][1] <= a[1][3]


def touches(shapes_a, shapes_b):
    return any(touch(a, b) for a in shapes_a for b in shapes_b)


# =============================================================================
# Stub of a cut pin
# =============================================================================

def prune(layout, net, pin):
    """Elements of the net's wire that serve only the cut pin, back to the
    first branch, a kept pin or a wire on Metal4 or above"""
    entry = layout.nets[net]
    shapes = [layout.element_shapes(text) for text in entry["elements"]]
    cut = layout.pin_shapes(*pin)
    kept_pins = [layout.pin_shapes(i, p) for i, p in entry["pins"] if (i, p) != pin and i != "PIN"]
    prunable = [prunable_element(text, element) for text, element in zip(entry["elements"], shapes)]
    count = len(shapes)
    links = [set() for _ in range(count + len(kept_pins))]
    for a in range(count):
        for b in range(a + 1, count):
            if touches(shapes[a], shapes[b]):
                links[a].add(b)
                links[b].add(a)
        for k, pin_shapes in enumerate(kept_pins):
            if touches(shapes[a], pin_shapes):
                links[a].add(count + k)
                links[count + k].add(a)
    anchors = [i for i in range(count) if not prunable[i]] + list(range(count, count + len(kept_pins)))

    def partition(removed):
        label = {}
        for start in anchors:
            if start in label:
                continue
            stack = [start]
            label[start] = start
            while stack:
                node = stack.pop()
                for other in links[node]:
                    if other not in label and other not in removed:
                        label[other] = start
                        stack.append(other)
        groups = {}
        for anchor in anchors:
            groups.setdefault(label[anchor], []).append(anchor)
        return sorted(sorted(g) for g in groups.values())

    removed = {i for i in range(count) if prunable[i] and touches(shapes[i], cut)}
    wanted = partition(set())
    changed = True
    while changed:
        changed = False
        for index in range(count):
            if index in removed or not prunable[index]:
                continue
            if not any(other in removed for other in links[index]):
                continue
            if partition(removed | {index}) == wanted:
                removed.add(index)
                changed = True
    if partition(removed) != wanted:
        fail(f"cutting {pin[0]}/{pin[1]} from {net} would split its wire")
    return removed, shapes


def prunable_element(text, shapes):
    """Wires and patches on Metal1 to Metal3, and vias up to Via3"""
    layers = {layer for layer, _ in shapes}
    if layers & {"Via1", "Via2", "Via3"}:
        return layers <= PRUNABLE | {"Metal4"}
    return layers <= PRUNABLE


# =============================================================================
# Apply
# =============================================================================

def read_change(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(" ")
            if words[0] not in ("use", "net", "cut", "join", "move"):
                fail(f"{path}:{number}: unread line '{text}'")
            lines.append(words)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="DEF with the change, new branches unrouted")
    parser.add_argument("--taps", required=True, help="tap of each net that gains pins")
    parser.add_argument("--nets", required=True, help="touched nets")
    parser.add_argument("--avoid", help="router markers of an earlier try: net, x, y in um")
    args = parser.parse_args()

    avoid = {}
    if args.avoid:
        with open(args.avoid) as handle:
            for line in handle:
                if line.strip():
                    net, x, y = line.split("\t")
                    avoid.setdefault(net, []).append((round(float(x) * 1000), round(float(y) * 1000)))

    widths, vias, macros = read_lef(args.lef)
    layout = Layout(args.def_file, widths, vias, macros)
    change = read_change(args.change)

    touched = []
    stub_lines = []
    ends = {}
    new_nets = []
    gained = {}
    stubs = {}

    def touch_net(name):
        if name not in touched:
            touched.append(name)

    # Connectivity
    for words in change:
        kind = words[0]
        if kind == "net":
            if words[1] in layout.nets:
                fail(f"new net {words[1]} exists")
            layout.nets[words[1]] = {"pins": [], "attributes": ["USE SIGNAL"], "elements": [], "raw": words[1]}
            layout.order.append(words[1])
            new_nets.append(words[1])
            touch_net(words[1])
        elif kind in ("cut", "move"):
            inst, pin, old = words[1], words[2], words[3]
            if old not in layout.nets or (inst, pin) not in layout.nets[old]["pins"]:
                fail(f"{inst}/{pin} is not on {old}")
            removed, shapes = prune(layout, old, (inst, pin))
            for index in removed:
                for layer, box in shapes[index]:
                    if layer in TAP_LAYERS:
                        ends.setdefault(old, []).append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
            entry = layout.nets[old]
            entry["pins"].remove((inst, pin))
            stub_lines.extend(f"{old}\t{inst}/{pin}\t{text}" for index, text in enumerate(entry["elements"])
                              if index in removed)
            entry["elements"] = [text for index, text in enumerate(entry["elements"]) if index not in removed]
            stubs[old] = stubs.get(old, 0) + len(removed)
            touch_net(old)
            print(f"eco_metal_def: {inst}/{pin} cut from {old}, {len(removed)} stub elements removed")
            if kind == "move":
                layout.nets[words[4]]["pins"].append((inst, pin))
                touch_net(words[4])
        elif kind == "join":
            inst, pin, net = words[1], words[2], words[3]
            if net not in layout.nets:
                fail(f"no net {net}")
            if any((inst, pin) in entry["pins"] for entry in layout.nets.values()):
                fail(f"{inst}/{pin} is still on a net")
            layout.nets[net]["pins"].append((inst, pin))
            touch_net(net)
            if net not in new_nets:
                gained.setdefault(net, []).append((inst, pin))

    # Taps: the point of each gaining net's wire, on Metal2 to Metal4,
    # nearest its new pins
    taps = []
    for net, pins in gained.items():
        entry = layout.nets[net]
        if not entry["elements"]:
            fail(f"{net} gains pins but has no wire to join")
        targets = [shape for pin in pins for shape in layout.pin_shapes(*pin)]
        centre = (sum((s[1][0] + s[1][2]) / 2 for s in targets) / len(targets),
                  sum((s[1][1] + s[1][3]) / 2 for s in targets) / len(targets))
        best = None
        for layer, point in nodes(layout, entry["elements"]):
            if any(abs(point[0] - ax) + abs(point[1] - ay) < AVOID_REACH for ax, ay in avoid.get(net, [])):
                continue
            if ends.get(net) and not any(abs(point[0] - ex) + abs(point[1] - ey) <= END_REACH
                                         for ex, ey in ends[net]):
                continue
            away = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
            if best is None or away < best[0]:
                best = (away, layer, point)
        if best is None:
            fail(f"{net} has no wire node on {', '.join(TAP_LAYERS)}")
        _, layer, (x, y) = best
        half = round(widths[layer] * 500)
        box = (x - half, y - half, x + half, y + half)
        taps.append((net, layer, box, pins))
        print(f"eco_metal_def: {net} gains {len(pins)} pins, tap on {layer} at "
              f"({box[0] / 1000:.3f} {box[1] / 1000:.3f}) ({box[2] / 1000:.3f} {box[3] / 1000:.3f}), "
              f"{best[0] / 1000:.1f} um from their centre")

    # DEF out: the NETS section written again for the touched nets only
    out = layout.lines[:layout.nets_start]
    out.append(f"NETS {len(layout.order)} ;")
    raw_entries = {}
    index = layout.nets_start + 1
    while index < layout.nets_end:
        first = index
        while not layout.lines[index].rstrip().endswith(";"):
            index += 1
        raw_entries[plain(layout.lines[first].split()[1])] = layout.lines[first:index + 1]
        index += 1
    for name in layout.order:
        if name not in touched:
            out.extend(raw_entries[name])
            continue
        entry = layout.nets[name]
        pins = " ".join(f"( {escape(i)} {p} )" for i, p in entry["pins"])
        text = f"    - {entry['raw']} {pins}"
        for attribute in entry["attributes"]:
            text += f" + {attribute}"
        out.append(text)
        if entry["elements"]:
            out.append("      + ROUTED " + entry["elements"][0])
            for element in entry["elements"][1:]:
                out.append("      NEW " + element)
        out[-1] += " ;"
    out.extend(layout.lines[layout.nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.out + ".stubs", "w") as handle:
        handle.write("\n".join(stub_lines) + "\n")
    with open(args.taps, "w") as handle:
        for net, layer, box, pins in taps:
            pin_text = " ".join(f"{i}/{p}" for i, p in pins)
            handle.write(f"{net}\t{layer}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\t{pin_text}\n")
    with open(args.nets, "w") as handle:
        for name in touched:
            handle.write(f"{name}\t{'new' if name in new_nets else 'gains' if name in gained else 'loses'}\n")
    print(f"eco_metal_def: {len(touched)} nets touched, {len(new_nets)} new, {len(taps)} taps, "
          f"{sum(stubs.values())} stub elements removed")


def nodes(layout, elements):
    """Path points and via places of a wire, with a layer from Metal2 to
    Metal4 at each, where a branch may end"""
    found = []
    for text in elements:
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                index += 4
            elif tokens[index] == "RECT":
                index += 7
            elif tokens[index] in layout.vias:
                metals = [l for l, _ in layout.vias[tokens[index]] if l.startswith("Metal")]
                for metal in metals:
                    if metal in TAP_LAYERS:
                        found.append((metal, points[-1]))
                points = []
                index += 1
            else:
                index += 1
        if layer in TAP_LAYERS and "RECT" not in tokens:
            found.extend((layer, point) for point in points)
    return found


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


if __name__ == "__main__":
    main()
