# -----------------------------------------------------------------------------
# gds.py : final DEF and the kit's cell layouts into one GDS
# -----------------------------------------------------------------------------
# klayout -zz -r flow/gds.py -rd design=DEF -rd output=GDS -rd top=TOP -rd platform=DIR
#   -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds"

import os
import re
import sys

import klayout.db as db


# KLayout takes sys.exit as a normal end, so a failure leaves by os._exit.
def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


for name in ("design", "output", "top", "platform", "lefs", "layouts"):
    if name not in globals() or not globals()[name]:
        fail(f"{name} is not given")

# =============================================================================
# DEF with the LEF views
# =============================================================================

# The LEF and map paths go in whole, because the technology file would take
# them from the DEF's folder, and a GDS streamed without them loses its vias.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{design} has no cell {top}")

# =============================================================================
# Cell layouts
# =============================================================================

# Each cell that the DEF places takes the kit's own layout in place of its
# LEF view. A placed macro without a layout stops the merge.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

replaced = set()
for path in layouts.split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top_cell.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

placed = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()} & macros
missing = sorted(placed - replaced)
if missing:
    fail(f"no layout for {len(missing)} placed cells: {' '.join(missing[:10])}")

# =============================================================================
# Output
# =============================================================================

# Only the top and what it places are written, so the VIA_ and LEF helper
# cells that nothing uses stay out.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(output, save)
print(f"gds: {top} with {len(placed)} cell types written to {output}")
