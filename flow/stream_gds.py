"""Stream a level's final DEF to GDS with the platform's layer map.

Standard cells and hardened blocks take their own GDS layouts. A macro without
a layout (the SRAM) keeps the pins and obstructions of its LEF, as a black box.

usage: stream_gds.py DEF GDS [BLOCK_GDS ...]
"""
import os
import sys

import klayout.db as db


def main():
    def_path, gds_path, *block_layouts = sys.argv[1:]
    platform = os.environ["PLATFORM_DIR"]

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in
                        [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
    lefdef.read_lef_with_def = False

    # Cell and block layouts replace the LEF views of their masters. The
    # paths are absolute, because the reader resolves relative ones from the
    # DEF's folder and would drop the vias without an error.
    cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
    lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_layouts + block_layouts]
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"{top.name}: {layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances")

    # A cell that ended up with no shapes at all means a lost layout
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
    if empty:
        sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:20])}")

    # No timestamps, so that the same DEF streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_path, save)
    print(f"wrote {gds_path}")


if __name__ == "__main__":
    main()
