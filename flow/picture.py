# ============================================================================
# picture.py : placed layout picture in KLayout batch mode
# ============================================================================

import os

import pya

# ============================================================================
# Layout
# ============================================================================

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# ============================================================================
# Layers
# ============================================================================

# Placed: cell and macro outlines, the RAM and slice blockages on M4, the
# M6 straps and reserved bands, and the pins. Routed: the wires from M2 up,
# over the outlines. Everything else is hidden.
if os.environ.get("PICTURE_ROUTED"):
    styles = {
        "OUTLINE": ("#8c8c8c", 1),
        "M2": ("#2e86c1", 0),
        "M3": ("#27ae60", 0),
        "M4": ("#8e44ad", 0),
        "M5": ("#d4ac0d", 0),
        "M6": ("#d35400", 0),
        "M7": ("#c0392b", 0),
    }
else:
    styles = {
        "OUTLINE": ("#8c8c8c", 1),
        "M4": ("#1f3a93", 5),
        "M6": ("#d35400", 0),
        "M6.BLK": ("#f5b041", 9),
        "M4.PIN": ("#c0392b", 0),
        "M5.PIN": ("#c0392b", 0),
    }
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    layer = node.source.split()[0]
    if layer in styles:
        color, dither = styles[layer]
        node.visible = True
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = dither
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()

# ============================================================================
# Image
# ============================================================================

box = view.cellview(0).layout().top_cell().bbox()
width = 800
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], width, height)
