"""Macro places of a layout against the layout whose place on the chip it
takes: every instance of the named masters (the tiles and the SRAMs) stands
where the start has it, with the same master, orientation and status, and
none is added or removed.

The 1.50 GHz grade's top keeps release 1.3's tile row and SRAM places.

usage: macro_places.py START_DEF FINAL_DEF MASTER [MASTER ...]
"""
import os
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def macros(path, masters):
    found = {}
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            m = COMPONENT.match(line)
            if m and m.group(2) in masters:
                name, master, status, x, y, orient = m.groups()
                found[name] = (master, status, int(x), int(y), orient)
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return found


def main():
    if len(sys.argv) < 4:
        print("FAIL  macro places: usage: macro_places.py START_DEF FINAL_DEF MASTER [MASTER ...]")
        return 1
    start_def, final_def, *masters = sys.argv[1:]
    for path in (start_def, final_def):
        if not os.path.isfile(path):
            print(f"FAIL  macro places: {path} missing")
            return 1
    try:
        start, final = macros(start_def, masters), macros(final_def, masters)
    except ValueError as error:
        print(f"FAIL  macro places: {error}")
        return 1
    if not start:
        print(f"FAIL  macro places: {start_def} has no instance of {', '.join(masters)}")
        return 1
    failed = 0
    for name in sorted(set(start) | set(final)):
        if name not in final:
            print(f"FAIL  macro places: {name} removed")
            failed += 1
        elif name not in start:
            print(f"FAIL  macro places: {name} added")
            failed += 1
        elif start[name] != final[name]:
            print(f"FAIL  macro places: {name} {final[name]} against {start[name]}")
            failed += 1
    counts = ", ".join(f"{sum(1 for v in start.values() if v[0] == m)} {m}" for m in masters)
    if failed:
        print(f"FAIL  macro places: {failed} of {len(start)} macros differ from {start_def}")
        return 1
    print(f"PASS  macro places: {final_def} keeps the {len(start)} macros of {start_def} ({counts}): "
          f"same places, orientations and status")
    return 0


if __name__ == "__main__":
    sys.exit(main())
