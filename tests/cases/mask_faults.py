#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_faults.py : GDS copies with planted base-layer and metal changes
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from mask_list import KIT_LAYER_MAP, NAME_PROPERTY, Unreadable, read_layer_map  # noqa: E402

SITE_WIDTH = 0.48
WIDENING = 0.2
MIN_PATH_LENGTH = 10.0


def fail(message):
    sys.exit(f"mask_faults: {message}")


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def drawing_layer(names, mask):
    found = [layer for layer, name in names.items() if name == f"{mask}.drawing"]
    if len(found) != 1:
        fail(f"the kit's layer map names {len(found)} layers {mask}.drawing")
    return found[0]


# =============================================================================
# Faults
# =============================================================================

def move_instance(layout, top, name):
    found = [instance for instance in top.each_inst()
             if instance.prop_id and dict(layout.properties(instance.prop_id)).get(NAME_PROPERTY) == name]
    if len(found) != 1:
        fail(f"instance {name} is found {len(found)} times")
    instance = found[0]
    before = instance.dcplx_trans
    instance.transform(kdb.DTrans(SITE_WIDTH, 0.0))
    print(f"mask_faults: {name} ({instance.cell.name}) moved from {before} to {instance.dcplx_trans}")


# The first long path in the lower left is widened on both sides. The
# case stops if other shapes of the layer would hide the change.
def widen_path(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        fail(f"the layout has no layer {layer[0]}/{layer[1]}")
    dbu = layout.dbu
    paths = [shape for shape in top.shapes(index).each()
             if shape.is_path() and shape.path.length() * dbu >= MIN_PATH_LENGTH]
    if not paths:
        fail(f"no path on {layer[0]}/{layer[1]} is {MIN_PATH_LENGTH} um long")
    shape = min(paths, key=lambda item: (item.bbox().bottom, item.bbox().left, item.bbox().top, item.bbox().right))
    path = shape.path
    wider = path.dup()
    wider.width = path.width + round(2 * WIDENING / dbu)
    around = kdb.Region(top.begin_shapes_rec_touching(index, wider.bbox()))
    if (kdb.Region(wider.polygon()) - around).is_empty():
        fail(f"the widened path at {path.bbox()} is hidden by other shapes")
    shape.path = wider
    print(f"mask_faults: {layer[0]}/{layer[1]} path at {shape.dbbox()} widened from"
          f" {path.width * dbu:.3f} to {wider.width * dbu:.3f} um")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="GDS copies with planted mask changes")
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--cell", required=True, help="standard cell instance to move by one site")
    args = parser.parse_args()

    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    try:
        names = read_layer_map(os.path.join(os.environ["PDK_ROOT"], KIT_LAYER_MAP))
    except Unreadable as error:
        fail(str(error))
    os.makedirs(args.out_dir, exist_ok=True)

    # Moved cell and widened Metal5 path
    layout, top = read_gds(args.gds)
    move_instance(layout, top, args.cell)
    widen_path(layout, top, drawing_layer(names, "Metal5"))
    layout.write(os.path.join(args.out_dir, "moved_cell_metal5.gds"))

    # Widened Metal3 path alone
    layout, top = read_gds(args.gds)
    widen_path(layout, top, drawing_layer(names, "Metal3"))
    layout.write(os.path.join(args.out_dir, "metal3.gds"))


if __name__ == "__main__":
    main()
