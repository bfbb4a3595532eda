#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cover.py : cover abstract against the layout and keep-out
# -----------------------------------------------------------------------------

import argparse
import difflib
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_cover import CUT_LAYERS, ROUTING_LAYERS, Abstract, Unreadable, parse_box  # noqa: E402

# GDS layer numbers of the kit, every datatype
GDS_LAYERS = {
    "Metal1":     8,
    "Via1":       19,
    "Metal2":     10,
    "Via2":       29,
    "Metal3":     30,
    "Via3":       49,
    "Metal4":     50,
    "Via4":       66,
    "Metal5":     67,
    "TopVia1":    125,
    "TopMetal1":  126,
    "TopVia2":    133,
    "TopMetal2":  134,
}
CHIP_LAYERS   = ("TopVia2", "TopMetal2")
WELL_LAYER    = 31
BOUNDARY      = 189
DEF_INTENT    = ("OUTLINE", "PLACEMENT_BLK", "REGIONS", "FILL")
REPORT_LIMIT  = 6
STACK         = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                 "Metal5", "TopVia1", "TopMetal1")


def um(value, dbu=1000):
    return f"{value / dbu:.3f}"


def box_text(box):
    return f"({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)})"


def area_text(value):
    return f"{value / 1e6:.3f} um2"


# =============================================================================
# Layout
# =============================================================================

class Layout:
    """Shapes of the final layout by layer name, from GDS or DEF"""

    def __init__(self, path, top_name, lefs):
        self.path = path
        self.layout = kdb.Layout()
        options = kdb.LoadLayoutOptions()
        is_def = path.endswith(".def") or path.endswith(".def.gz")
        if is_def:
            if not lefs:
                raise Unreadable(f"{path} is a DEF, and no --lef-view was given")
            config = options.lefdef_config
            config.lef_files = lefs
            config.read_lef_with_def = False
            config.macro_resolution_mode = 1
        try:
            self.layout.read(path, options)
        except RuntimeError as error:
            raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
        if abs(self.layout.dbu - 0.001) > 1e-9:
            raise Unreadable(f"{path} has a database unit of {self.layout.dbu} um, 0.001 is expected")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
        ghosts = [cell.name for cell in self.layout.each_cell() if cell.is_ghost_cell()]
        if ghosts:
            raise Unreadable(f"{path}: cell {ghosts[0]} is placed but not defined")

        self.multiples = None
        self.is_def = is_def
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            name = self.layer_name(info, is_def)
            if name:
                self.layers.setdefault(name, []).append(index)
        missing = [name for name in ROUTING_LAYERS if name not in self.layers]
        if missing:
            raise Unreadable(f"{path} has no layer {', '.join(missing)}")

    @staticmethod
    def layer_name(info, is_def):
        if is_def:
            # Routing blockages of the DEF are intent, not shapes.
            base, _, purpose = info.name.partition(".")
            return base if base in GDS_LAYERS and purpose != "BLK" else None
        for name, number in GDS_LAYERS.items():
            if info.layer == number:
                return name
        return None

    def count(self, name):
        """Flat number of shapes on a layer, labels left out, from the counts in each cell"""
        if self.multiples is None:
            self.multiples = {self.top.cell_index(): 1}
            for index in self.layout.each_cell_top_down():
                times = self.multiples.get(index, 0)
                if not times:
                    continue
                for instance in self.layout.cell(index).each_inst():
                    child = instance.cell_index
                    self.multiples[child] = self.multiples.get(child, 0) + times * instance.size()
        total = 0
        for index in self.layers.get(name, []):
            for cell, times in self.multiples.items():
                shapes = self.layout.cell(cell).shapes(index)
                labels = sum(1 for _ in shapes.each(kdb.Shapes.STexts))
                total += times * (shapes.size() - labels)
        return total

    def outside(self, name, allowed):
        """Parts of a layer's shapes outside the allowed region

        Only shapes that reach into a forbidden rectangle are collected,
        which is far quicker than a boolean over the whole layer."""
        frame = self.top.bbox().enlarged(1000, 1000) + allowed.bbox().enlarged(1000, 1000)
        forbidden = kdb.Region(frame) - allowed
        found = kdb.Region()
        for box in forbidden.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
            for index in self.layers.get(name, []):
                found += kdb.Region(self.top.begin_shapes_rec_touching(index, box.bbox()))
        return found & forbidden

    def touching(self, box):
        """Every shape of every layer that reaches into the box, but the boundary"""
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if self.is_def:
                if info.name in DEF_INTENT or info.name.endswith(".BLK"):
                    continue
            elif info.layer == BOUNDARY:
                continue
            shapes = self.top.begin_shapes_rec_touching(index, box)
            while not shapes.at_end():
                yield info, shapes.shape(), shapes.trans()
                shapes.next()


# =============================================================================
# Items
# =============================================================================

def check_inside(abstract, layout):
    errors = []
    counted = []
    cut_obstructed = all(layer in abstract.obstructions for layer in CUT_LAYERS)
    allowed = {layer: abstract.region(layer) for layer in ROUTING_LAYERS}
    for layer in CUT_LAYERS:
        if cut_obstructed:
            allowed[layer] = abstract.region(layer)
        else:
            # A via without its own obstruction must lie under the cover of
            # both metals that it joins.
            position = STACK.index(layer)
            allowed[layer] = allowed[STACK[position - 1]] & allowed[STACK[position + 1]]
    for layer in STACK:
        outside = layout.outside(layer, allowed[layer])
        counted.append(f"{layer} {layout.count(layer)}")
        if not outside.is_empty():
            first = next(iter(outside.each())).bbox()
            errors.append(f"{layer}: {outside.count()} areas, {area_text(outside.area())}, "
                          f"outside its obstructions and pins, first at {box_text(first)}")
    basis = "cut obstructions" if cut_obstructed else "the cover of both metals"
    return errors, f"every layout shape inside the cover ({', '.join(counted)}), vias against {basis}"


def check_cover(abstract, keepout):
    errors = []
    figures = []
    block = kdb.Region(abstract.block()) - kdb.Region(keepout)
    for layer in ROUTING_LAYERS:
        obstructions = abstract.obstructions.get(layer, kdb.Region()).merged()
        pins = abstract.pin_shapes.get(layer, kdb.Region()).merged()
        free = block - abstract.region(layer)
        figures.append(f"{layer} {area_text(obstructions.area())} + pins {area_text((pins - obstructions).area())}")
        if not free.is_empty():
            first = next(iter(free.each())).bbox()
            errors.append(f"{layer}: {free.count()} free areas, {area_text(free.area())}, "
                          f"first at {box_text(first)}")
    return errors, f"block less keep-out {area_text(block.area())} covered by obstructions and pins: " + ", ".join(figures)


def check_keepout(abstract, layout, keepout, well_margin):
    errors = []
    square = kdb.Region(keepout)
    for layer in sorted(abstract.layers()):
        for kind, shapes in (("obstruction", abstract.obstructions.get(layer)), ("pin", abstract.pin_shapes.get(layer))):
            if shapes is None:
                continue
            inside = shapes & square
            if not inside.is_empty():
                first = next(iter(inside.each())).bbox()
                errors.append(f"LEF {kind} on {layer} in the keep-out at {box_text(first)}")

    # The kit's cells draw NWell beyond their outline. Along the west and
    # south edges of the square it may reach in by at most the margin.
    well_box = kdb.Box(keepout.left + well_margin, keepout.bottom + well_margin, keepout.right, keepout.top)
    overhangs = 0
    deepest = 0
    for info, shape, trans in layout.touching(keepout):
        if shape.is_text():
            point = trans * shape.text.trans.disp
            if keepout.left < point.x < keepout.right and keepout.bottom < point.y < keepout.top:
                errors.append(f"layout text '{shape.text.string}' on {info} in the keep-out at ({um(point.x)}, {um(point.y)})")
            continue
        if shape.polygon is None:
            continue
        polygon = kdb.Region(trans * shape.polygon)
        inside = polygon & square
        if inside.is_empty():
            continue
        if info.layer == WELL_LAYER and (polygon & kdb.Region(well_box)).is_empty():
            overhangs += 1
            reach = inside.bbox()
            deepest = max(deepest, min(reach.right - keepout.left, reach.top - keepout.bottom))
            continue
        errors.append(f"layout shape on {info} in the keep-out at {box_text(inside.bbox())}")
    detail = f"no obstruction, pin or layout shape in {box_text(keepout)}"
    if overhangs:
        detail += f", {overhangs} NWell shapes of edge cells reach {um(deepest)} um in (margin {um(well_margin)} um)"
    return errors, detail


def check_pins(abstract, reference):
    errors = []
    if abstract.header != reference.header:
        for mine, theirs in zip(abstract.header + ["(none)"] * len(reference.header),
                                reference.header + ["(none)"] * len(abstract.header)):
            if mine != theirs:
                errors.append(f"macro line '{mine}' where the reference has '{theirs}'")
                break
    if abstract.pins != reference.pins:
        if set(abstract.pins) != set(reference.pins):
            extra = sorted(set(abstract.pins) ^ set(reference.pins))
            errors.append(f"{len(extra)} pins in one abstract only: {' '.join(extra[:5])}")
        else:
            matcher = difflib.SequenceMatcher(a=reference.pins, b=abstract.pins, autojunk=False)
            moved = [name for tag, _, _, first, last in matcher.get_opcodes() if tag != "equal"
                     for name in abstract.pins[first:last]]
            placed = ", ".join(f"{name} at {abstract.pins.index(name) + 1} (reference {reference.pins.index(name) + 1})"
                               for name in moved[:4])
            errors.append(f"pin order differs at {len(moved)} of {len(abstract.pins)} pins: {placed}")
    antenna = 0
    for name in abstract.pins:
        if name not in reference.pin_lines:
            continue
        mine = [line for line in abstract.pin_lines[name] if not line.startswith("ANTENNA")]
        theirs = [line for line in reference.pin_lines[name] if not line.startswith("ANTENNA")]
        if mine != theirs:
            errors.append(f"pin {name} differs in its shapes or use")
        if [line for line in abstract.pin_lines[name] if line.startswith("ANTENNA")] != \
           [line for line in reference.pin_lines[name] if line.startswith("ANTENNA")]:
            antenna += 1
    return errors, (f"{len(abstract.pins)} pins, their order, shapes and the macro lines those of "
                    f"{reference.path}; antenna values differ on {antenna} pins")


def check_toplayer(abstract, layout):
    errors = []
    for layer in sorted(abstract.layers()):
        if layer not in ROUTING_LAYERS + CUT_LAYERS:
            errors.append(f"LEF shapes on {layer}")
    for layer in CHIP_LAYERS:
        count = layout.count(layer)
        if count:
            errors.append(f"{count} layout shapes on {layer}")
    return errors, f"nothing on {' or '.join(CHIP_LAYERS)} in the LEF or the layout"


READER_SCRIPT = """\
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {macro}]
if {{$master eq "NULL"}} {{
    puts "reader: no master {macro}"
    exit 1
}}
puts "reader: master [$master getName] [$master getType] [$master getWidth] [$master getHeight] [llength [$master getMTerms]]"
set count {{}}
foreach box [$master getObstructions] {{
    dict incr count [[$box getTechLayer] getName]
}}
dict for {{layer number}} $count {{
    puts "reader: layer $layer $number"
}}
"""


def check_reader(abstract, readers, tech):
    errors = []
    expected = {layer: shapes.count() for layer, shapes in abstract.obstructions.items()}
    names = []
    macro = "no master"
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "read.tcl")
        with open(script, "w") as handle:
            handle.write(READER_SCRIPT.format(tech=tech, lef=os.path.abspath(abstract.path), macro=abstract.macro))
        for reader in readers:
            names.append(os.path.basename(reader))
            try:
                run = subprocess.run([reader, "-no_init", "-exit", script], capture_output=True, text=True,
                                     timeout=300, cwd=folder)
            except (OSError, subprocess.TimeoutExpired) as error:
                errors.append(f"{reader} did not run: {error}")
                continue
            lines = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("reader:")]
            found = {words[1]: int(words[2]) for words in lines if words[0] == "layer"}
            master = [words for words in lines if words[0] == "master"]
            problems = [line for line in (run.stdout + run.stderr).splitlines()
                        if "[ERROR" in line or "[WARNING" in line]
            if run.returncode or not master:
                errors.append(f"{reader} exit {run.returncode}: {(problems or [run.stderr.strip()[-200:]])[0]}")
                continue
            macro = " ".join(master[0][1:3])
            width, height, terms = (int(value) for value in master[0][3:6])
            if (width, height) != abstract.size or terms != len(abstract.pins):
                errors.append(f"{reader} reads {width} x {height} with {terms} pins")
            differ = sorted(layer for layer in set(found) | set(expected) if found.get(layer) != expected.get(layer))
            if differ:
                errors.append(f"{reader} reads " + ", ".join(f"{found.get(layer, 0)} obstructions on {layer}, "
                                                             f"the LEF holds {expected.get(layer, 0)}" for layer in differ))
            if problems:
                errors.append(f"{reader}: {problems[0]}")
    total = sum(expected.values())
    return errors, (f"read by {', '.join(names)} with {os.path.basename(tech)}: {macro} "
                    f"{um(abstract.size[0])} x {um(abstract.size[1])} um, {total} obstructions, {len(abstract.pins)} pins")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("layout", help="final GDS, or DEF with --lef")
    parser.add_argument("keepout", help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--pins-from", required=True, help="abstract whose pins the LEF must keep")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reader", action="append", required=True, help="command that reads the LEF")
    parser.add_argument("--well-margin", type=float, default=0.0, help="NWell reach into the keep-out, um")
    parser.add_argument("--lef-view", action="append", default=[], dest="views", help="LEF views for a DEF layout")
    args = parser.parse_args()
    start = time.time()

    try:
        abstract = Abstract(args.lef)
        reference = Abstract(args.pins_from)
        keepout = parse_box(args.keepout, abstract.dbu)
        corner = kdb.Point(abstract.size[0], abstract.size[1])
        if keepout.p2 != corner or not abstract.block().contains(keepout.p1):
            raise Unreadable(f"keep-out {args.keepout} does not reach the block's north-east corner "
                             f"({um(corner.x)}, {um(corner.y)})")
        if abstract.dbu != 1000:
            raise Unreadable(f"{args.lef} has {abstract.dbu} database units per um, 1000 is expected")
        layout = Layout(args.layout, abstract.macro, args.views)
        size = layout.top.bbox()
        if size.right > abstract.size[0] or size.top > abstract.size[1] or size.left < 0 or size.bottom < 0:
            raise Unreadable(f"{args.layout} reaches {box_text(size)}, outside the block of {args.lef}")
    except Unreadable as error:
        print(f"check read     FAIL  {error}")
        print("cover: FAIL, nothing judged")
        return 1
    print(f"cover: {args.lef} against {args.layout}, read in {time.time() - start:.1f} s")

    items = (
        ("inside",   lambda: check_inside(abstract, layout)),
        ("cover",    lambda: check_cover(abstract, keepout)),
        ("keepout",  lambda: check_keepout(abstract, layout, keepout, round(args.well_margin * 1000))),
        ("pins",     lambda: check_pins(abstract, reference)),
        ("toplayer", lambda: check_toplayer(abstract, layout)),
        ("reader",   lambda: check_reader(abstract, args.reader, args.tech_lef)),
    )
    failed = 0
    for item, run in items:
        try:
            errors, detail = run()
        except Exception as error:  # noqa: BLE001
            errors, detail = [f"not judged: {type(error).__name__}: {error}"], ""
        if errors:
            failed += 1
            print(f"check {item:<8} FAIL  {errors[0]}" + (f" ({len(errors) - 1} more)" if len(errors) > 1 else ""))
            for line in errors[1:REPORT_LIMIT]:
                print(f"    {line}")
        else:
            print(f"check {item:<8} PASS  {detail}")
    verdict = "FAIL" if failed else "PASS"
    print(f"cover: {verdict}, {len(items) - failed} of {len(items)} items pass, {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
