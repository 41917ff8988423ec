"""A bad input for the macro-place check, made from a DEF: its first SRAM
moved one site (54 nm) east.

usage: macro_places_bad.py DEF OUT_DEF
"""
import re
import sys


def main():
    source, out = sys.argv[1:]
    with open(source) as f:
        text = f.read()
    moved = re.sub(r"(\n\s*- \S+ fakeram7_64x256 \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))",
                   lambda m: f"{m.group(1)}{int(m.group(2)) + 54}{m.group(3)}", text, count=1)
    if moved == text:
        sys.exit(f"could not move an SRAM in {source}")
    with open(out, "w") as f:
        f.write(moved)


if __name__ == "__main__":
    main()
