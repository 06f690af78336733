# ============================================================================
# read_gds.py : hand-off GDS read back against its abstract
# ============================================================================

import os
import re
import pya

level = os.environ["LEVEL"]
views = "build/%s/views" % level
tag = "read_views %s gds" % level
misses = []


def shape_counts(layout, name):
    """Shapes of each cell below and with NAME, by cell and layer."""
    counts = {}
    top = layout.cell(name)
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            size = cell.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                counts[(cell.name, info.layer, info.datatype)] = size
    return counts


# ============================================================================
# Outline against the abstract
# ============================================================================

layout = pya.Layout()
layout.read(os.path.join(views, level + ".gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    misses.append("top cells %s, expected %s" % (" ".join(tops), level))

with open(os.path.join(views, level + ".lef")) as lef:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.M)
box = layout.cell(level).dbbox()
width, height = float(size.group(1)), float(size.group(2))
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or \
        abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    misses.append("outline %s against the abstract's %.3f x %.3f um" % (box, width, height))

# The RAMs have no layout in the kit and stay empty
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    misses.append("cells without layout: %s" % " ".join(empty))
rams = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram"))

print("%s: %d cells, outline %.3f x %.3f um, RAM cells %s without layout" %
      (tag, layout.cells(), box.width(), box.height(), " ".join(rams)))

# ============================================================================
# Slice inside the top
# ============================================================================

if level == "birzai_elm":
    copies = sum(1 for inst in layout.cell(level).each_inst() if inst.cell.name == "elm_slice")
    slice_layout = pya.Layout()
    slice_layout.read("build/elm_slice/views/elm_slice.gds")
    merged = shape_counts(layout, "elm_slice")
    own = shape_counts(slice_layout, "elm_slice")
    keys = set(merged) | set(own)
    doubled = [key for key in keys if merged.get(key) == 2 * own.get(key, 0) > 0]
    differing = [key for key in keys if merged.get(key) != own.get(key) and key not in doubled]
    print("%s: %d copies of elm_slice, %d cell layers as in the slice's GDS, %d with every shape twice, %d otherwise different" %
          (tag, copies, len(keys) - len(doubled) - len(differing), len(doubled), len(differing)))
    if copies != 8:
        misses.append("%d copies of elm_slice, 8 expected" % copies)
    if doubled:
        misses.append("%d cell layers under elm_slice hold every shape twice (%s first)" %
                      (len(doubled), " ".join(map(str, sorted(doubled)[0]))))
    if differing:
        misses.append("elm_slice differs from the slice's GDS in %s" %
                      " ".join(" ".join(map(str, key)) for key in sorted(differing)[:5]))

if misses:
    print("%s: FAIL, %s" % (tag, ", ".join(misses)))
    raise SystemExit(1)
print("%s: pass" % tag)
