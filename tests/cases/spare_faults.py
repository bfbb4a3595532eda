#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_faults.py : release 1.2 layouts with one spare-cell fault each
# -----------------------------------------------------------------------------
# python3 tests/cases/spare_faults.py GOOD_DEF OUT_DIR --lef LEF [--lef LEF ...]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spare  # noqa: E402

MISSING_CELL = "spare_g01_xor"
MOVED_PIN = ("spare_g01_nand0", "A")
OPEN_SCE = "spare_g01_dff0"
NOT_LOGIC = re.compile(r"sg13g2_(s?df\w+|buf_\d+|inv_\d+|dlygate\w+|s?lgcp_\d+|tie\w+)$")


def fail(message):
    sys.exit(f"spare_faults: {message}")


# =============================================================================
# DEF text edits
# =============================================================================

# Every edit must match exactly once, so a changed DEF format stops the
# case rather than writing a copy of the good layout.
def section_bounds(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"the DEF has no {name} section")
    return start, end


def replace_once(text, pattern, replacement, bounds, what):
    start, end = bounds
    found = list(re.finditer(pattern, text[start:end], re.M))
    if len(found) != 1:
        fail(f"{what} matches {len(found)} times in the DEF")
    match = found[0]
    return text[:start + match.start()] + match.expand(replacement) + text[start + match.end():]


def net_bounds(text, raw_net):
    start, end = section_bounds(text, "NETS")
    found = list(re.finditer(r"^\s*- " + re.escape(raw_net) + r"(?=\s)", text[start:end], re.M))
    if len(found) != 1:
        fail(f"net {raw_net} is found {len(found)} times in the DEF")
    head = start + found[0].start()
    return head, text.index(";", head)


def remove_connection(text, layout, net, inst, pin):
    pattern = r" \(\s*" + re.escape(layout.raw_component(inst)) + r"\s+" + re.escape(pin) + r"\s*\)"
    return replace_once(text, pattern, "", net_bounds(text, layout.raw_net(net)), f"{inst}/{pin} on net {net}")


def add_connection(text, layout, net, inst, pin):
    pattern = r"^(\s*- " + re.escape(layout.raw_net(net)) + r")(?=\s)"
    return replace_once(text, pattern, rf"\1 ( {layout.raw_component(inst)} {pin} )",
                        net_bounds(text, layout.raw_net(net)), f"net {net}")


def change_count(text, name, change):
    start, end = section_bounds(text, name)
    line_end = text.index("\n", start + 1)
    count = int(text[start:line_end].split()[1])
    return text[:start] + f"\n{name} {count + change} ;" + text[line_end:]


# =============================================================================
# Faults
# =============================================================================

def missing_cell(text, layout):
    if MISSING_CELL not in layout.components:
        fail(f"the good layout has no {MISSING_CELL}")
    for pin, net in sorted(layout.pins_of.get(MISSING_CELL, {}).items()):
        text = remove_connection(text, layout, net, MISSING_CELL, pin)
    pattern = r"^\s*- " + re.escape(layout.raw_component(MISSING_CELL)) + r"\s[^;]*;\n"
    text = replace_once(text, pattern, "", section_bounds(text, "COMPONENTS"), f"component {MISSING_CELL}")
    return change_count(text, "COMPONENTS", -1), f"{MISSING_CELL} removed with its connections"


# The nearest logic gate of the function gives its output net.
def functional_input(text, layout, spares):
    inst, pin = MOVED_PIN
    tie_net = layout.net(inst, pin)
    drivers = layout.drivers(tie_net) if tie_net else []
    if len(drivers) != 1 or drivers[0][0] not in spares.suffix or spares.settings.kind(spares.suffix[drivers[0][0]][1]) != "tie":
        fail(f"{inst}/{pin} is not on a spare tie net in the good layout")
    x, y = layout.centre(inst)
    target = None
    for cell in check_spare.functional_cells(layout):
        if NOT_LOGIC.match(layout.components[cell].master) or not layout.placed(cell):
            continue
        outputs = [net for out, way in layout.master(cell).pins.items()
                   if way == "OUTPUT" and (net := layout.net(cell, out))]
        if not outputs:
            continue
        cx, cy = layout.centre(cell)
        distance = abs(cx - x) + abs(cy - y)
        if target is None or distance < target[0]:
            target = (distance, cell, outputs[0])
    if target is None:
        fail("the good layout has no logic gate with an output net")
    _, cell, net = target
    text = remove_connection(text, layout, tie_net, inst, pin)
    text = add_connection(text, layout, net, inst, pin)
    return text, f"{inst}/{pin} moved from {tie_net} to {net}, the output of {cell}"


def sce_open(text, layout):
    net = layout.net(OPEN_SCE, "SCE")
    if net is None:
        fail(f"{OPEN_SCE}/SCE is open in the good layout already")
    return remove_connection(text, layout, net, OPEN_SCE, "SCE"), f"{OPEN_SCE}/SCE taken off {net}"


def worst_reach(layout, cells, centres):
    return max(check_spare.nearest(cell, centres)[0] for cell in cells)


# The group whose loss raises the worst reach most is moved onto the area
# of the group farthest from it, two rows above or below that group so
# that the two do not overlap.
def out_of_reach(text, layout, spares):
    settings = spares.settings
    centres = {group: spares.centre(group) for group in spares.groups}
    if len(centres) < 2 or not all(centres.values()):
        fail("the good layout needs two placed groups at least")
    cells = [layout.centre(inst) for inst in check_spare.functional_cells(layout) if layout.placed(inst)]

    # Worst reach without each group, from every cell's nearest and second
    # nearest group
    nearest = []
    for x, y in cells:
        distances = sorted((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items())
        nearest.append((distances[0][1], distances[0][0], distances[1][0]))
    without = {}
    for group in centres:
        without[group] = max(second if first_group == group else first for first_group, first, second in nearest)
    moved = max(sorted(without), key=lambda group: without[group])
    mx, my = centres[moved]
    onto = max(sorted(centres), key=lambda group: abs(centres[group][0] - mx) + abs(centres[group][1] - my))

    # Offset from the west end of row 0 of one group to the other's
    members = spares.groups[moved]
    origin = min((layout.components[inst].y, layout.components[inst].x) for inst in members.values())
    target = min((layout.components[inst].y, layout.components[inst].x) for inst in spares.groups[onto].values())
    row_height = round(layout.masters[settings.tie_master].height * layout.dbu)
    top = max(layout.box(inst)[3] for inst in layout.components if layout.placed(inst))
    dx = target[1] - origin[1]
    dy = target[0] - origin[0] + (2 * row_height if target[0] + 4 * row_height <= top else -2 * row_height)

    bounds = section_bounds(text, "COMPONENTS")
    for inst in sorted(members.values()):
        component = layout.components[inst]
        pattern = (r"^(\s*- " + re.escape(layout.raw_component(inst)) + r"\s[^;]*?(?:PLACED|FIXED)\s*\(\s*)"
                   r"-?\d+\s+-?\d+(?=\s*\))")
        text = replace_once(text, pattern, rf"\g<1>{component.x + dx} {component.y + dy}", bounds, f"placement of {inst}")

    before = worst_reach(layout, cells, list(centres.items()))
    centres[moved] = (mx + dx, my + dy)
    after = worst_reach(layout, cells, list(centres.items()))
    limit = settings.reach * layout.dbu
    if after <= limit:
        fail(f"moving {moved} onto {onto} leaves the worst reach at {after / layout.dbu:.1f} um, "
             f"within the {settings.reach:.1f} um limit")
    return text, (f"{moved} moved by ({dx / layout.dbu:.2f}, {dy / layout.dbu:.2f}) um onto {onto}, "
                  f"worst reach {before / layout.dbu:.1f} um to {after / layout.dbu:.1f} um")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_def")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default=check_spare.DEFAULT_SETTINGS)
    args = parser.parse_args()

    try:
        settings = check_spare.read_settings(args.settings)
        layout = check_spare.Layout(args.good_def, check_spare.read_lef(args.lef))
    except check_spare.Unreadable as error:
        fail(str(error))
    spares = check_spare.Spares(layout, settings)
    with open(args.good_def) as handle:
        text = handle.read()

    os.makedirs(args.out_dir, exist_ok=True)
    cases = (
        ("missing_cell", lambda: missing_cell(text, layout)),
        ("functional_input", lambda: functional_input(text, layout, spares)),
        ("sce_open", lambda: sce_open(text, layout)),
        ("out_of_reach", lambda: out_of_reach(text, layout, spares)),
    )
    for case, make in cases:
        fault, note = make()
        path = os.path.join(args.out_dir, f"{case}.def")
        with open(path + ".new", "w") as out:
            out.write(fault)
        os.replace(path + ".new", path)
        print(f"spare_faults: {path}: {note}")


if __name__ == "__main__":
    main()
