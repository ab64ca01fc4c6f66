# PTM GDS from the routed DEF
import sys

import pya

# Read the DEF with absolute LEF paths, so no via is lost to a path that counts from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
print(f"stream_gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)

# Empty the cells that the LEF abstracts made, and fill them from the kit's layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    print(f"stream_gds: merging {path}")
    layout.read(path)

# Keep the top and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Stop on a cell that no layout filled. The SRAMs' bit cells hold no shapes of their own.
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
if empty:
    print(f"stream_gds: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
    sys.exit(1)
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    print(f"stream_gds: {len(orphans)} cells outside the top: {', '.join(sorted(orphans)[:10])}")
    sys.exit(1)

result.write(gds_file)
print(f"stream_gds: wrote {gds_file}, {result.cells()} cells")
