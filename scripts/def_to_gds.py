"""Merge the final DEF with the cell GDS into one GDS, in KLayout.

Run as: klayout -zz -rd def_file=... -rd gds_out=... -rd tech_file=... \
  -rd lef_files="..." -rd gds_files="..." -rd allow_empty=REGEX -r scripts/def_to_gds.py
"""

import re
import sys

import pya


def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths in the technology count from the DEF's folder, so they are
# replaced by absolute ones.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
# Regions and placement blockages are placement constraints, not mask
# shapes. The reader would draw them on a layer that the map does not name
# and number it itself (31/0 for the output strips' regions).
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
mapped = {line.split(":")[0].strip() for line in lefdef.layer_map.to_string().splitlines() if ":" in line}
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail("no top cell in the DEF")
unmapped = sorted(layout.get_info(index).to_s() for index in layout.layer_indexes()
                  if layout.get_info(index).name not in mapped)
if unmapped:
    fail(f"layers of the DEF that the layer map does not name: {', '.join(unmapped)}")

# cell views
empty_ok = re.compile(allow_empty)
library_cells = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        library_cells.add(cell.name)

lef_macros = set()
for lef in lef_files.split():
    with open(lef) as handle:
        lef_macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

# Cells from the LEF take their GDS; the rest of the DEF's cells are vias.
abstract = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in lef_macros:
        continue
    if cell.name in library_cells:
        cell.clear()
    elif empty_ok.fullmatch(cell.name):
        abstract.append(cell.name)
    else:
        fail(f"cell {cell.name} has no GDS and may not stay empty")

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in gds_files.split():
    layout.read(gds, merge)

# Cells of the kit's GDS that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_out)
print(f"def_to_gds: wrote {gds_out}, top {top.name}, abstract cells {sorted(set(abstract))}")
