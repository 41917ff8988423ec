#!/usr/bin/env python3
"""Bad inputs for checks/frozen_mesh.py, from a good final DEF: the first
new M7 to M8 via is moved 1 um off its M8 strap (bad_via.def), and the first
M9 wire is shortened by 1 um (bad_strap.def). The check must fail on each.

Usage: frozen_mesh_bad.py START.def FINAL.def OUT_DIR
"""
import re
import sys


def main():
    start, final, out = sys.argv[1:4]
    with open(start) as f:
        start_text = f.read()
    with open(final) as f:
        lines = f.read().split("\n")
    inside = False
    via_done = strap_done = False
    bad_via = list(lines)
    bad_strap = list(lines)
    for i, line in enumerate(lines):
        if line.startswith("SPECIALNETS "):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        m = re.search(r"\( (\d+) (\d+) \) (via7_8_\S+)", line)
        if not via_done and m and f"( {m.group(1)} {m.group(2)} ) {m.group(3)}" not in start_text:
            bad_via[i] = line.replace(f"( {m.group(1)} {m.group(2)} )", f"( {m.group(1)} {int(m.group(2)) + 1000} )")
            via_done = True
        m = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\d+|\*) (\d+) \)", line)
        if not strap_done and m:
            bad_strap[i] = line.replace(f"( {m.group(4)} {m.group(5)} )", f"( {m.group(4)} {int(m.group(5)) - 1000} )")
            strap_done = True
    if not (via_done and strap_done):
        print(f"FAIL  bad inputs not made: new via found {via_done}, M9 wire found {strap_done}")
        return 1
    for name, text in (("bad_via.def", bad_via), ("bad_strap.def", bad_strap)):
        with open(f"{out}/{name}", "w") as f:
            f.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
