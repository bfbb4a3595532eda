#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_faults.py : spare-cell layouts with one planted fault each
# -----------------------------------------------------------------------------
# python3 tests/cases/spare_faults.py GOOD_DEF OUT_DIR --lef LEF [--lef LEF ...] [--change CHANGE]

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
# Faults of a metal-only change
# =============================================================================

# Each case returns the layout text and the lines that it adds to the
# change file.
def used_cells(spares, change, kind):
    return [inst for inst in sorted(change.uses) if inst in spares.suffix
            and spares.settings.kind(spares.suffix[inst][1]) == kind]


# The other flop of a used flop's group is used as well, in parallel on
# the same D net.
def both_flops(text, layout, spares, change):
    flops = used_cells(spares, change, "flop")
    if not flops:
        fail("the change uses no spare flop")
    used = flops[0]
    group = spares.suffix[used][0]
    other = next((inst for suffix, inst in sorted(spares.groups[group].items())
                  if spares.settings.kind(suffix) == "flop" and inst != used), None)
    if other is None or other in change.uses:
        fail(f"{group} has no unused second flop beside {used}")
    pin = spares.settings.flop_tied[0]
    tie_net, net = layout.net(other, pin), layout.net(used, pin)
    if tie_net is None or net is None:
        fail(f"{other}/{pin} or {used}/{pin} is open in the good layout")
    text = remove_connection(text, layout, tie_net, other, pin)
    text = add_connection(text, layout, net, other, pin)
    lines = [f"use {other} copy of {change.uses[used]}", f"cut {other} {pin} {tie_net}", f"join {other} {pin} {net}"]
    return text, lines, f"{other} used beside {used} of {group}, {pin} moved from {tie_net} to {net}"


# A pin that the change cuts and joins to an existing net is left on its
# tie net, as if the layout missed both statements.
def still_tied(text, layout, spares, change):
    new = {net for _, net in change.nets}
    joins = {(inst, pin): net for _, inst, pin, net in change.joins}
    cuts = [(inst, pin, tie) for _, inst, pin, tie in change.cuts if (inst, pin) in joins]

    # Existing nets first, so that no new net loses its only load
    cuts.sort(key=lambda cut: joins[cut[:2]] in new)
    if not cuts:
        fail("the change cuts no pin that it joins to a net")
    inst, pin, tie_net = cuts[0]
    net = joins[(inst, pin)]
    if layout.net(inst, pin) != net:
        fail(f"{inst}/{pin} is not on {net} in the good layout")
    text = remove_connection(text, layout, net, inst, pin)
    text = add_connection(text, layout, tie_net, inst, pin)
    return text, [], f"{inst}/{pin} left on {tie_net} instead of {net}"


# An unused gate beside a used one takes a tied input from the net that
# the used gate drives, which the change file does not state.
def unused_joined(text, layout, spares, change):
    settings = spares.settings
    for used in used_cells(spares, change, "gate"):
        outputs = [net for pin, way in sorted(layout.master(used).pins.items())
                   if way == "OUTPUT" and (net := layout.net(used, pin))]
        group = spares.suffix[used][0]
        for suffix, inst in sorted(spares.groups[group].items()):
            if settings.kind(suffix) != "gate" or inst in change.uses or not outputs:
                continue
            pin = spares.tied_pins(suffix, inst)[0]
            tie_net = layout.net(inst, pin)
            if tie_net is None:
                continue
            text = remove_connection(text, layout, tie_net, inst, pin)
            text = add_connection(text, layout, outputs[0], inst, pin)
            return text, [], f"unused {inst}/{pin} moved from {tie_net} to {outputs[0]}, driven by {used}"
    fail("no used spare gate drives a net beside an unused gate of its group")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_def")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default=check_spare.DEFAULT_SETTINGS)
    parser.add_argument("--change")
    args = parser.parse_args()

    try:
        settings = check_spare.read_settings(args.settings)
        layout = check_spare.Layout(args.good_def, check_spare.read_lef(args.lef))
        change = check_spare.read_change(args.change) if args.change else None
    except check_spare.Unreadable as error:
        fail(str(error))
    spares = check_spare.Spares(layout, settings)
    with open(args.good_def) as handle:
        text = handle.read()

    os.makedirs(args.out_dir, exist_ok=True)
    if change:
        with open(args.change) as handle:
            change_text = handle.read().rstrip("\n") + "\n"
        cases = (
            ("both_flops", lambda: both_flops(text, layout, spares, change)),
            ("still_tied", lambda: still_tied(text, layout, spares, change)),
            ("unused_joined", lambda: unused_joined(text, layout, spares, change)),
        )
        for case, make in cases:
            fault, lines, note = make()
            path = os.path.join(args.out_dir, case)
            for suffix, content in ((".def", fault), (".txt", change_text + "".join(f"{line}\n" for line in lines))):
                with open(path + suffix + ".new", "w") as out:
                    out.write(content)
                os.replace(path + suffix + ".new", path + suffix)
            print(f"spare_faults: {path}.def and {path}.txt: {note}")
        return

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
