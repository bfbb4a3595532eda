#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_chip_route.py : open pins of a routed chip-level DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

REPORT_LIMIT = 10
SKIPPED      = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "VIARULE", "SITE", "NONDEFAULTRULE", "BEGINEXT")


class Unreadable(Exception):
    pass


# =============================================================================
# Geometry
# =============================================================================

def joined(a, b):
    """Rectangles that overlap or share an edge of non-zero length."""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def place_in_macro(rect, orientation, width, height, x, y):
    """LEF macro coordinates to DEF coordinates, placed by the lower-left corner."""
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        if orientation == "N":
            qx, qy = px, py
        elif orientation == "S":
            qx, qy = width - px, height - py
        elif orientation == "FN":
            qx, qy = width - px, py
        elif orientation == "FS":
            qx, qy = px, height - py
        elif orientation == "W":
            qx, qy = height - py, px
        elif orientation == "E":
            qx, qy = py, width - px
        elif orientation == "FW":
            qx, qy = py, px
        elif orientation == "FE":
            qx, qy = height - py, width - px
        else:
            raise Unreadable(f"orientation {orientation}")
        corners.append((qx + x, qy + y))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_pin_shape(rect, orientation, x, y):
    turn = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px), "E": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px), "FE": lambda px, py: (-py, -px),
    }
    if orientation not in turn:
        raise Unreadable(f"pin orientation {orientation}")
    (x1, y1), (x2, y2) = turn[orientation](rect[0], rect[1]), turn[orientation](rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


# =============================================================================
# LEF
# =============================================================================

def read_lef(path, dbu, tech=None):
    """Layers and vias of a technology LEF, or one macro's pins and obstructions."""
    tech = tech if tech is not None else {"layers": {}, "vias": {}, "macros": {}}
    macro = None
    section = []
    layer = None
    current = None
    with open(path) as lef:
        lines = [re.sub(r"#.*", "", line).split() for line in lef]
    for words in lines:
        if not words:
            continue
        key = words[0].upper()
        if key == "RECT" and words[1:2] == ["MASK"]:
            raise Unreadable(f"{path}: a RECT with a MASK, which is not read")
        if key in SKIPPED and not section:
            section = ["skip", words[1] if key in ("VIARULE", "SITE", "NONDEFAULTRULE") else words[0]]
        elif section[:1] == ["skip"]:
            if key == "END" and words[1:2] == [section[1]]:
                section = []
        elif key == "LAYER" and not section:
            current = {"name": words[1], "type": None, "width": None}
            section = ["layer", words[1]]
        elif section[:1] == ["layer"]:
            if key == "TYPE":
                current["type"] = words[1]
            elif key == "WIDTH" and len(words) >= 2 and current["width"] is None:
                current["width"] = round(float(words[1]) * dbu)
            elif key == "END" and words[1:2] == [section[1]]:
                tech["layers"][current["name"]] = current
                section = []
        elif key == "VIA" and not section:
            current = {"name": words[1], "shapes": []}
            section = ["via", words[1]]
        elif section[:1] == ["via"]:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(v) for v in words[1:5]]
                current["shapes"].append((layer, tuple(round(v * dbu) for v in numbers)))
            elif key == "END" and words[1:2] == [section[1]]:
                tech["vias"][current["name"]] = current["shapes"]
                section = []
        elif key == "MACRO" and not section:
            macro = {"name": words[1], "size": None, "pins": {}, "obs": []}
            section = ["macro", words[1]]
        elif section[:1] == ["macro"]:
            if key == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise Unreadable(f"macro {macro['name']} has an origin other than 0 0")
            elif key == "PIN":
                current = {"name": words[1], "use": "SIGNAL", "shapes": []}
                section = ["macro", section[1], "pin", words[1]]
                layer = None
            elif key == "OBS":
                section = ["macro", section[1], "obs"]
                layer = None
            elif section[2:3] == ["pin"]:
                if key == "USE":
                    current["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    numbers = [float(v) for v in words[1:5]]
                    current["shapes"].append((layer, tuple(round(v * dbu) for v in numbers)))
                elif key in ("POLYGON", "VIA"):
                    raise Unreadable(f"pin {current['name']} has a {key}, which is not read")
                elif key == "END" and words[1:2] == [section[3]]:
                    macro["pins"][current["name"]] = current
                    section = section[:2]
            elif section[2:3] == ["obs"]:
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    numbers = [float(v) for v in words[1:5]]
                    macro["obs"].append((layer, tuple(round(v * dbu) for v in numbers)))
                elif key in ("POLYGON", "VIA"):
                    raise Unreadable(f"obstruction {key}, which is not read")
                elif key == "END":
                    section = section[:2]
            elif key == "END" and words[1:2] == [section[1]]:
                tech["macros"][macro["name"]] = macro
                section = []
    return tech


# =============================================================================
# DEF
# =============================================================================

def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else None
    return int(units.group(1)), sections


def def_records(body):
    """Records of a DEF section, split at ' ; ' and started by '-'."""
    if body is None:
        return []
    records = []
    for chunk in re.split(r";\s*(?=-\s|\Z)", body.strip() + "\n"):
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] == "-":
            records.append(words[1:])
    return records


def read_components(body):
    components = {}
    for words in def_records(body):
        name, master = words[0], words[1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                components[name] = (master, x, y, words[index + 5])
                break
        else:
            raise Unreadable(f"component {name} is not placed")
    return components


def read_pins(body):
    pins = {}
    for words in def_records(body):
        name = words[0]
        net = words[words.index("NET") + 1] if "NET" in words else None
        if words.count("LAYER") != 1:
            raise Unreadable(f"top pin {name} has {words.count('LAYER')} shapes, one is read")
        at = words.index("LAYER")
        layer = words[at + 1]
        numbers = [w for w in words[at + 2:at + 12] if w not in ("(", ")")]
        rect = tuple(int(v) for v in numbers[:4])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orientation = words[index + 5]
                break
        else:
            raise Unreadable(f"top pin {name} is not placed")
        pins[name] = {"net": net, "layer": layer, "rect": place_pin_shape(rect, orientation, x, y)}
    return pins


def wire_rect(start, end, width, ext_start, ext_end):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        low, high = (x1, ext_start), (x2, ext_end)
        if x1 > x2:
            low, high = high, low
        return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half), "horizontal" if x1 != x2 else "point"
    if x1 == x2:
        low, high = (y1, ext_start), (y2, ext_end)
        if y1 > y2:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]), "vertical"
    raise Unreadable(f"diagonal wire ({x1} {y1}) ({x2} {y2})")


def read_route(words, tech, net):
    """Shapes of one net's ROUTED paths: (layer, rect, kind, group)."""
    shapes = []
    group = 0
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            if words[index] == "+" and index > 0:
                break
            index += 1
            continue
        index += 1
        layer = words[index]
        if layer not in tech["layers"]:
            raise Unreadable(f"net {net}: layer {layer}")
        width = tech["layers"][layer]["width"]
        index += 1
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                point = (x, y, ext)
                if previous is not None:
                    rect, kind = wire_rect(previous[:2], point[:2], width, previous[2], point[2])
                    shapes.append((layer, rect, kind, group))
                    group += 1
                previous = point
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:close])
                x, y = previous[:2]
                shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch", group))
                group += 1
                index = close + 1
            elif word in ("MASK", "TAPER", "STYLE", "TAPERRULE", "VIRTUAL"):
                raise Unreadable(f"net {net}: routing keyword {word} is not read")
            elif word in tech["vias"]:
                x, y = previous[:2]
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise Unreadable(f"net {net}: rotated via {word}")
                layers = []
                for via_layer, rect in tech["vias"][word]:
                    placed = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    shapes.append((via_layer, placed, "via " + word, group))
                    layers.append(via_layer)
                group += 1
                metals = [name for name in layers if tech["layers"].get(name, {}).get("type") == "ROUTING"]
                others = [name for name in metals if name != layer]
                if layer not in metals or len(others) != 1:
                    raise Unreadable(f"net {net}: via {word} does not land on {layer}")
                layer = others[0]
                width = tech["layers"][layer]["width"]
                previous = (x, y, width // 2)
                index += 1
            else:
                raise Unreadable(f"net {net}: '{word}' in a routed path")
    return shapes


def read_nets(body, tech):
    nets = {}
    for words in def_records(body):
        name = words[0]
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            connections.append(tuple(words[index + 1:close]))
            index = close + 1
        if "NONDEFAULTRULE" in words or "SHAPE" in words:
            raise Unreadable(f"net {name}: non-default rule or shaped wire, which is not read")
        shapes = []
        for keyword in ("ROUTED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                shapes = read_route(words[at - 1:], tech, name)
                break
        nets[name] = {"connections": connections, "shapes": shapes}
    return nets


# =============================================================================
# Connectivity
# =============================================================================

def pieces(shapes, metals):
    parent = list(range(len(shapes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def union(i, j):
        parent[find(i)] = find(j)

    by_group = defaultdict(list)
    for i, shape in enumerate(shapes):
        by_group[shape[3]].append(i)
    for members in by_group.values():
        for i in members[1:]:
            union(i, members[0])
    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if shapes[i][0] == shapes[j][0] and shapes[i][0] in metals and joined(shapes[i][1], shapes[j][1]):
                union(i, j)
    return len({find(i) for i in range(len(shapes))})


def block_edge(rect, box):
    if rect[0] == box[0]:
        return "west"
    if rect[2] == box[2]:
        return "east"
    if rect[1] == box[1]:
        return "south"
    if rect[3] == box[3]:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--access", help="write the access of every block pin to this file")
    args = parser.parse_args()

    try:
        dbu, sections = def_sections(args.def_file)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if sections[name] is None:
                raise Unreadable(f"no {name} section in {args.def_file}")
        if sections["VIAS"] and sections["VIAS"].strip():
            raise Unreadable("a VIAS section, which is not read")
        tech = read_lef(args.tech_lef, dbu)
        tech = read_lef(args.lef, dbu, tech)
        metals = {name for name, layer in tech["layers"].items() if layer["type"] == "ROUTING"}
        for name in metals:
            if not tech["layers"][name]["width"]:
                raise Unreadable(f"layer {name} has no width")
        components = read_components(sections["COMPONENTS"])
        top_pins = read_pins(sections["PINS"])
        nets = read_nets(sections["NETS"], tech)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check chip_route FAIL  cannot read: {error}")
        sys.exit(1)

    placed = {}
    for instance, (master_name, x, y, orientation) in components.items():
        master = tech["macros"].get(master_name)
        if master is None:
            print(f"check chip_route FAIL  no LEF macro {master_name} for {instance}")
            sys.exit(1)
        width, height = master["size"]
        box = place_in_macro((0, 0, width, height), orientation, width, height, x, y)
        obs = defaultdict(list)
        for layer, rect in master["obs"]:
            obs[layer].append(place_in_macro(rect, orientation, width, height, x, y))
        placed[instance] = {"master": master, "box": box, "obs": obs, "orientation": orientation,
                            "place": (width, height, x, y)}

    faults = []
    checked = 0
    access = []
    for name, net in sorted(nets.items()):
        shapes = net["shapes"]
        targets = []
        for connection in net["connections"]:
            if connection[0] == "PIN":
                pin = top_pins.get(connection[1])
                if pin is None:
                    faults.append(f"{name}: top pin {connection[1]} is not in PINS")
                    continue
                targets.append(("top", connection[1], pin["layer"], pin["rect"], None))
            else:
                instance, terminal = connection
                if instance not in placed:
                    faults.append(f"{name}: instance {instance} is not in COMPONENTS")
                    continue
                master = placed[instance]["master"]
                pin = master["pins"].get(terminal)
                if pin is None:
                    faults.append(f"{name}: {master['name']} has no pin {terminal}")
                    continue
                for layer, rect in pin["shapes"]:
                    targets.append(("block", f"{instance}/{terminal}", layer,
                                    place_in_macro(rect, placed[instance]["orientation"], *placed[instance]["place"]),
                                    instance))
        if len(net["connections"]) < 2:
            faults.append(f"{name}: {len(net['connections'])} connection")
            continue
        checked += 1
        if not shapes:
            faults.append(f"{name}: no wire")
            continue
        count = pieces(shapes, metals)
        if count != 1:
            faults.append(f"{name}: routed in {count} pieces")

        # Wire over an obstruction that lies on a pin is a short that the
        # router's rule check does not report.
        for instance, block in placed.items():
            covered = 0
            for layer, rect, _, _ in shapes:
                for obstruction in block["obs"].get(layer, ()):
                    covered += overlap_area(rect, obstruction)
            if covered:
                faults.append(f"{name}: {covered / dbu / dbu:.4f} um2 of routed shapes over obstructions of {instance}")
        for kind, label, layer, rect, instance in targets:
            touching = [shape for shape in shapes if shape[0] == layer and joined(shape[1], rect)]
            if not touching:
                faults.append(f"{name}: misses the {kind} pin {label} on {layer}")
                continue
            if kind != "block":
                continue
            box = placed[instance]["box"]
            inside = [shape for shape in shapes
                      if shape[0] in metals and overlap_area(shape[1], box) > 0]
            obs_gap = None
            obs_overlap = 0
            for shape in inside:
                for obstruction in placed[instance]["obs"].get(shape[0], ()):
                    if gap(shape[1], obstruction) > 1000:
                        continue
                    distance = gap(shape[1], obstruction)
                    obs_gap = distance if obs_gap is None else min(obs_gap, distance)
                    obs_overlap += overlap_area(shape[1], obstruction)
            depth = max((min(s[1][2], box[2]) - max(s[1][0], box[0])) if block_edge(rect, box) in ("west", "east")
                        else (min(s[1][3], box[3]) - max(s[1][1], box[1])) for s in inside) if inside else 0
            access.append({
                "net": name, "pin": label, "edge": block_edge(rect, box), "layer": layer,
                "last": sorted({(s[0], s[2].split()[0]) for s in touching}),
                "inside": len(inside), "depth": depth, "gap": obs_gap, "overlap": obs_overlap,
                "outside_pin": [s for s in inside if overlap_area(s[1], rect) < overlap_area(s[1], box)],
            })

    if checked == 0:
        faults.append("no net to check")

    if args.access:
        with open(args.access, "w") as out:
            out.write("net\tpin\tedge\tlayer\tlast_shapes\tshapes_inside\tdepth_um\tobs_gap_um\tobs_overlap_um2\toutside_pin\n")
            for entry in access:
                last = ",".join(f"{layer}:{kind}" for layer, kind in entry["last"])
                gap_text = "none" if entry["gap"] is None else f"{entry['gap'] / dbu:.3f}"
                out.write(f"{entry['net']}\t{entry['pin']}\t{entry['edge']}\t{entry['layer']}\t{last}\t"
                          f"{entry['inside']}\t{entry['depth'] / dbu:.3f}\t{gap_text}\t"
                          f"{entry['overlap'] / dbu / dbu:.4f}\t{len(entry['outside_pin'])}\n")

    by_edge = Counter()
    for entry in access:
        for layer, kind in entry["last"]:
            by_edge[(entry["pin"].split("/")[0], entry["edge"], layer, kind)] += 1
    for (instance, edge, layer, kind), number in sorted(by_edge.items()):
        print(f"access  {instance:<14} {edge:<6} {layer:<9} {kind:<11} {number:>4}")
    if access:
        touching_obs = sum(1 for entry in access if entry["gap"] == 0)
        deepest = max(entry["depth"] for entry in access) / dbu
        overlap = sum(entry["overlap"] for entry in access) / dbu / dbu
        outside = sum(len(entry["outside_pin"]) for entry in access)
        print(f"access  {len(access)} block pins, {touching_obs} with a wire at 0 um from an obstruction, "
              f"deepest {deepest:.3f} um into the block, {overlap:.4f} um2 over obstructions, "
              f"{outside} shapes inside the block outside their pin")

    for fault in faults[:REPORT_LIMIT]:
        print(f"fault   {fault}")
    if len(faults) > REPORT_LIMIT:
        print(f"fault   ... {len(faults) - REPORT_LIMIT} more")
    if faults:
        print(f"check chip_route FAIL  {len(faults)} faults in {checked} nets")
        sys.exit(1)
    print(f"check chip_route PASS  {checked} nets, each one piece touching all its pins")


if __name__ == "__main__":
    main()
