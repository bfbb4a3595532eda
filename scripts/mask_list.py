#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_list.py : masks changed between two GDS files
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as kdb

ALLOWED_MASKS = ("Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3")
BOUNDARY_MASK = "prBoundary"
KIT_LAYER_MAP = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
NAME_PROPERTY = 1
REPORT_LIMIT = 8
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")

# Both layouts are read once and shared with the workers by fork. Each
# worker keeps one deep shape store, because building the hierarchy for
# a new store costs several seconds on the full block.
layouts = {}
store = None


class Unreadable(Exception):
    pass


def um(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    if not isinstance(box, kdb.Box):
        box = kdb.Box(*box)
    return f"({um(box.left, dbu)}, {um(box.bottom, dbu)}; {um(box.right, dbu)}, {um(box.top, dbu)})"


# =============================================================================
# Layer map
# =============================================================================

def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = SOURCE.match(entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Unreadable(f"the layer map {path} names no layer")
    return names


def mask_of(layer, names):
    name = names.get(layer)
    if name:
        return name.split(".")[0]
    for (number, _), other in sorted(names.items()):
        if number == layer[0]:
            return other.split(".")[0]
    return "-"


# =============================================================================
# Reading
# =============================================================================

def read_gds(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise Unreadable(f"{path}: cell {ghosts[0]} is placed but not defined"
                         + (f" ({len(ghosts) - 1} more)" if len(ghosts) > 1 else ""))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops[:4])})")
        top = tops[0]
    return layout, top


# =============================================================================
# Layer comparison
# =============================================================================

def compare_layer(layer):
    global store
    if store is None:
        store = kdb.DeepShapeStore()
    regions = []
    texts = []
    for layout, top in layouts.values():
        index = layout.find_layer(*layer)
        found = Counter()
        if index is None:
            regions.append(kdb.Region())
            texts.append(found)
            continue
        regions.append(kdb.Region(top.begin_shapes_rec(index), store))

        # A text walk takes seconds on a layer without texts, so it runs
        # only where some cell has texts on the layer.
        cells = list(top.called_cells()) + [top.cell_index()]
        if any(any(True for _ in layout.cell(cell).shapes(index).each(kdb.Shapes.STexts)) for cell in cells):
            found.update((text.string, text.x, text.y) for text in kdb.Texts(top.begin_shapes_rec(index)).each())
        texts.append(found)

    difference = regions[0] ^ regions[1]
    labels = (texts[0] - texts[1]) + (texts[1] - texts[0])
    box = difference.bbox()
    for _, x, y in labels:
        box += kdb.Point(x, y)
    count = difference.count() + sum(labels.values())
    return layer, difference.area(), count, (box.left, box.bottom, box.right, box.top)


# =============================================================================
# Instance comparison
# =============================================================================

# A master whose shapes all lie on changeable layers is wiring (a via
# cell), and the layer comparison covers its instances.
def wiring_masters(layout, allowed_numbers):
    wiring = set()
    for cell in layout.each_cell():
        numbers = {layout.get_info(index).layer for index in layout.layer_indexes()
                   if not cell.begin_shapes_rec(index).at_end()}
        if numbers <= allowed_numbers:
            wiring.add(cell.name)
    return wiring


def placement(instance):
    array = instance.cell_inst
    place = (str(instance.cplx_trans),)
    if array.is_regular_array():
        place += (str(array.a), str(array.b), array.na, array.nb)
    return place


def placement_text(place, dbu):
    trans = kdb.ICplxTrans.from_s(place[0])
    text = f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g} ({um(trans.disp.x, dbu)}, {um(trans.disp.y, dbu)})"
    if len(place) > 1:
        text += f" array {place[3]} x {place[4]}"
    return text


def read_instances(layout, top, wiring):
    named = {}
    unnamed = Counter()
    for instance in top.each_inst():
        master = instance.cell.name
        name = None
        if instance.prop_id:
            name = dict(layout.properties(instance.prop_id)).get(NAME_PROPERTY)
        if name is not None:
            named.setdefault(str(name), []).append((master, placement(instance)))
        elif master not in wiring:
            unnamed[(master, placement(instance))] += 1
    return named, unnamed


def compare_instances(reference, changed, dbu, labels):
    problems = []
    reference_named, reference_unnamed = reference
    changed_named, changed_unnamed = changed
    for name in sorted(set(reference_named) | set(changed_named)):
        before = reference_named.get(name, [])
        after = changed_named.get(name, [])
        if before == after:
            continue
        if len(before) != 1 or len(after) != 1:
            for master, place in before:
                if (master, place) not in after:
                    problems.append(f"instance {name} ({master}) at {placement_text(place, dbu)} only in {labels[0]}")
            for master, place in after:
                if (master, place) not in before:
                    problems.append(f"instance {name} ({master}) at {placement_text(place, dbu)} only in {labels[1]}")
            continue
        (old_master, old_place), (new_master, new_place) = before[0], after[0]
        if old_master != new_master:
            problems.append(f"instance {name} resized from {old_master} to {new_master}")
        if old_place != new_place:
            problems.append(f"instance {name} ({new_master}) moved from {placement_text(old_place, dbu)}"
                            f" to {placement_text(new_place, dbu)}")
    for (master, place), count in sorted((reference_unnamed - changed_unnamed).items()):
        problems.append(f"unnamed {master} at {placement_text(place, dbu)} only in {labels[0]}"
                        + (f" ({count} times)" if count > 1 else ""))
    for (master, place), count in sorted((changed_unnamed - reference_unnamed).items()):
        problems.append(f"unnamed {master} at {placement_text(place, dbu)} only in {labels[1]}"
                        + (f" ({count} times)" if count > 1 else ""))
    return problems


# =============================================================================
# Main
# =============================================================================

def fail(message):
    print(f"check mask_list FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Masks changed between two GDS files of the block")
    parser.add_argument("reference", help="GDS of the earlier release")
    parser.add_argument("changed", help="GDS of the metal-only release")
    parser.add_argument("--out", required=True, help="mask list to write (TSV)")
    parser.add_argument("--layer-map", help="KLayout layer properties of the kit")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Layer names and the changeable layers
    map_path = args.layer_map
    if not map_path:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set, so the kit's layer map cannot be found")
        map_path = os.path.join(os.environ["PDK_ROOT"], KIT_LAYER_MAP)
    try:
        names = read_layer_map(map_path)
    except Unreadable as error:
        fail(str(error))
    allowed_numbers = {number for (number, _), name in names.items() if name.split(".")[0] in ALLOWED_MASKS}
    missing = [mask for mask in ALLOWED_MASKS if not any(name.split(".")[0] == mask for name in names.values())]
    if missing:
        fail(f"the layer map {map_path} has no layer {', '.join(missing)}")

    # Both layouts
    labels = (args.reference, args.changed)
    try:
        layouts["reference"] = read_gds(args.reference, args.top)
        layouts["changed"] = read_gds(args.changed, args.top)
    except Unreadable as error:
        fail(str(error))
    reference, reference_top = layouts["reference"]
    changed, changed_top = layouts["changed"]
    dbu = reference.dbu
    read_time = time.time() - start

    # Top cell and die box
    problems = []
    if reference_top.name != changed_top.name:
        problems.append(f"top cell {reference_top.name} in {labels[0]} but {changed_top.name} in {labels[1]}")
    if abs(reference.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ ({reference.dbu} and {changed.dbu} um)")
    boundaries = [layer for layer, name in names.items() if name.split(".")[0] == BOUNDARY_MASK]
    dies = []
    for layout, top in layouts.values():
        die = kdb.Box()
        for layer in boundaries:
            index = layout.find_layer(*layer)
            if index is not None:
                for shape in top.shapes(index).each():
                    die += shape.bbox()
        dies.append(die if not die.empty() else top.bbox())
    if dies[0] != dies[1]:
        problems.append(f"die box {box_text(dies[0], dbu)} in {labels[0]} but {box_text(dies[1], dbu)} in {labels[1]}")
    if reference_top.bbox() != changed_top.bbox():
        problems.append(f"top cell extent {box_text(reference_top.bbox(), dbu)} in {labels[0]}"
                        f" but {box_text(changed_top.bbox(), dbu)} in {labels[1]}")

    # Cell instances
    instance_problems = compare_instances(
        read_instances(reference, reference_top, wiring_masters(reference, allowed_numbers)),
        read_instances(changed, changed_top, wiring_masters(changed, allowed_numbers)),
        dbu, labels)
    problems += instance_problems

    # Layers, largest first so that the workers finish together
    present = {(info.layer, info.datatype) for layout, _ in layouts.values()
               for info in (layout.get_info(index) for index in layout.layer_indexes())}
    weight = {}
    for layer in present:
        index = reference.find_layer(*layer)
        weight[layer] = reference_top.shapes(index).size() if index is not None else 0
    order = sorted(present, key=lambda layer: (-weight[layer], layer))
    compare_start = time.time()
    try:
        with ProcessPoolExecutor(max(1, args.jobs), mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(compare_layer, order))
    except (RuntimeError, BrokenProcessPool) as error:
        fail(f"a layer could not be compared: {(str(error).splitlines() or ['worker lost'])[0]}")
    compare_time = time.time() - compare_start

    # Mask list
    rows = []
    forbidden = []
    unnamed = []
    for layer, area, count, box in sorted(results):
        name = names.get(layer, "-")
        mask = mask_of(layer, names)
        allowed = layer[0] in allowed_numbers
        differs = count > 0
        if name == "-":
            unnamed.append(f"{layer[0]}/{layer[1]}")
        rows.append((name, f"{layer[0]}/{layer[1]}", mask, "yes" if allowed else "no",
                     "yes" if differs else "no", f"{area * dbu * dbu:.4f}", str(count)))
        if differs:
            print(f"differs  {name:<20} {layer[0]:>3}/{layer[1]:<3} {'allowed' if allowed else 'FROZEN':<8}"
                  f" {area * dbu * dbu:12.4f} um2 {count:7d} shapes  in {box_text(box, dbu)}")
            if not allowed:
                forbidden.append(name if name != "-" else f"{layer[0]}/{layer[1]}")
    try:
        with open(args.out, "w") as handle:
            handle.write("layer\tgds\tmask\tallowed\tdiffers\txor_um2\tshapes\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")
    for layer in unnamed:
        print(f"unnamed  {layer} is not named by {map_path}")
    for problem in problems[:REPORT_LIMIT]:
        print(f"problem  {problem}")
    if len(problems) > REPORT_LIMIT:
        print(f"problem  ({len(problems) - REPORT_LIMIT} more)")
    print(f"time     read {read_time:.1f} s, layers {compare_time:.1f} s, total {time.time() - start:.1f} s")

    # Verdict
    changed_masks = sorted({mask_of(layer, names) for layer, _, count, _ in results if count})
    if forbidden or problems:
        reasons = []
        if forbidden:
            reasons.append(f"frozen layers differ: {', '.join(forbidden[:REPORT_LIMIT])}"
                           + (f" ({len(forbidden) - REPORT_LIMIT} more)" if len(forbidden) > REPORT_LIMIT else ""))
        if instance_problems:
            count = len(instance_problems)
            reasons.append(f"{count} cell instance{'s differ' if count > 1 else ' differs'}"
                           f" ({instance_problems[0]}{', ...' if count > 1 else ''})")
        if len(problems) > len(instance_problems):
            reasons.append("top cell or die box differ")
        fail("; ".join(reasons))
    print(f"check mask_list PASS  {len(rows)} layers compared, changed masks: "
          f"{', '.join(changed_masks) if changed_masks else 'none'}; instances, top cell and die box the same")


if __name__ == "__main__":
    main()
