"""Bad inputs for the held-layout check, made from the held DEF: one
component moved by one site, and one routed segment's end moved by one
track pitch.

usage: held_layout_bad.py HELD_DEF OUT_DIR
"""
import os
import re
import sys


def main():
    held_def, out_dir = sys.argv[1:]
    with open(held_def) as f:
        text = f.read()
    # One component one site (54 nm) to the east
    moved = re.sub(r"(\n\s*- \S+ \S+ .*?\+ PLACED \( )(\d+)( \d+ \))",
                   lambda m: f"{m.group(1)}{int(m.group(2)) + 54}{m.group(3)}", text, count=1)
    # One routed segment's first end one track pitch along
    rerouted = re.sub(r"(\+ ROUTED M\d+ \( )(\d+)( \d+ )",
                      lambda m: f"{m.group(1)}{int(m.group(2)) + 36}{m.group(3)}", text, count=1)
    for name, body in (("bad_placement", moved), ("bad_wire", rerouted)):
        if body == text:
            sys.exit(f"could not make {name} from {held_def}")
        folder = os.path.join(out_dir, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, os.path.basename(held_def)), "w") as f:
            f.write(body)


if __name__ == "__main__":
    main()
