"""Render a small PNG of a level's final layout from its GDS.

usage: picture.py GDS PNG
"""
import sys

import klayout.lay as lay

WIDTH = 900
MAX_HEIGHT = 1000

# Metal layers of the platform's map with a fill pattern each (0 solid,
# 1 outline only); M1 to M3 are left out, since at this size they only grey
# the picture
METALS = [
    ("M4", "40/0", 0x2080ff, 0), ("M5", "50/0", 0x30c060, 0), ("M6", "60/0", 0xe0c020, 0),
    ("M7", "70/0", 0xff4060, 0), ("M8", "80/0", 0xb0b0b0, 1), ("M9", "90/0", 0xffffff, 1),
]


def main():
    gds_path, png_path = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds_path, False)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    # Black boxes (the SRAMs, which have no layout here) would carry their
    # cell names, which overlap at this size
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.clear_layers()
    for name, source, color, pattern in METALS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    # Keep the aspect of the die, so tall tiles stay tall
    box = view.active_cellview().cell.dbbox()
    width, height = WIDTH, round(WIDTH * box.height() / box.width())
    if height > MAX_HEIGHT:
        width, height = round(MAX_HEIGHT * box.width() / box.height()), MAX_HEIGHT
    view.save_image(png_path, width, height)
    print(f"wrote {png_path} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
