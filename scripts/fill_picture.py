# ==============================================================================
# fill_picture.py : pictures of the filled layout
# ==============================================================================

# Usage: fill_picture.py GDS OUT_DIE.png OUT_DETAIL.png
# The whole die with the fill layers alone, and a detail of logic rows with drawn metal beside the fill.

import sys

import klayout.db as db
import klayout.lay as lay

gds, die_png, detail_png = sys.argv[1:4]


def picture(layers, box, out, width, height):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for source, color, pattern in layers:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(box)
    view.save_image(out, width, height)


# ---- Whole die ----------------------------------------------------------------
# Fill of TopMetal1 (grey), Metal5 (blue), Metal2 (red) and Activ (green): where a colour is missing, drawn
# metal, a macro or a keep-out left no room
picture([("126/22@1", 0xc8c8c8, 0), ("67/22@1", 0x2060c0, 0), ("10/22@1", 0xc03030, 0), ("1/22@1", 0x208020, 0)],
        db.DBox(0, 0, 2770.56, 1847.04), die_png, 960, 640)

# ---- Detail -------------------------------------------------------------------
# Logic rows: Metal2 and Metal3 wires, with their fill
picture([("10/0@1", 0xc03030, 0), ("10/22@1", 0xf0b0b0, 0), ("30/0@1", 0x2060c0, 0), ("30/22@1", 0xa0c0f0, 0)],
        db.DBox(1000, 880, 1060, 920), detail_png, 960, 640)
print(f"fill_picture: {die_png}, {detail_png}")
