# ============================================================================
# stream.py : final DEF to GDS with the cells as instances
# ============================================================================

import os
import pya

top_name = os.environ["STREAM_TOP"]

# ============================================================================
# DEF
# ============================================================================

# The platform's technology file gives the layer map. The LEF files are
# named here with full paths, because the technology file's own paths
# count from the DEF's folder and a missed LEF loses the vias silently.
technology = pya.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_blockages = False

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell(top_name)

# ============================================================================
# Cell layouts
# ============================================================================

# The DEF reader makes each cell from its LEF. Those are emptied and filled
# again from the cells' GDS, except the vias that the reader makes itself.
# The slice's GDS holds the cells and vias that the top uses as well, so an
# emptied cell is marked as a ghost and filled only from the first file
# that has it. Read with the default, every shared cell held each shape
# twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in os.environ["STREAM_CELLS"].split():
    layout.read(path, cell_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

# ============================================================================
# Checks
# ============================================================================

# The RAMs have no layout in the kit and stay empty, as black boxes.
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print("stream: cell %s has no layout" % name)
for name in orphans:
    print("stream: cell %s is not placed" % name)

result.write(os.environ["STREAM_GDS"])
print("stream: %s, %d cells, %d empty, %d orphans" %
      (os.environ["STREAM_GDS"], result.cells(), len(empty), len(orphans)))
if empty or orphans:
    raise SystemExit(1)
