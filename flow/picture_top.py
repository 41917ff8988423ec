"""Render the top's layout as a floor map with a legend.

usage: picture_top.py GDS START_DEF FINAL_DEF SRAM_LEF PNG

The top's GDS is mostly its M8/M9 mesh at any size that shows the whole die,
so the picture is drawn from derived layers instead of the raw metal:

* the tile row: the outline of each ddb_tile instance, with its index;
* the SRAMs: each fakeram7_64x256 instance, at the size its LEF gives (the
  GDS holds them as empty cells);
* the leg's logic: the area of the top's own standard cells (fill left out);
* the M8/M9 mesh, as thin outlines;
* the supply ECO's new metal: each supply wire of FINAL_DEF's special nets
  that START_DEF (the layout before the ECO) does not have, grown by 0.3 um
  so that the short rail ends show at this scale (wires only; their vias
  lie under them).

A legend is drawn under the die.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 2400
TILE = "ddb_tile"
SRAM = "fakeram7_64x256"
# Layer numbers of the platform's GDS map
METAL = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GROW_UM = 0.3
WIRE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (M[2-8]) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")

# Derived layers: (number, legend text, colour, dither pattern, frame only)
LAYERS = [
    (101, "leg and strip: the top's standard cells", 0x2f7d32, 0, False),
    (102, "tile row: 16 ddb_tile blocks", 0x1e4f91, 2, False),
    (103, "SRAMs: 16 fakeram7_64x256", 0xf29b1d, 0, False),
    (104, "M8/M9 supply mesh (outlines)", 0x9e9e9e, 1, True),
    (105, "supply ECO: new supply wires on M2 to M8 (grown 0.3 um)", 0xff2bd1, 0, False),
]
TEXT = 110


def lef_size(path, macro):
    """A macro's SIZE from its LEF, in um."""
    inside = False
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit(f"picture: no SIZE for {macro} in {path}")


def def_units(path, cache={}):
    """A DEF's database units per um."""
    if path not in cache:
        with open(path) as f:
            for line in f:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    cache[path] = int(line.split()[3])
                    break
            else:
                raise SystemExit(f"picture: no UNITS in {path}")
    return cache[path]


def special_wires(path):
    """The special nets' wires on M2 to M8 of a DEF, as boxes in DEF units."""
    boxes = set()
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("SPECIALNETS "):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            m = WIRE.match(line)
            if not m:
                continue
            width = int(m.group(2))
            x1, y1 = int(m.group(3)), int(m.group(4))
            x2 = x1 if m.group(5) == "*" else int(m.group(5))
            y2 = y1 if m.group(6) == "*" else int(m.group(6))
            half = width // 2
            if x1 == x2:
                boxes.add((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                boxes.add((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return boxes


def top_shapes(layout, cell, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def main():
    gds_path, start_def, final_def, sram_lef, png_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    sram_w, sram_h = lef_size(sram_lef, SRAM)
    sram_box = db.DBox(0, 0, sram_w, sram_h)

    tiles, srams, cells = [], [], db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        box = inst.bbox()
        if name == TILE:
            tiles.append(box)
        elif name == SRAM:
            srams.append(sram_box.transformed(inst.dcplx_trans).to_itype(dbu))
        elif not name.startswith(("VIA_", "FILLER")):
            cells.insert(box)
    if len(tiles) != 16 or len(srams) != 16:
        print(f"picture: expected 16 tiles and 16 SRAMs, found {len(tiles)} and {len(srams)}")
        return 1
    cells.merge()

    mesh = db.Region()
    for name in ("M8", "M9"):
        mesh += top_shapes(layout, top, METAL[name])

    start_wires = special_wires(start_def)
    new = db.Region()
    for box in special_wires(final_def) - start_wires:
        new.insert(db.DBox(*(v / def_units(final_def) for v in box)).to_itype(dbu))
    if new.is_empty():
        print("picture: the final DEF has no supply wire that the start lacks")
        return 1
    new = new.sized(round(GROW_UM / dbu)).merged()

    out = db.Layout()
    out.dbu = dbu
    cell = out.create_cell("ddb_top_map")
    index = {}
    for number, _, _, _, _ in LAYERS + [(TEXT, "", 0, 0, False)]:
        index[number] = out.layer(number, 0)
    cell.shapes(index[101]).insert(cells)
    for box in tiles:
        cell.shapes(index[102]).insert(box)
    for box in srams:
        cell.shapes(index[103]).insert(box)
    cell.shapes(index[104]).insert(mesh)
    cell.shapes(index[105]).insert(new)
    for number, box in enumerate(sorted(tiles, key=lambda b: b.left)):
        cell.shapes(index[TEXT]).insert(db.Text(f"tile {number}", box.center().x - round(6 / dbu), box.top - round(12 / dbu)))

    # Legend under the die: a swatch and its text per layer
    die = top.bbox()
    row = round(14 / dbu)
    swatch = round(10 / dbu)
    y0 = die.bottom - round(20 / dbu)
    for position, (number, text, _, _, _) in enumerate(LAYERS):
        column, line = divmod(position, 3)
        x = die.left + column * round(470 / dbu)
        y = y0 - line * row
        cell.shapes(index[number]).insert(db.Box(x, y - swatch // 2, x + swatch * 2, y + swatch // 2))
        cell.shapes(index[TEXT]).insert(db.Text(text, x + swatch * 3, y - swatch // 2))
    cell.shapes(index[TEXT]).insert(db.Text(
        f"ddb_top, {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um", die.left, die.top + round(4 / dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(out, False)
    view.clear_layers()
    for number, text, color, pattern, frame_only in LAYERS + [(TEXT, "text", 0x000000, 1, True)]:
        node = lay.LayerPropertiesNode()
        node.name = text
        node.source = f"{number}/0"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 1 if frame_only else pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    full = cell.dbbox()
    height = round(WIDTH * full.height() / full.width())
    view.save_image(png_path, WIDTH, height)
    print(f"wrote {png_path} ({WIDTH} x {height} pixels); new metal {new.area() * dbu * dbu:.0f} um2 after growing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
